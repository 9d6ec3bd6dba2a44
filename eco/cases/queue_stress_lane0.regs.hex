45425246
00000003
00030001
00000019
0000021f
000002b1
000001cb
00000020
0000000b
00000015
00000000
00000000
000002a0
00000000
