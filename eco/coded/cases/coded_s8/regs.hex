00000000001f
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
002000003c00
002100000000
002200000000
002300000000
002400000000
1020000ffc00
102100000000
102200000000
102300000000
102400000000
101100001263
201100262405
301100794554
