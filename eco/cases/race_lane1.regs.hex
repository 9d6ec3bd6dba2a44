45425246
00000003
00030001
00000000
00000009
00000008
00000000
00000001
00000000
00000000
00000002
00000000
000001e0
00000000
