# Constraints of the coded preamble estimator synthesized alone (ps, fF)
# Its inputs come from registers of other units, and its outputs pass a 2:1
# select in the context store on the way to the macros. Each side gets
# 400 ps, and the uncertainty holds 50 ps more than the block's for the
# wires that the layout adds. The LE 1M estimator's results and the staged
# code bit only pass a select here on their way to the context, straight
# from their registers, so they get 150 ps.

create_clock -name clk_core -period 976.5625 [get_ports clk]
set_clock_uncertainty -setup 80 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

set_input_delay -clock clk_core -max 400 [all_inputs]
set_input_delay -clock clk_core -min 0 [all_inputs]
set_input_delay -clock clk_core -max 150 [get_ports {le_* new_q*}]
set_input_delay -clock clk_core -max 250 [get_ports {stage_code*}]
set_output_delay -clock clk_core -max 400 [all_outputs]
set_output_delay -clock clk_core -min 0 [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
