000000044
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
2b8b00000
2b8900000
2bab00000
2ba900000
2b8904000
2b8900000
2ba900000
2ba900000
2b8900000
2b8900000
2ba900000
2ba903a54
2b8900000
2b8900000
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
