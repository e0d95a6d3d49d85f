00000011b
0503081b6
05430f78f
0563005c4
05a30ddbc
05c30d895
06030ccd1
06230e6b0
06630c794
06830bea6
06c30aac6
06e306c79
0723085d7
07430e063
078300224
07a30f3a0
07e3063a4
080301be8
08430fc63
0863078e4
08a3031d1
08c305d2b
05010b509
054102a4f
0561033a8
05a10d4fe
05c101332
06010e416
06210f62e
066108814
06810cb5f
06c108ed8
06e104147
072103857
074103c18
078103d10
07a10ae0f
07e108ff1
08010c7a0
084107d2f
086109bea
08a102a6e
08c106fca
050103894
054102bb9
05610079a
05a1059a4
05c1007b9
06010c5d8
06210f8ee
06610e2ab
0681039ba
06c109793
06e10f48f
0721054b6
074109d56
0781008b9
07a10fa68
07e10769a
08010d9b8
084101017
086105375
08a1061e3
08c10187c
05010583f
0541067c8
05610a43a
05a10d4d5
05c10b010
0601065d1
062106934
0661002a6
0681024b5
06c10f3b6
06e10b57f
0721036ec
07410e3f8
07810dc11
07a10e6b1
07e10a02f
08010c299
084103783
086103e3c
08a10d318
08c10318e
09a3008aa
09a10b2fd
09a101c56
09a10276f
09a10c2dc
09a10cb7e
09a10c99b
09a106adc
09a10162d
09a102dde
09a10e493
09a10c647
09a10269b
09a107292
09a10d281
09a10000e
09a108e80
09a10559a
09a105974
09a107fbd
09a105f30
09a108d04
09a109cb1
09a10c2f3
09a10fc54
09a107397
09a108b83
09a109101
09a10ab31
09a109227
09a1088f2
09a1087d1
09a100461
09a10f77a
09a10bef8
09a10674c
09a1089cb
09a102b3d
09a1002eb
09a107694
09a1096c6
09a10930e
09a10547e
09a1040dc
09a10dbea
09a10fa11
09a1098ac
09a10fdd9
09a10f31d
050105681
0541041d2
0561006ec
05a1081dd
05c102db0
060103716
06210b978
066104d23
068107ba2
06c1084d0
06e10c821
0721000f8
074109952
078106dbb
07a104718
07e104728
08010fa3e
084109976
086107d00
08a109ecc
08c102b5b
09a101879
05010c416
05410be54
056100e32
05a10a8d9
05c10f758
06010f5be
062105206
06610de6a
068101e00
06c10a98c
06e107dc2
07210a438
0741097fd
07810727b
07a10b55b
07e10f640
08010e923
0841041f7
08610ffb5
08a101a27
08c10f7d2
09a10b38e
050109d16
0533003ab
053107637
054104535
05610c5b2
059307cd3
05910a1fe
05a10b1b7
05c10ef45
05f304df1
05f103847
060103ec0
06210ee32
0653048e3
065101b3a
0661031ab
068105ac3
06b30e946
06b10af91
06c105e10
06e10f6a2
071307719
071106e55
07210988e
07410e167
0773069bc
07710d2c5
07810c74c
07a1060b5
07d300d8e
07d1069c5
07e1016f8
08010e164
08330cfe5
08310e63e
08410250b
08610e1de
08930dafe
089101da7
08a10a7c7
08c10a3b8
08f307ce5
08f105e30
09a102d79
0501047b8
05410e119
056108c82
05a10c4be
05c10c7dd
060105eb8
0621074e4
066102e6c
0681070b6
06c101c8e
06e1064c1
072105d9c
07410b68c
078107361
07a1062a1
07e106855
08010f800
0841060db
086109949
08a10692c
08c10c8d7
09a109f37
050105cb4
05410681d
05610e8ea
05a10cc61
05c108473
06010489d
06210e174
06610d161
068103dfe
06c10202f
06e1088bd
07210fd3a
0741092d2
07810c016
07a10b20e
07e101c18
0801063be
084105f73
08610dc2b
08a10678e
08c109dd0
09a10a894
09a101f70
09a10350f
09a10ffb4
09a104575
09a10e019
2f030e9e7
2f23078ca
2f430f621
2f6307e7d
2f830b420
2fa304ba2
2fc30bb0e
2fe30c91b
300305736
302309a0d
304302f01
30630590a
29c30f986
