00002
00079
1ffff
