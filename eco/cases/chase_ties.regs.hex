45425246
00000003
00030001
00000018
00000023
00000026
00000000
00000008
00000007
00000000
00000004
00000000
00000220
00000000
