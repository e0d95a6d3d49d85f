# scripts/power_table.py on sign-off run release_1_2 (oahu_mlse_coded, verdict PASS), power_mw 70.168
# ir_drop_pct 1.6579
# ir_drop_mv 11.6050
# drop/VDD pass: 1.6579 % (at most 2), 11.6 mV at clkbuf_1_0__f_clk_core (139.104, 50.49)
# drop/VSS pass: 1.3377 % (at most 2), 9.36 mV at clkbuf_1_0__f_clk_core (139.104, 50.76)
unit,SRAM clock pins,SRAM other pins,SRAM leakage,SRAM constant,flops,clock-tree buffers,clock gates,other logic,total
u_acs_array,0.0000,0.0000,0.0000,0.0000,1.1943,0.0000,0.0000,0.0007,1.1950
u_coded_preamble,0.0000,0.0000,0.0000,0.0000,0.4572,0.0000,0.0000,0.3067,0.7639
u_context,5.5091,0.0073,0.2578,6.0000,0.1179,0.0000,0.0062,0.0099,11.9082
u_core_reset,0.0000,0.0000,0.0000,0.0000,0.0063,0.0000,0.0000,0.0000,0.0063
u_correlator,0.0000,0.0000,0.0000,0.0000,1.1701,0.0000,0.0010,0.0000,1.1712
u_derotator,0.0000,0.0000,0.0000,0.0000,0.5185,0.0000,0.0000,0.0000,0.5185
u_frame_buffer,8.2637,0.0060,0.3867,9.0000,0.0052,0.0000,0.0000,0.0000,17.6616
u_ingress,0.0000,0.0000,0.0000,0.0000,1.0979,0.0000,0.0094,0.0000,1.1073
u_preamble,0.0000,0.0000,0.0000,0.0000,0.5645,0.0000,0.0000,0.6631,1.2276
u_reg_bridge,0.0000,0.0000,0.0000,0.0000,0.0121,0.0000,0.0003,0.0000,0.0124
u_reg_reset,0.0000,0.0000,0.0000,0.0000,0.0012,0.0000,0.0000,0.0000,0.0012
u_regs,0.0000,0.0000,0.0000,0.0000,0.3064,0.0000,0.0226,0.0000,0.3290
u_scheduler,0.0000,0.0000,0.0000,0.0000,6.3869,0.0000,0.0000,0.0008,6.3877
u_soft_demap,0.0000,0.0000,0.0000,0.0000,0.6838,0.0000,0.0000,0.0004,0.6841
u_survivor,8.2637,0.0031,0.3867,9.0000,0.0407,0.0000,0.0034,0.0000,17.6977
u_traceback,0.0000,0.0000,0.0000,0.0000,0.2457,0.0000,0.0139,0.0000,0.2596
clock tree,0.0000,0.0000,0.0000,0.0000,0.0000,5.5573,0.0000,0.0000,5.5573
top level,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,3.6792,3.6792
all,22.0365,0.0164,1.0312,24.0000,12.8088,5.5573,0.0569,4.6608,70.1679
