000000067
000300243
00230de44
004304fa7
000104235
002103f9c
004100440
0001040e3
002103447
004102037
000109325
00210f6e6
004102eec
0001036b0
002100392
004100022
002100f0f
004100ad2
00210e8b9
0041059b5
00b3085db
00b104af0
00d3017ff
00d104ace
002105b3d
004104558
00210014d
004104593
002105fcf
004109140
00210fefc
00410b548
00b10506f
00b10776c
00d104212
00d10bd01
00210a565
00410a358
0021012e2
00410276c
20010a23b
20210c8d7
204103ecf
2001039d4
2021074d3
204103839
20b105db2
20b109884
20d10c25d
20d109d24
200107236
202109635
204105886
20010ee0f
20210e434
20410157d
20010c083
202105f14
20410466f
200103bde
20210063e
20410d1d9
20b106804
20b10ea90
20d106a3d
20d10e9cb
200102574
202100e02
204106c6b
20010f96b
2021081e1
204104ff0
200104f18
2021033f2
20410a4d9
20010900f
20210862f
204100f24
20b10ae51
20b10ec32
20d10bd47
20d10b466
200108b7c
20210ffb4
204104db8
20010053e
202108b30
204109ee9
200108d4b
20210f820
20410bba5
20010ca25
2021092f3
20410f930
20b103ddd
20b1067cc
20d10fb4e
20d106876
200108f01
20210fb02
20410e1a8
200106083
202105c55
20410ee93
