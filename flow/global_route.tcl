# Global routing and repair on the routed estimate

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/repair.tcl
source $flow_dir/scan.tcl

# Routes
# A quarter of each layer is held back for the detailed router's vias and
# pin access. The route fails on any overflow left.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose

# The port budgets are read again so that they count from the routed tree.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
report_stage 5_1_grt_before

# Repair
set_placement_padding -masters [scan_masters] -right $scan_padding
global_route -start_incremental
repair_both 10
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
# The platform's LEF gives ASAP7 no antenna rules, so the check is run for
# the record and the repair only when it finds something.
if {[check_antennas -report_file $out_dir/5_1_antenna.txt] > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $out_dir/5_1_antenna_after.txt
}

global_connect
save_stage 5_1_grt
report_stage 5_1_grt
