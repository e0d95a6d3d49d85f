# Oahu-MLSE, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk_core -period 976.5625 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Channelizer input, west edge
set channel_inputs [get_ports {in_valid in_data[*] in_stream[*] in_mode[*] in_first in_mark[*]}]
set_input_delay {*}$core_edge -max 390 $channel_inputs
set_input_delay {*}$core_edge -min 0 $channel_inputs
set_output_delay {*}$core_edge -max 390 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Decided bits, east edge
set_input_delay {*}$core_edge -max 490 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
set decided_outputs [get_ports {out_valid out_data[*] out_stream[*] out_mode[*] out_count[*] out_start out_last}]
set_output_delay {*}$core_edge -max 490 $decided_outputs
set_output_delay {*}$core_edge -min 0 $decided_outputs

# Register port, west edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max 2250 $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -max 2250 $register_outputs
set_output_delay {*}$reg_edge -min 0 $register_outputs

# Scan ports
# Chain 0 holds the register clock's flops and chains 1 to 15 the core
# clock's. scan_out is a don't-care in functional use, so the scan ports get
# the budgets of their edges and nothing tighter.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 390 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 490 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_edge -max 2250 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_edge -max 2250 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[0]}]

# Resets
# Both resets are asynchronous at the pins and pass three flops of
# mlse_reset_sync. Each path from the pin is bounded to one period of its
# domain, and hold does not apply.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 976.5625 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$reg_edge 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register bridge, clk_reg to clk_core
# The request level enters clk_core through mlse_sync. The access fields are
# loaded on the clk_reg edge that raises the request and held while it is up,
# so they need only settle within one clk_core period, before the first
# synchronizer stage can pass the request on. Hold does not apply.
set request_sync [get_pins {u_reg_bridge.u_req_sync.stage1*/D}]
set access_fields [get_cells {u_reg_bridge.core_write* u_reg_bridge.core_addr* u_reg_bridge.core_wdata*}]
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk_reg] -to $request_sync
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync
set_max_delay -ignore_clock_latency 976.5625 -from $access_fields -to [get_clocks clk_core]
set_false_path -hold -from $access_fields -to [get_clocks clk_core]

# Register bridge, clk_core to clk_reg
# The acknowledge level enters clk_reg through mlse_sync, and the read data
# is held while it is up. Both are bounded to one clk_reg period, and hold
# does not apply.
set acknowledge_sync [get_pins {u_reg_bridge.u_ack_sync.stage1*/D}]
set read_data [get_cells {u_reg_bridge.reg_rdata*}]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_core] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_core] -to $read_data
set_false_path -hold -from [get_clocks clk_core] -to $read_data
