000000142
000b0a7b4
00090d580
002b0d416
002903c89
004b0cb2d
00490bea1
006b0e324
00690b3b8
008b05898
00890982a
00ab06cfd
00a905412
00cb02c56
00c902e3d
00eb0adad
00e90a51f
010b01845
010907bfb
012b005c4
012900dcd
014b0b18a
014903944
016b02f1c
0169054a0
018b02d51
018909651
01ab05c91
01a900c6d
01cb02520
01c904d40
01eb0a577
01e90b32a
020b05345
02090b093
022b066e9
02290602e
024b0b5f4
024905bdb
026b0dfc8
02690ce64
028b0538c
02890d6b8
02ab08f89
02a90553a
02cb0186a
02c90238a
02eb021d1
02e90ceaa
030b0e709
030905d40
032b0db3c
03290e649
034b07d20
03490c54f
036b0d5d1
036907ce7
038b0df27
038904134
03ab0fe81
03a901e4e
03cb02bc3
03c90b3b0
03eb0546e
03e9021bd
040b0c5dc
04090db95
042b0f370
04290288c
044b05cf2
0449063ef
046b0d9b4
046903259
048b01287
048900346
04ab0d080
04a90757c
04cb00acd
04c906823
04eb0c629
04e905adc
050b04a79
05090da26
052b0e4b4
052900ee4
054b020cf
05490ce81
056b05b15
05690dcec
058b0c0f5
058907c3e
05ab0ae38
05a90d933
05cb0b93c
05c9097f8
05eb0034e
05e9092cd
060b00518
06090dac0
062b07204
0629050b2
064b0aabf
06490e7c5
066b0b971
066904fb4
068b0e3ba
06890b351
06ab03cf1
06a909f6d
06cb02b27
06c909495
06eb02338
06e902ca4
070b0b2fa
07090cfe8
072b0f53a
07290ea2b
074b01c70
07490fe0d
076b09498
076908261
078b08d08
0789044b1
07ab07d74
07a90904a
07cb009d4
07c9003dc
07eb052ef
07e905975
080b05fa6
08090a7f5
082b0b1d0
082905e94
084b0fc6c
084908007
086b09500
0869080e6
088b00b36
088908d6c
08ab00bef
08a9036b6
08cb03efa
08c90acd2
08eb06d29
08e904179
090b0ad34
0909021e5
092b0d9ae
092907e19
094b0a337
09490b835
096b093f6
096905285
098b036cb
09890adc8
09ab02f46
09a900ed4
09cb0cd11
09c90d6d4
09eb05521
09e90f1ff
0a0b0e9c7
0a090cfe7
0a2b0035b
0a290858b
0a4b0a895
0a490f127
0a6b0b0f2
0a690e0d7
0a8b04f09
0a89009ed
0aab08b65
0aa909872
0acb00d55
0ac907345
0aeb05e56
0ae9068bc
0b0b0fd3f
0b0902deb
0b2b0a74c
0b290b13a
0b4b0ac83
0b490bc8e
0b6b033f1
0b6905bc7
0b8b09041
0b89075ca
0bab01c7e
0ba90c23c
0bcb0053f
0bc9055cf
0beb0dae5
0be90543e
0c0b00298
0c090629a
0c2b021b9
0c290c0a2
0c4b09a30
0c4905abe
0c6b0d2aa
0c69011f8
0c8b0cf1f
0c8901a72
0cab045c1
0ca903026
0ccb05036
0cc90402f
0ceb045c5
0ce90ee76
0d0b03d32
0d090cc75
0d2b085f0
0d290d52c
0d4b0be0a
0d490c8f4
0d6b0c3d0
0d69079f6
0d8b0fd2c
0d8908204
0dab038ec
0da90b6b7
0dcb000ff
0dc90911e
0deb0d911
0de90f04b
0e0b05765
0e0901f54
0e2b0a49c
0e2900296
0e4b059d1
0e490decd
0e6b0bbe8
0e69072e5
0e8b0225c
0e89060cf
0eab0ba51
0ea90bc1c
0ecb08282
0ec90ef2c
0eeb05e7f
0ee901069
0f0b05084
0f09046c7
0f2b087ee
0f2907146
0f4b09bb8
0f490795c
0f6b0f685
0f690a8a8
0f8b054ce
0f89089c5
0fab0f9eb
0fa90d730
0fcb0963f
0fc90dbbd
0feb078da
0fe90d198
100b01f31
100903bd3
102b07a8a
1029062ff
104b014cc
104905ac9
106b0e960
10690432a
108b00185
10890b5e7
10ab0d421
10a902e79
10cb0b79a
10c9030bc
10eb0efbf
10e90220c
110b0e743
11090873c
112b05280
11290844e
114b0b590
11490babe
116b0b9b9
11690ff37
118b022e8
11890d80d
11ab0f96b
11a90cb33
11cb0e59b
11c901d56
11eb03005
11e90b502
120b01efd
120902d8b
122b09d9b
1229063d9
124b0c6d4
124900de2
126b0a4d8
126909231
128b0762a
12890ef77
12ab050f7
12a901777
12cb08747
12c90aabe
12eb052d3
12e902ce8
130b07010
130901cf7
132b0ab08
132900d0d
134b0d35d
134902758
136b0368b
136908d8c
138b08dcf
13890d8a0
13ab0def6
13a9014a0
13cb04e19
13c9054d3
13eb02072
13e90dd46
13e9010a8
13ed009f3
