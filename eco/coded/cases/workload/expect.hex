0000003c0
00130ef8d
0011085fc
00330ca36
0031019d4
005300df1
0051098e8
00730f74b
0071025a3
009308eb9
00910aa44
00b30e4dd
00b106feb
00d30cc67
00d10501e
00f301621
00f10f69c
011306d83
011109a86
01330bcca
01310c5a8
015300942
015102e66
01730d580
01710994a
0193066f1
0191058bf
01b309da8
01b1020f1
01d30af0d
01d10287b
01f30fa57
01f106c80
021308961
02110abb9
023307d7b
023108455
02530781f
025102fd6
027302ac5
027101414
02930151a
029104d75
02b30af30
02b10f9c6
02d304686
02d10b191
02f303bee
02f10bd34
031304dfc
03110908f
03330d6ee
03310ee90
035306404
03510633b
037302ae0
03710e202
0393006c4
039104e60
03b30f183
03b100f4b
03d30c7bc
03d102a65
03f301590
03f1018a2
0413015aa
041105705
04330d987
043101de9
045304143
0451045f6
04730ffbf
047102b1b
04930687d
049100b51
04b30041f
04b10b63c
04d3045ce
04d10cc36
04f30a3e8
04f10c9d8
05130de0d
05110a267
0533082f9
05310d011
0553039e6
0551016ba
05730c8eb
057100385
05930b6ac
059103918
05b3088c6
05b108c01
05d304d99
05d10f632
05f30d036
05f100852
061308a04
0611011b4
063302a54
063102d43
06530bb31
06510df53
067309f2b
067108d0e
0693015eb
06910f749
06b30b891
06b10486b
06d304b6c
06d102f6a
06f304119
06f106e4e
071303c06
07110213f
07330caf3
07310338a
075300ede
07510a375
077304049
07710ee8d
07930eec0
07910eb69
07b309d87
07b10708f
07d30d291
07d1048b8
07f304059
07f109870
08130be57
08110ec29
08330b21a
083103e1e
0853059af
08510ed43
08730fe95
08710d668
08930309b
089100c05
08b3000f6
08b106c5e
08d305cfa
08d101753
08f302f4b
08f100fe9
09130a6a5
09110328c
093309aa8
093106f01
095303873
095104f4b
09730a98d
09710d679
099309e4a
09910abac
09b30eaa1
09b10b126
09d30c6ec
09d10d31e
09f307157
09f1046cd
0a130db40
0a11035ea
0a3307622
0a310f1f5
0a5300d28
0a510aa9b
0a730e992
0a710d9a5
0a93087c9
0a9100818
0ab30aed8
0ab101d3b
0ad30c925
0ad102ef7
0af30239f
0af106299
0b1305d15
0b110a726
0b33092aa
0b310f936
0b53037d3
0b5108a58
0b730d05c
0b7109ee9
0b930aa73
0b9104fbb
0bb30fa12
0bb108f1e
0bd30cfda
0bd10d2e8
0bf306ea1
0bf10e137
0c1302820
0c110702f
0c330048d
0c310a3d7
0c530c1c8
0c5106f28
0c730c48f
0c71086b4
0c9302b9d
0c91000d4
0cb30d445
0cb10ea69
0cd30016b
0cd10b824
0cf30c60d
0cf104302
0d130b2e3
0d110aed6
0d330a2e8
0d3101589
0d5305cfc
0d510dbc0
0d7306ab3
0d7105a7b
0d93082c3
0d910ff40
0db30829a
0db100f51
0dd30f700
0dd109d33
0df303275
0df10992a
0e130c1fb
0e1105510
0e3308342
0e310bad2
0e53022b6
0e510f00f
0e7304146
0e7100e54
0e930091f
0e910f0b9
0eb306ee8
0eb10a087
0ed306071
0ed10ac76
0ef30210a
0ef107099
0f1302bbf
0f110a1fb
0f330ca98
0f310effb
0f53021cc
0f51044b0
0f7308947
0f7100dde
0f930d62b
0f91024b5
0fb30e52d
0fb10c6ea
0fd305060
0fd10b369
0ff30e43f
0ff10503e
10130e997
10110798c
10330be1e
1031003e3
10530548c
10510ee2d
10730757b
10710b8ff
10930becf
10910b895
10b308ee6
10b105da2
10d30bea7
10d1050b0
10f300e7f
10f108225
11130bdcf
11110d23c
11330cfb8
113100e84
115305b74
11510abd8
11730bd12
11710eef3
1193097c6
11910fa79
11b30012b
11b109787
11d30f64c
11d105fc6
11f309fe1
11f10ac61
121309812
1211050a7
123309e8d
12310280b
125304382
12510224e
127304dc8
12710e21d
12930122f
12910a41f
12b3080f6
12b10ea56
12d305d16
12d106dd9
12f302414
12f1065b7
13130e5f5
13110b0d1
133301520
13310b012
1353064d2
13510c9b9
1373014cc
1371055ce
13930ccc3
1391055b0
13b309e8a
13b106d2a
13d305e4c
13d100e96
13f30a1b7
13f101266
00110ec14
00110d830
00110b2ac
001501562
00310e6f9
0031075d2
003102107
003500d56
00510812c
00510c8b3
0051031f2
0055013fc
00710390d
00710ee00
007106276
0075002c7
009106f89
009106211
009105260
009500ce0
00b100e00
00b1070a9
00b10612b
00b50049e
00d10ff89
00d10a49c
00d10da56
00d50139a
00f103b30
00f109b35
00f106aba
00f500079
011106d6e
011107edc
011107989
011501df6
013104f0b
01310ebbf
01310c962
013500d95
01510e3b4
01510e817
0151070e0
015501fcf
0171063b3
017104bb9
0171075fa
01750042d
019102415
0191083bc
01910a655
01950199f
01b102570
01b10e40e
01b10ff25
01b501782
01d1052c4
01d10cfd8
01d10c612
01d501b44
01f109ab0
01f101e6b
01f103c4f
01f50026b
0211077f2
02110940b
021105785
02150188d
02310b0c8
023108306
0231016ef
0235003a9
025100f15
025103773
02510fddf
025500ba5
02710bfb6
02710ad80
02710d7fa
027501b6e
02910bc69
029103258
0291032ee
0295006fd
02b10ca1d
02b1014c5
02b102eee
02b5007a3
02d10c204
02d1058b7
02d10b49e
02d50188b
02f10a072
02f105362
02f100ea6
02f5016e5
0311094ca
0311057bb
03110e577
0315010e2
03310b11a
033104432
033100cc7
033500a44
035107ca1
03510678f
03510ceeb
035500fe4
03710c21b
037107223
03710f4cc
0375003ec
03910f001
03910bd26
03910f2fd
039500f45
03b10ebae
03b10613f
03b109f06
03b50186c
03d102657
03d10c33d
03d10400d
03d5004c6
03f10f230
03f10f32d
03f1072f0
03f500bb3
041104637
041100869
041107efd
0415002fd
04310ade5
04310b652
04310ab22
0435018c4
04510a7f1
04510c03c
045101803
045501482
0471010d7
04710e819
047100c3e
047500afb
04910186c
04910d433
04910015b
049501618
04b105f8b
04b10d855
04b1004b0
04b500099
04d109f16
04d109614
04d10ceb0
04d501c99
04f108df8
04f1034a8
04f10a70b
04f5019bf
05110bd15
051102b3a
051100297
051500f2c
0531042f2
053101a01
053104c81
0535019ce
05510bf59
05510e967
055106164
055501737
05710ce9b
057105423
0571087cd
05750108a
059108ce8
059100001
05910f24b
059500c8b
05b102056
05b10a111
05b10048f
05b501050
05d10469c
05d1046cc
05d1048c3
05d50142f
05f101150
05f10b568
05f108a22
05f500958
06110e9fa
061102b3c
06110f5b4
061501719
06310f0ff
06310f30d
06310f88f
0635003f1
0651004d0
0651038e2
06510df11
065501314
067100bbe
067102a2b
06710e4f6
067500611
06910419b
06910342b
069108c73
0695002ea
06b100873
06b10cda9
06b10f1ae
06b5007e5
06d10179c
06d108f59
06d100355
06d500edf
06f10cbed
06f1061a0
06f103d87
06f5004a2
071105631
07110c516
07110d763
0715019b7
07310b778
07310a65c
0731048cb
073501dc8
075102baa
07510b92e
07510ac82
075500be2
0771001d4
07710cbf3
077104500
0775015d3
07910ac79
07910b45b
07910b1c7
079501395
07b1042d4
07b1027c6
07b1071a0
07b500d72
07d10630c
07d10d036
07d10f44c
07d50139d
07f1051e0
07f10ae92
07f105583
07f50006d
08110824e
081109d64
08110fbab
0815001c3
083102aff
0831054e6
083104dad
083500a6d
08510953e
085107c8e
085109c5e
08550160f
08710899a
08710e198
08710cf5c
087500a88
089100bd6
08910dec8
08910b356
089500b51
08b10b109
08b10d9e5
08b109474
08b501797
08d10bcfa
08d106ed3
08d104ed0
08d501012
08f101c82
08f107b1b
08f10d8cf
08f50057f
0911038ee
091100dab
09110eb99
09150190d
093100376
09310ae7c
09310b6ed
093500f76
09510dd7f
09510c18d
095104578
095501557
09710f6ac
09710461f
097102abc
097500f81
0991090a1
099101beb
09910531c
099501276
09b10818b
09b10a54f
09b1069b1
09b501004
09d105c77
09d104179
09d1042c9
09d500a09
09f10778d
09f10e11b
09f108508
09f501eb7
0a110988f
0a110d628
0a1108f62
0a15010bd
0a310168d
0a310ba27
0a310d16e
0a3501cb4
0a51096ea
0a510e5f7
0a5100fc5
0a55019da
0a7108414
0a7103fa3
0a710fc5e
0a7501c0a
0a910e4d5
0a910007c
0a91006ef
0a95004a2
0ab102d4a
0ab10ac93
0ab10ab8e
0ab501361
0ad10a7f8
0ad108c8c
0ad108dbd
0ad500f05
0af10abd4
0af10110f
0af10549d
0af500a34
0b110f821
0b1100e06
0b110684a
0b1500fa0
0b310527d
0b3109a2c
0b3105819
0b35013cf
0b51034e6
0b51074d7
0b5103eda
0b5501457
0b71005e3
0b7101618
0b7108b4f
0b7501853
0b910bb8f
0b9107d8d
0b910c2af
0b9501bc9
0bb108de9
0bb1011df
0bb10e556
0bb500631
0bd10bf06
0bd10f962
0bd10defa
0bd50076c
0bf10731f
0bf105775
0bf10b51e
0bf500752
0c110089d
0c1104c1c
0c110563c
0c150150f
0c3102032
0c3108030
0c3103b19
0c3501540
0c510ccab
0c5107ac2
0c51020c3
0c5500831
0c710a7b7
0c7108bdf
0c710d52c
0c7500480
0c91026b4
0c91017d3
0c9106be2
0c95016c4
0cb10ab56
0cb106050
0cb101e91
0cb500948
0cd10e690
0cd10a9c6
0cd10f63d
0cd5013a8
0cf10d142
0cf10bc4b
0cf109886
0cf500818
0d1102b7b
0d110b146
0d1107f28
0d15012f8
0d3109f21
0d310f557
0d310b7a7
0d3500aca
0d5107afc
0d510c28b
0d5106127
0d5500793
0d71085b2
0d7101090
0d71023da
0d75013ee
0d910ff94
0d910cda9
0d9105b57
0d9500eb6
0db10210c
0db1089a0
0db10f379
0db501a41
0dd10811f
0dd10f20e
0dd10c3b8
0dd501ae4
0df107460
0df1056da
0df108879
0df5008a7
0e1106a3b
0e1109a92
0e110a3e5
0e15015f5
0e310d8ac
0e310d12a
0e3101280
0e3501be3
0e510dd9c
0e5106c96
0e51022bc
0e5501b3b
0e710b8a2
0e710edae
0e71086e9
0e7501be9
0e9104f7f
0e9108ff1
0e91019d7
0e9500c6f
0eb104af9
0eb103a56
0eb10d122
0eb5013b9
0ed10ed31
0ed10c5d2
0ed10d38f
0ed500cf7
0ef10f47c
0ef10200b
0ef102e01
0ef500466
0f110e6b4
0f11063eb
0f110866a
0f150014e
0f310cda7
0f310e39f
0f310766e
0f35015e1
0f5103ef5
0f5100fab
0f51069ac
0f55003d9
0f710bdf3
0f7107558
0f710e252
0f75018b9
0f91064a8
0f910bf2a
0f9100215
0f9501b59
0fb10f00c
0fb1064fb
0fb106597
0fb5012ee
0fd10cb3c
0fd10cff4
0fd105d87
0fd50138f
0ff1002f9
0ff1015d0
0ff10299d
0ff501c03
101108da8
101108ac6
101103291
101500045
103106f1a
103104b69
103103b1f
1035002e8
10510451d
10510e47d
1051028bf
10550041b
10710c97b
10710d242
107107ae6
1075004b1
10910e1fb
1091002c6
1091042d1
109501281
10b100152
10b10740c
10b103fad
10b501bf1
10d103298
10d1056e9
10d1033d1
10d501fe5
10f10a8cb
10f10e2b7
10f102366
10f501f6f
111107e4a
11110b0b6
1111053dc
11150110c
1131013e8
11310451c
113106a9a
113501223
1151009cf
115100eaf
11510ade2
1155010d7
117102ca8
117104152
11710abba
11750067e
11910c736
119101a3c
11910aa29
119501a1e
11b10d049
11b10ec51
11b10d79b
11b501089
11d1079c8
11d1079c5
11d10a7ca
11d5015d2
11f10585e
11f107515
11f10d463
11f5001f8
121108cb0
121109840
12110b3ed
121501a22
123108baa
123106c87
12310701f
123501ace
125105f24
125107187
12510fba8
1255006d4
12710e4e5
12710c943
12710e73a
127501a60
12910ec4c
129101310
129108897
129500726
12b10b261
12b10080f
12b103075
12b501258
12d10ea5c
12d101342
12d106c84
12d500a43
12f10f4f4
12f10b04c
12f101a80
12f501cef
131103dd2
13110cbc1
13110ee70
131501427
133109cd0
133106e5a
133106b3f
133501c7c
13510f0cd
13510b8e1
13510f5e9
135500b1f
137101b96
137108a7a
1371097ab
137501440
13910f4b1
13910c7fd
13910cb3f
13950142f
13b10dc72
13b1089e2
13b1058d6
13b500ecb
13d109c29
13d106ab7
13d1076c6
13d501756
13f10774f
13f108d79
13f107f97
13f50082c
