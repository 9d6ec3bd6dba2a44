45425246
00000003
00030001
00000019
00000482
000000f8
0000002d
0000001b
0000000e
0000000d
00000016
00000000
00000320
00000000
