# Global routing and repair on the routed estimate

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/repair.tcl

protect_fixed_cells

# Routes
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out_dir/5_1_congestion.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
read_modes
report_stage 5_1_grt_before

# Repair
global_route -start_incremental
repair_both
detailed_placement
check_placement -verbose
global_route -end_incremental

# Every net is routed once more, so that the last congestion table of the
# log stands for the routes that are kept. The incremental route alone
# left single gcell edges over capacity.
global_route -congestion_report_file $out_dir/5_1_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
read_modes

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
