00000000000021
030c02a0195081
030c02b007ebda
030c02a0198be7
030c15d0e678ed
030c15c01952bd
030c25e0d98755
030c25f0265b31
030c2600d980a7
030c2610267c7c
030c2620d9ace7
030c26302658d5
030c2640d98093
030c2650267c59
030c26702674e2
030c266026cc5b
030c2620265056
030c2630d95504
030c2640195f50
030c2650e65eac
030c2670265879
030c25e0265c79
030c25f0d98ddc
030c260019aa50
030c2610e65cf4
030c36a0d9524f
030c36b0265997
030c36f0da00c7
030c3700d9ae79
030c36c0e6710c
030c36d018b05f
030c36b0d9a124
030c36a0267320
030c3700265b50
