00000000000000
