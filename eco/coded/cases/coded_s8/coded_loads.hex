0000000001
00c0fd8d5d
