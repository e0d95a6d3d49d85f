# Repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set_placement_padding -masters [scan_masters] -right $scan_padding

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 3_place
write_verilog $out_dir/3_place.v

source $flow_dir/report.tcl
