00003
00000
10001
20001
