000000000026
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
00200000003f
002100000000
002200000000
002300000000
002400000000
102000000015
102100000000
102200000000
102300000000
102400000000
20200000002a
202100000000
202200000000
202300000010
202400000000
30200000003f
302100000000
302200000000
302300000010
302400000000
