00000000
0000003f
