00002
00000
10000
