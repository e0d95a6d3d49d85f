00003
00000
10000
20000
