00000000002e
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
0020c0000000
002100000003
002200000000
002300000000
002400000000
200096b983e7
2001e783b996
200296ba83e7
2003d28ab699
200498498a2e
2005d276b768
2006994a8a2e
2007e77dba6a
2008674a762e
2009197d466a
200a6849762e
200b2e764968
200c6aba7de7
200d2e8a4a99
200e6ab97de7
200f19834796
201000000001
201100130314
2020c0000000
202100000003
202200000000
202300000000
202400000000
