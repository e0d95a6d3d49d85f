# Constraints of the LE 1M preamble estimator synthesized alone (ps, fF)
# Its inputs come from registers of other units, some far away, and its
# outputs pass a 2:1 select on the way to the context macros. Each side gets
# 400 ps, and the uncertainty holds 50 ps more than the block's for the
# wires that the layout adds, since the ECO's repair only sizes and buffers.

create_clock -name clk_core -period 976.5625 [get_ports clk]
set_clock_uncertainty -setup 80 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

set_input_delay -clock clk_core -max 400 [all_inputs]
set_input_delay -clock clk_core -min 0 [all_inputs]
set_output_delay -clock clk_core -max 400 [all_outputs]
set_output_delay -clock clk_core -min 0 [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
