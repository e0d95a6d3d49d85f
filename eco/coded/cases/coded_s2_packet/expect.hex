0000001c6
054b0bed6
054908e89
054c50001
056b0bed6
056908e89
056c50001
05530508d
055103913
055102eb8
05510dc8a
05510db86
0551082b1
0554b0052
0573088a6
05710fd32
0571068be
0574b0009
054b0bed6
054908e89
054c50001
05530181a
05510974a
055109ca9
05510ceb3
055102670
05510897b
0551000bd
055100470
05510dff5
055104d4f
05510c71c
055105740
05510c90e
0551071ec
055100114
055430000
2bab0bed6
2ba908e89
2bac50001
2b8b0bed6
2b8908e89
2b8c50000
2bb30baf3
2bb10a85e
2bb10b755
2bb104bb7
2bb10345f
2bb108627
2bb4b00fd
2b8b02c3c
2b890e080
2b890f535
2b8903ea7
2b8cb00cf
4d230fe00
4d21027d9
4d21063d3
4d210061c
4d2101218
4d2100b90
4d21094b7
4d2102450
4d210a0e9
4d21030f5
4d210a289
4d21058af
4d2104786
4d21046c3
4d210a4e1
4d210ceda
4d2105b28
4d2103614
4d2101661
4d210cb1e
4d2108fda
4d210d89d
4bcb0bed6
4bc908e89
4bcc50000
4beb0bed6
4be908e89
4bec50000
4c0b0bed6
4c0908e89
4c0c50000
4c2b0bed6
4c2908e89
4c2c50000
4c4b0bed6
4c4908e89
4c4c50001
4c6b0bed6
4c6908e89
4c6c50001
4c8b0bed6
4c8908e89
4c8c50001
4cab0bed6
4ca908e89
4cac50001
4ceb0bed6
4ce908e89
4cec50001
4d21047c0
4d2101394
4d210497d
4d210e115
4d210ece9
4d0b0bed6
4d0908e89
4d0c50000
4d2103286
4d21094d3
4d2106823
4c53081c1
4c510f4a6
4c730368b
4c71045bc
4c930019d
4c910ae86
4cb30f746
4cb10b8c3
4cf30f46d
4cf10bb98
4d2102d24
4d21045a0
4ccb0bed6
4cc908e89
4ccc50001
4d2108496
4d210050c
4c51034a3
4c5107b76
4c71075a5
4c7108374
4c91071bd
4c910e22d
4cb10d6c3
4cb109de5
4cf10d1a9
4cf10248f
4d21084f1
4c5103c4c
4c51087a1
4c54b00a9
4c710953d
4c710e5ea
4c74b0012
4c91091ca
4c9104386
4c94b006a
4cb108660
4cb10ba8a
4cb4b00b2
4cf10c14b
4cf101926
4cf4b003e
4d2101cb6
4d210378f
4d2103704
4d210b9e8
4d2100858
4cd30ee64
4cd10f0a3
4d2102119
4d210790e
4d2100d28
4d2106cb0
4cd104770
4cd1037d6
4d2101244
4cd1087b8
4cd10400f
4cd4b000e
4d210cba5
4d21044c1
4d210c5fd
4d21006b1
4d2105318
4d210e249
4d210e04e
4d21063a6
4d210bff7
4bcb0e021
4bc902845
4beb079d9
4be904398
4c0b0b850
4c090a615
4c2b0591e
4c290571b
4d2103671
4d210b293
4d2100a27
4d2106509
4d2103598
4d0b0da53
4d0900e3f
4bc909a2c
4bc9010d8
4bccb00d2
4be90a875
4be90ef86
4becb00c5
4c090c740
4c0901486
4c0cb0080
4c29065d0
4c29081ca
4c2cb00e5
4d21087d7
4d210891f
4d210f401
4d210fbd7
4d210c2f1
4d0904096
4d090694d
4d0cb0024
4d2103169
4d210b4f4
4d210c9ac
4d210372a
4c4b0bed6
4c4908e89
4c4c50001
4c6b0bed6
4c6908e89
4c6c50001
4c8b0bed6
4c8908e89
4c8c50001
4cab0bed6
4ca908e89
4cac50001
4ceb0bed6
4ce908e89
4cec50001
4d210991c
4d2104a2c
4d210a539
4d210132b
4d2109548
4d2107688
4d210ba58
4d2105b86
4c530ed0b
4c5104cd8
4c7308b8d
4c710a8a4
4c930029e
4c910283b
4cb301791
4cb10f683
4cf30c806
4cf103090
4d2107872
4d210ea53
4d2101e90
4d210937c
4c510157e
4c5109c22
4c710e8e9
4c71049c5
4c9105634
4c910d06e
4cb104715
4cb10ddfd
4cf10a204
4cf10fe8f
4d210773a
4d210653f
4c5106f86
4c510d43f
4c54b00f4
4c710de07
4c710d60c
4c74b00d4
4c9107564
4c9102124
4c94b00f8
4cb10bc25
4cb10093e
4cb4b007a
4cf100afa
4cf109c2a
4cf4b0022
4d2106ff4
4d2100bfe
4d21016f9
4d2104e82
4d2105bdf
4d2101bbc
4d2103516
4d2100c54
4d210bdfb
4d210d13b
4bcb0bed6
4bc908e89
4bcc50000
4beb0bed6
4be908e89
4bec50000
4c0b0bed6
4c0908e89
4c0c50000
4c2b0bed6
4c2908e89
4c2c50000
4d210c176
4d2106387
4d21014b2
4d21040b5
4d210c24d
4d2103787
4d2100999
4d2106d32
4d2107785
4d210aec1
4d210ea2d
4d210d28e
4d210571e
4d21036bb
4d2101f72
4d21064d4
4d210f034
4d210c997
4d2102a08
4d21052c1
4d2102d92
4d2105b0c
4d2102420
4d2101855
4d210eacf
4d210374d
4d210467c
4d21065fd
4d210631c
4d2102659
4d210da33
4d210b477
4bcb0a25c
4bc901d83
4beb0213e
4be90fda9
4c0b03b0b
4c090d699
4c2b01575
4c2907bc2
4d210a5a9
4d2106d78
4bc90f74d
4bc90a5fd
4bccb00b2
4be907d24
4be90cccf
4becb00a4
4c0906b01
4c090a551
4c0cb0011
4c290eb02
4c2901382
4c2cb001a
6d4b04129
6d4907176
6d4c50000
6d6b04129
6d6907176
6d6c50001
6deb0bed6
6de908e89
6dec50000
6e0b0bed6
6e0908e89
6e0c50000
6dcb0bed6
6dc908e89
6dcc50000
6d8b0bed6
6d8908e89
6d8c50000
6d730db94
6d7108217
6dab0bed6
6da908e89
6dac50000
6d710427e
6d7105a35
6d71028c5
6d71057de
6d74b00b6
6d4b0d3dd
6d4902c2c
6deb0014d
6de90f117
6e0b00f82
6e090359a
6dcb0da73
6dc907e1a
6d490608c
6d4902610
6d4cb0005
6d8b0dcef
6d890478c
6de9010af
6de908e7e
6decb00d5
6e0904c6c
6e09063b1
6e0cb00ed
6dab0c9e1
6da90c9d4
6dc906355
6dc908957
6dccb00b4
6d89038e1
6d8909d1b
6d8cb0007
6d6b04129
6d6907176
6d6c50001
6da90f8a2
6da908a81
6dacb0019
6d730bbc7
6d710e3da
6d710de7f
6d71098ba
6d710a863
6d710206c
6d74b009f
6d4b04129
6d4907176
6d4c50000
6deb0ca00
6de908e09
6dec50000
6e0b0bed6
6e0908e89
6e0c50000
6d4b02535
6d49024d2
6deb00bfa
6de901e1f
6e0b0b2e8
6e0906451
6d4901781
6d490c39b
6d4cb00c5
6de90b300
6de902bd5
6decb00d1
6e090d495
6e090b4d7
6e0cb00f5
