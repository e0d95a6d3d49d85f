00000048e
00630a6ad
13c3073aa
00610b639
13c109782
0061021f4
13c10a918
006106e03
13c1021b2
006104bca
13c101dfb
00610406e
13c10e933
00610b880
13c108e51
006103689
13c10d3c1
00610eb02
13c107c6d
0061099cc
13c102582
006107c9e
13c102300
00610208b
13c102f46
00610b51d
13c1008d2
00610170f
13c102d84
006104a21
13c10f4d0
00610d259
13c102730
00610f495
13c100a3d
006108ad4
13c10c064
00610e068
13c10dc54
00610a5bd
13c10a5ea
0061006c4
13c108227
00610e00d
13c103951
006109162
13c1089a6
006101399
13c103fb1
006108d8c
13c1027a3
00610c13a
13c10f8dc
00610a866
13c10187d
006102e13
13c1030b9
00610652e
13c109582
006109c0b
13c10253c
00610ea71
13c10c364
006101d8f
13c10e4ef
00610d755
13c10ff4c
006103851
13c10d96b
00610b542
13c101ad3
006101eb8
13c1072e8
006104275
13c107c32
00610231e
13c1065e1
00610e44f
13c10742d
006100284
13c104fbc
0061005a2
13c10d615
006101c23
13c10d0f3
00610aa63
13c10f86d
006101b78
13c10b052
00610174d
13c10428e
006106853
13c10d3b4
00610f0c9
13c10463a
006105643
13c101be0
006104f61
13c10b86a
00610a7ec
13c104cd8
0061081a1
13c106085
006108c73
13c106dd4
00610ba45
13c10f618
00610d7b1
13c10c687
00610158f
13c107206
00610ac93
13c1018b5
00610683f
13c107b64
00610abef
13c107815
006100723
13c10fe7d
00610abae
13c108f3f
006104324
13c102db7
00610f591
13c10719b
00610d5a2
13c105744
00610aaa5
13c10bbde
00610954c
13c10f01d
006105dcd
13c10bd63
00610e03a
13c1023ac
006102f5a
13c10d244
00610b2a0
13c10bd0a
006107491
13c10883d
00610999d
13c109b9f
00610dc02
13c10cb45
00610e21b
13c104083
0061076f4
13c109e06
00610be32
13c10c86d
00610bca7
13c102d89
2a0305415
2a230341b
2a43087e8
2a63001b5
2a830900a
2aa30928b
2ac307f4e
2ae302620
2a0109904
2a21043da
2a410d946
2a610bd98
2a810c0f8
2aa109a02
2ac10a274
2ae10678b
2a01068a1
2a210558e
2a410d682
2a6101561
2a8109b95
2aa107fa3
2ac10c401
2ae104b59
2a0108662
2a2100530
2a410ce20
2a610729d
2a810020b
2aa1059db
2ac105080
2ae106a9e
2a0107181
2a2106a4f
2a410211f
2a610c501
2a810200d
2aa101451
2ac108da1
2ae108694
2a0100580
2a210e74c
2a410d3c2
2a6100cba
2a810186a
2aa104813
2ac10b262
2ae108ac4
2a0109acf
2a2108fc6
2a410a135
2a6102315
2a8108a38
2aa10989a
2ac1086aa
2ae108b80
2a01040c5
2a2103a45
2a410017d
2a61035f3
2a81046c9
2aa10a419
2ac10069b
2ae10150e
2a0107bcc
2a2106979
2a4105950
2a6105c1d
2a8105d9c
2aa102ab9
2ac102387
2ae10d41a
2a0104381
2a210ad12
2a410eaa0
2a6100140
2a810b2b0
2aa10030a
2ac10704c
2ae10b934
2a010911c
2a210ecf2
2a41029d2
2a610b85e
2a8100a8c
2aa100c08
2ac10463d
2ae10c89d
2a010a57e
2a21080f0
2a410f01f
2a6104625
2a8105010
2aa10d4d7
2ac10882d
2ae102420
2a0106704
2a2106b94
2a41024e9
2a6100774
2a81040a3
2aa10b9dd
2ac105820
2ae10164b
2a01029ca
2a2105900
2a410c054
2a61034cb
2a810fe14
2aa10674b
2ac105b10
2ae102c8c
2a0104ec7
2a2100f95
2a4104e2b
2a6100580
2a810ce8a
2aa10a00c
2ac109986
2ae1060c3
2a010e677
2a210824d
2a410c18e
2a6106e91
2a8109971
2aa1050a2
2ac106f00
2ae102ec4
2a0109281
2a21001c5
2a4108621
2a6106477
2a81004a3
2aa10b594
2ac10871e
2ae107002
2a010c9a5
2a210cb2c
2a4109839
2a6104830
2a8101246
2aa10b17d
2ac1092ba
2ae107dfb
2a010591a
2a210ac4a
2a4102cbc
2a6109cd8
2a810e4b4
2aa107c41
2ac10e0d5
2ae102d50
2a0106b33
2a2103ff9
2a4103002
2a6107274
2a810a800
2aa10f99a
2ac104edd
2ae104f79
2a0109552
2a2105420
2a410502b
2a610da83
2a810b05d
2aa100164
2ac103073
2ae10ba40
2a010ee1e
2a210b5d2
2a4103b88
2a6104b60
2a8102d7f
2aa104c63
2ac10381b
2ae1081b9
2a0100141
2a210c860
2a4107e11
2a610d702
2a8100e78
2aa10f218
2ac101d65
2ae10414c
2a010691b
2a2109013
2a4103247
2a6105043
2a810dd6d
2aa1021b0
2ac10605f
2ae10f100
2a010932f
2a2105e1a
2a410c492
2a6102658
2a810a534
2aa10b062
2ac1063ae
2ae109464
2a010b231
2a210118e
2a4108420
2a61019b6
2a8104dd8
2aa101c84
2ac103653
2ae10abee
2a0102bf2
2a2100b81
2a4105aab
2a61002c9
2a810294c
2aa10005b
2ac106b57
2ae100470
2a010c9ae
2a2106470
2a41019cc
2a610e044
2a8104e92
2aa1058a0
2ac10cccc
2ae10aec1
2a01046a5
2a210a2e0
2a4103c25
2a610bd34
2a8104884
2aa100109
2ac10b548
2ae109360
2a01028d2
2a2107910
2a4107144
2a6109e49
2a810925c
2aa103673
2ac105c6d
2ae101989
2a010788f
2a2100f4e
2a410a08d
2a6101a1f
2a8106ea6
2aa100498
2ac10c4b9
2ae101d95
2a0109645
2a2103c99
2a410dd16
2a61051ae
2a8106472
2aa10358c
2ac10eb94
2ae10ba86
2a01016c9
2a210207e
2a410072a
2a610f671
2a8107493
2aa100b07
2ac10c452
2ae10ad1b
2a0109e44
2a2109100
2a4101112
2a610a3c4
2a810e1e2
2aa1080a2
2ac10cbb5
2ae10c10a
2a01094fc
2a210eed3
2a410bb84
2a610a145
2a8101a51
2aa101b28
2ac10b934
2ae104ea2
2a01074e6
2a2109d66
2a4108265
2a61083aa
2a81089c5
2aa104927
2ac10bb95
2ae105dbb
2a0103825
2a2105896
2a4102dc8
2a61015ce
2a810dcd5
2aa1074f6
2ac106246
2ae1090c4
2a0105676
2a2103386
2a4100e89
2a6100944
2a810bd01
2aa108750
2ac1011a2
2ae107b83
2a010acb5
2a2106459
2a410d604
2a610e0f3
2a810805b
2aa10e65b
2ac107bb1
2ae102724
2a010d347
2a210b38d
2a4101a94
2a610d169
2a8107061
2aa104e7b
2ac102dbc
2ae108ba1
2a01040a0
2a210a30f
2a410039e
2a61053d2
2a8100005
2aa10434e
2ac10fa76
2ae108600
2a01055c8
2a210b1ce
2a4108e60
2a6103b3b
2a810ad55
2aa10895b
2ac10ac3c
2ae102cbe
2a01043d0
2a21000be
2a410bec9
2a61056e5
2a8105829
2aa103531
2ac10e7fd
2ae102950
2a010e04b
2a210124f
2a4106621
2a610d7a2
2a810cc93
2aa105536
2ac10e461
2ae10c54d
2a010e653
2a2109e05
2a4101d00
2a610b340
2a8109774
2aa10008b
2ac10a16b
2ae104340
2a010c59a
2a2104a28
2a41004dc
2a6106180
2a8100dd1
2aa103983
2ac106a80
2ae10aa0e
2a010a970
2a2105f3d
2a4102954
2a6107b26
2a810b04a
2aa101205
2ac109e2f
2ae107ef2
2a01045d1
2a2106bff
2a41002b4
2a61062aa
2a8100410
2aa10c912
2ac100e22
2ae1052a8
2a010d127
2a21008cd
2a4103e14
2a610cee1
2a810c5da
2aa1004e8
2ac108df1
2ae100d16
2a0106c91
2a2107c29
2a41089b9
2a610f241
2a8107e04
2aa10d311
2ac102deb
2ae10122a
2a01094b7
2a210cf8b
2a410a5e5
2a610c915
2a8107688
2aa104302
2ac10c2c5
2ae10ba08
2a0108c19
2a2100931
2a410c2e4
2a610e681
2a8102e39
2aa1040e7
2ac103f39
2ae10ac82
2a010dac1
2a2100f0e
2a4109b44
2a6100342
2a810ce0d
2aa103646
2ac106af8
2ae10f930
2a01081a6
2a2104509
2a4106c62
2a61001a8
2a8101093
2aa10a20d
2ac10b6e9
2ae103d3c
2a010de6a
2a210027e
2a410c628
2a610fe81
2a810eefd
2aa10e8f0
2ac101465
2ae108800
2a010457b
2a210d011
2a410f3eb
2a6102999
2a810a267
2aa106141
2ac102173
2ae1027ff
2a010d52a
2a210996b
2a410c401
2a610c51a
2a810b94a
2aa10b450
2ac10b9aa
2ae103038
2a010398d
2a21039ab
2a410433c
2a6103198
2a8102d83
2aa10369a
2ac10b496
2ae108621
2a010054b
2a210bbcc
2a410b8e4
2a610440a
2a8102118
2aa10e82d
2ac10938a
2ae10a614
2a010a465
2a21036a3
2a4100046
2a610169e
2a810077a
2aa10038d
2ac10c2d8
2ae1071fb
2a010e780
2a210117e
2a4105677
2a610e79c
2a8107b05
2aa1082af
2ac1005ca
2ae1055f2
2a010c195
2a2106462
2a41081ad
2a6104113
2a8109154
2aa10269c
2ac100dd8
2ae101f77
2a010b312
2a2107018
2a410b15f
2a61062bd
2a8105424
2aa1064f6
2ac10681c
2ae10de23
2a010cfa7
2a210ef93
2a410989a
2a610a860
2a81037c0
2aa10a05e
2ac1077f7
2ae107acd
2a010a757
2a21009ed
2a4101d08
2a6101152
2a81031d3
2aa10abb3
2ac10b3ea
2ae10ac74
2a0104611
2a2109321
2a4105e2a
2a6105289
2a81008a2
2aa10629a
2ac1014ee
2ae1089f9
2a01044b6
2a210102a
2a410a287
2a6105fea
2a8108829
2aa10ac5e
2ac101e01
2ae1077f7
2a010b0af
2a2109a22
2a4107b50
2a610c262
2a8104105
2aa10693b
2ac10216e
2ae10f720
2a010b29e
2a210b2b8
2a4107ccd
2a6104d74
2a810f1e0
2aa10c969
2ac1021fa
2ae1019a9
2a010fc30
2a210593b
2a410d796
2a610ca34
2a8102264
2aa10d7da
2ac10093f
2ae1070df
2a0102ff3
2a2108c43
2a4101dbd
2a610828a
2a81053ad
2aa102ac3
2ac10742c
2ae106ef2
2a0108696
2a210dde0
2a4102c87
2a610636d
2a810bce9
2aa109249
2ac103ede
2ae100505
2a010e0d7
2a210cad8
2a410ce0c
2a61013b1
2a810bdd2
2aa104216
2ac103716
2ae10eba8
2a01035c9
2a2109452
2a410cbae
2a610d724
2a8107f54
2aa10850a
2ac102318
2ae10f621
2a0104d8d
2a210de1b
2a4103598
2a610e8bd
2a810931d
2aa108d83
2ac10bbb8
2ae10c3a7
2a010af97
2a21040db
2a4107a06
2a610cd62
2a81085ee
2aa100114
2ac10c027
2ae103759
2a0103ef5
2a210c001
2a410955b
2a610322f
2a810b5bb
2aa104bec
2ac10f8b4
2ae1082d0
2a010a95e
2a2108034
2a4108c98
2a6100070
2a810198b
2aa1053a6
2ac1085b5
2ae102368
2a010e01a
2a2105c73
2a41014f9
2a610c991
2a810c990
2aa10f501
2ac10fdb1
2ae104012
2a0106002
2a210fc96
2a4103b18
2a610869f
2a810b659
2aa10a0c6
2ac102544
2ae103fa4
2a01037da
2a2103cc1
2a4104059
2a610829b
2a81038ce
2aa10b62e
2ac10ab7d
2ae1070c7
2a010256b
2a2101d3b
2a4103955
2a61048aa
2a8105f99
2aa107102
2ac1081c9
2ae10a955
2a010ad49
2a2108750
2a410fd8b
2a61048af
2a810dd9d
2aa10815a
2ae10ca03
2a0106ee6
2a210b116
2a410bea7
2a610346d
2a81015db
2aa10d616
2ae108559
2a010d584
2a2106a7f
2a4106a8d
2a610e40e
2a810a9e6
2aa1058ca
2ae1037fd
2a010e5e3
2a2107e14
2a4100ece
2a6104d89
2a8105675
2aa10271e
2ae10ce29
2a010aef4
2a2106992
2a4109ef2
2a610f753
2a81004d3
2aa10641c
2ae10625c
2a010488a
2a2102392
2a410126d
2a610db00
2a8108ac2
2aa1063bc
2ae101b32
2a01062f8
2a210c733
2a410c9e9
2a6108b86
2a810a54e
2aa10beb1
2ae1026eb
2a0105c73
2a2106de3
2a4102cad
2a610ca23
2a8103892
2aa100705
2ae1073c0
2a0105c2c
2a2103306
2a4104408
2a6106c54
2a81092bc
2aa10594b
2ae104eb3
2a01027dd
2a2100dc1
2a410c8c5
2a610b225
2a8100b35
2aa10f1f5
2ae101108
2a0104bd8
2a2105894
2a410badf
2a610ee8f
2a8104736
2aa10f8b9
2ae10a6a4
2a010a779
2a2101b6d
2a410ab86
2a6102cdf
2a810831a
2aa10fe7d
2ae1033ea
2a010d12c
2a2100b46
2a4107007
2a61097b1
2a810d21b
2aa10864e
2ae10d13a
2a010b8e7
2a210d3c3
2a4102b9e
2a610204d
2a810436d
2aa1020e2
2ae10bcfa
2a010b586
2a210c036
2a410f604
2a61006b6
2a8107951
2aa108b71
2ae102042
2a01071d2
2a21088a9
2a410ad4c
2a61076c4
2a810c793
2aa10594f
2ae10f196
2a010b7aa
2a2103c6b
2a4107d41
2a610df2a
2a8100381
2aa10ab97
2ae10fbc2
2a010a7b4
2a210fd7e
2a4104148
2a610f1f9
2a81044a8
2aa10ea2d
2ae101693
2a0100097
2a2101529
2a41038d4
2a610d2f7
2a8106a2d
2aa10d8e5
2ae108056
2a0100dd1
2a21035f7
2a410152e
2a610aaca
2a8107d4e
2aa10f81a
2a0100061
2a210b4ac
2a4101236
2a6100264
2a810a71f
2aa106e67
2a010c0b2
2a210a963
2a4103384
2a6106c6d
2a8102939
2aa10b941
2a0104c6a
2a210a9fb
2a4105de8
2a6100275
2a810b2fe
2aa10dc9f
2a010b15e
2a210ee4a
2a41062e6
2a6108343
2a810c0d9
2aa10dc66
2a01096d1
2a2104a89
2a41066eb
2a610758d
2a810eb63
2aa1074cf
2a0100002
2a210a53f
2a41043f8
2a6104c95
2a8102770
2aa107a58
2a0100e8c
2a210a6dc
2a410851a
2a610ec97
2a810beb5
2aa103581
2a010fbb4
2a21042dc
2a410c67a
2a610e91b
2a810fc11
2aa10a48b
2a0100e33
2a2108000
2a4103aeb
2a610ed35
2a81035ad
2aa102092
2a010d7b4
2a2109244
2a4105912
2a6104a01
2a810f6f5
2aa10ff3c
2a010abe9
2a210c9cd
2a4106944
2a610879e
2a8106945
2aa10ee36
2a0108b11
2a21014a3
2a4102c13
2a610aef5
2a810cd0f
2aa1055b9
2a0101127
2a210d113
2a410b631
2a6108794
2a81041d2
2aa10cb87
2a010cc91
2a210e855
2a410a236
2a610bd61
2a810d316
2aa10141d
2a010af73
2a2105651
2a4100620
2a610a339
2a810bd69
2aa102c3a
2a010c7f8
2a2103c64
2a410b2e8
2a61088fe
2a81018c3
2aa1096a8
2a0100eab
2a210439d
2a4102718
2a610c0ee
2a81043a2
2aa10b400
2a010265d
2a210c1fb
2a4104e34
2a6107e89
2a8109bc6
2aa10e0d7
2a0109880
2a2101fac
2a410bb90
2a610933c
2a810a9b1
2aa105cb5
2a010fa5f
2a2107c71
2a410cda1
2a610de73
2a810c1bc
2aa10731d
2a0108858
2a210aea9
2a4101bd5
2a610f5ee
2a810b72f
2aa10407c
2a01046b8
2a210d81d
2a410b378
2a610db53
2a810de9d
2aa1022c4
2a010c891
2a21041e3
2a410ab17
2a610c789
2a8106904
2aa10bf6f
2a0107b4f
2a21007c9
2a4103d1d
2a6107533
2a8107acf
2aa108c2c
2a210c914
2a410c776
2a610e526
2a810d97d
2aa102b51
2a21042e2
2a4101340
2a610709a
2a81096db
2aa106ec3
2a21016d0
2a4107ed7
2a610e42b
2a810cc95
2aa100ce1
2a210272d
2a41030f2
2a6103248
2a810d2af
2aa103aa9
2a210b255
2a41012da
2a6108d2b
2a81056bd
2aa1010ee
2a410aedb
2a6102452
2a810f6f6
2aa103853
2a410fe83
2a6108980
2a810a1b5
2aa10fdb7
2a410322c
2a610b075
2a810f6fb
2aa10f936
2a4109b10
2a610f420
2a810a2b5
2aa1001e6
2a410b50c
2a610c680
2a810346f
2aa10f2d3
2a6103358
2a810e702
2aa10a4a1
2a610e227
2a810549e
2aa10ee84
2a6104ddf
2a810c46e
2aa10b97d
2a610ba7a
2a810317b
2aa1000b4
2a610d5b4
2a8101086
2aa10b4aa
2a810153e
2aa105de4
2a81037b4
2aa10cfe6
2a81056e9
2aa10e6db
2a8101c77
2aa102644
2a810f8e8
2aa10ea18
2aa1041aa
2aa1076c2
2aa1084e4
2aa1043b4
2aa104f42
