00004
00000
10000
20000
30000
