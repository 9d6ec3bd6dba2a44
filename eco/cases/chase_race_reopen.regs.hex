45425246
00000003
00030001
00000016
0000000c
00000003
00000000
00000001
00000001
00000000
00000002
00000000
000001e0
00000000
