45425246
00000003
00030001
00000019
000002dd
000007e6
00000019
00000026
00000011
00000015
00000000
00000000
000001e0
00000000
