000000057
00030b0de
0001090e3
000106be1
000109d30
0023080c3
00210fca0
00210abad
0001048fe
0001017f6
000100daf
00210c9d5
00010c7a6
00930bac3
009104617
00b307c4f
00b108079
00010090d
002103e8f
002106355
0001085b5
00210476f
0021081b7
00210a969
002104536
004b062e3
004906945
006b01150
00690ee2c
2001063f5
2001054bb
200106d8f
402300967
4c8306476
402107a82
40210bb59
4c810d1e6
402102a53
402101a5b
402109544
4c81090db
40210ef74
4c8101e8e
4c810418a
402108f80
4c810e5a0
402108ae8
40b30f7d3
40b108aae
4c8108cf4
4c810c2de
4c8107ca2
40210c09b
406b06753
40690335f
602101b30
6c81064c2
600309676
60210c456
6c810013b
6001061a3
602107d68
6c8101250
600102bbb
602104218
6c81044bb
6001084ed
60210a83d
6c8108c72
6001005f0
6021028e0
6c81003b7
60010a6a0
60210818c
6c8105577
60010f0c2
60210603d
60930f661
609104f54
60b309966
60b10eef9
6c810f598
60010283b
60210deb3
6c810454b
600107496
602103ff8
6c810e58a
