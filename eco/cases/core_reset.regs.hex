45425246
00000003
00030001
00000019
000003a6
00000148
0000002e
00000023
00000012
00000011
00000014
00000000
00000280
00000000
