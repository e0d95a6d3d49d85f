0000000018
02a0195081
02b007ebda
02a0198be7
15d0e678ed
15c01952bd
25e0d98755
25f0265b31
2600d980a7
2610267c7c
2620d9ace7
26302658d5
2640d98093
2650267c59
26702674e2
266026cc5b
2620265056
2630d95504
2640195f50
2650e65eac
2670265879
25e0265c79
25f0d98ddc
260019aa50
2610e65cf4
