45425246
00000003
00030001
00000000
00000005
00000000
00000000
00000000
00000000
00000000
00000000
00000000
000001e0
00000000
