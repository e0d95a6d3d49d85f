0000000001
2690e6ab75
