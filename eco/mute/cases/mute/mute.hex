0000000001
0000210008
00016a0000
0003860004
0004b30000
0008e8003f
0009650000
000c300010
000ca90410
000d200400
000d2f0000
0010680002
00106e0000
