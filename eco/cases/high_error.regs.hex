45425246
00000003
00030001
00000019
000005bc
000009c8
0000007b
00000043
0000001d
00000024
00000008
00000000
000002c0
00000000
