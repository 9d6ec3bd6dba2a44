45425246
00000003
00030001
00000019
0000022c
0000027d
000001f0
00000023
0000000b
00000018
00000000
00000000
000002a0
00000000
