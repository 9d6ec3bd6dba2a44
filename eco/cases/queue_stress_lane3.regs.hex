45425246
00000003
00030001
00000019
00000208
0000029e
000001c1
00000024
0000000d
00000017
00000002
00000000
000002a0
00000000
