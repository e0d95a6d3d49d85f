# Oahu-MLSE, scan shift mode (times in ps, loads in fF)

# Clocks
# The tester runs both clocks at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift is on, and the reset pins drive the units past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has one view for all corners, so it gets the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# Tester budget
# The tester drives every input and strobes every output within 3 ns of the
# 10 ns cycle, against the clock of its interface. The resets count as inputs
# here, because scan_mode takes them past their synchronizers.
set core_inputs [get_ports {core_rst_n in_valid in_data[*] in_stream[*] in_mode[*] in_first in_mark[*] out_ready}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {in_ready out_valid out_data[*] out_stream[*] out_mode[*] out_count[*] out_start out_last}]
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set reg_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max 3000 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -max 3000 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# Scan chains
# Chain 0 holds the register clock's flops and chains 1 to 15 the core
# clock's.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_edge -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_edge -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[0]}]

# Register bridge, clk_reg to clk_core
# The synchronizers keep capturing in shift, and the tester's two clocks have
# no fixed phase. The request level and the held access fields are bounded to
# one period, and hold does not apply.
set request_sync [get_pins {u_reg_bridge.u_req_sync.stage1*/D}]
set access_fields [get_cells {u_reg_bridge.core_write* u_reg_bridge.core_addr* u_reg_bridge.core_wdata*}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_reg] -to $request_sync
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync
set_max_delay -ignore_clock_latency 10000 -from $access_fields -to [get_clocks clk_core]
set_false_path -hold -from $access_fields -to [get_clocks clk_core]

# Register bridge, clk_core to clk_reg
# The acknowledge level and the held read data likewise.
set acknowledge_sync [get_pins {u_reg_bridge.u_ack_sync.stage1*/D}]
set read_data [get_cells {u_reg_bridge.reg_rdata*}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to $read_data
set_false_path -hold -from [get_clocks clk_core] -to $read_data
