000000000022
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
002000000007
002100000000
002200000000
002300000000
002400000000
0024ffffffff
0012998e8c0c
001fee34c6e2
0025a2960a67
002f832f1f57
00323b0f48a1
003eb667edd2
0040b35029a3
01008091bdad
07ff0b40d571
0fff3d66d111
