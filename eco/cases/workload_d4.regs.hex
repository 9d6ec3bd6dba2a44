45425246
00000003
00040001
00000016
000003f1
00000123
0000005b
0000001e
00000008
00000016
00000034
00000000
000002c0
00000000
