45425246
00000003
00030001
00000019
0000024b
00000288
00000195
00000024
0000000d
00000017
00000000
00000000
000002a0
00000000
