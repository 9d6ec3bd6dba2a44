45425246
00000001
00030001
00000000
00000006
0000000a
00000000
00000000
00000000
00000000
00000000
00000000
00000280
00000000
