45425246
00000003
00030001
00000019
000002d6
000008b4
00000025
00000023
00000012
00000010
00000002
00000000
000001e0
00000000
