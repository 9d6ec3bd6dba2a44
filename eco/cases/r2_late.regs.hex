45425246
00000003
00030001
00000019
0000001f
00000030
00000000
00000004
00000002
00000000
00000000
00000000
00000220
00000000
