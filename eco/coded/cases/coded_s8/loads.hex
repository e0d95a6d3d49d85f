0000000000
