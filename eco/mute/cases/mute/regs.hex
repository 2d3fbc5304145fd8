00000000
80000000
0000050e
00000002
00000020
00000400
000003e8
000001d2
00000382
00000384
