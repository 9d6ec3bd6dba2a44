45425246
00000003
00030001
00000019
000003e6
0000010a
00000036
00000023
00000011
00000012
00000020
00000000
000002c0
00000000
