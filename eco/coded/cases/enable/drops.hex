00004
00000
10024
20036
30036
