45425246
00000001
00030001
00000000
00000036
00000033
00000000
00000000
00000000
00000000
00000000
00000000
000001e0
00000000
