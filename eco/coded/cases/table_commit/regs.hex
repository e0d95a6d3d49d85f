000000000028
000096b983e7
0001e783b996
000296ba83e7
0003d28ab699
000498498a2e
0005d276b768
0006994a8a2e
0007e77dba6a
0008674a762e
0009197d466a
000a6849762e
000b2e764968
000c6aba7de7
000d2e8a4a99
000e6ab97de7
000f19834796
001000000001
001100130314
00200000007f
002100000000
002200000000
002300000000
002400000000
1000adc89eed
1001ed9ec8ad
1002aacc9eed
1003caacbdb6
1004b340ab35
1005cb55c04d
1006b643ac36
1007ed62cc56
10084a435436
100913623456
100a4d405535
100b3555404d
100c56cc62ed
100d36ac43b6
100e53c862ed
100f139e38ad
101000000001
