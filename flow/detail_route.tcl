# Detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Routing starts only from a global route that nearly meets setup. A run
# that misses by more is stopped here, because detailed routing does not
# mend setup, and the fix belongs to an earlier stage.
set summary [open $out_dir/5_1_grt_summary.txt]
regexp {slow\s+setup WNS\s+(\S+) ps} [read $summary] -> setup_wns
close $summary
if {$setup_wns < -$::env(FLOW_ROUTE_GATE)} {
    error "global route misses setup by [expr {-$setup_wns}] ps, more than $::env(FLOW_ROUTE_GATE) ps"
}

detailed_route -output_drc $out_dir/5_2_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

global_connect
save_stage 5_2_route
