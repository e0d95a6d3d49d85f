00001
00000
