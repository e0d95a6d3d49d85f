# Repair and detailed placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/repair.tcl

protect_fixed_cells

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 3_place
write_verilog $out_dir/3_place.v

estimate_parasitics -placement
report_stage 3_place
