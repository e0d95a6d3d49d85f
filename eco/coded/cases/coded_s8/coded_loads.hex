00000000000001
030c00c0fd8d5d
