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
002000000000
002100000c00
002200000000
002300000000
002400000000
102000000000
102100000c00
102230000000
102300000000
102400000000
202000000000
202100000c00
2022f0000000
2023000003ff
202400000000
302000000000
302100000c00
3022f0000000
30230001ffff
302400000000
