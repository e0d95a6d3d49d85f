00000002e
03c30850e
042309b07
03c1070b8
04210a60a
03c1088e4
04210b6e9
03c1033ed
0421060e8
03c105f45
04210bda4
03c10989d
04210e056
03c106d36
04130d08b
041102ad9
04210a84c
03c101b95
042108ffb
03c109014
042101e28
03c10942f
0421006bb
03c10bfd8
04110c34c
041104794
042106cf1
03eb0d4e8
03e904096
43c309c1d
44230fd6b
43c10cd4e
44210faa6
43c105d05
4421015f5
43c10e068
442107448
43c10ddee
4421097ca
43c10e431
442103586
43c108e78
442102ee2
43c106156
442101d15
43c108f81
44210c662
