# Detailed routing

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Routing starts only from a global route without overflow that keeps
# FLOW_ROUTE_GATE ps of setup at SS, because detailed routing mends neither.
set file [open $out_dir/5_1_grt.log]
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)$} [read $file]]
close $file
if {![llength $totals]} {
    error "the global route's log holds no congestion table"
}
set overflow [lindex $totals end]
if {$overflow > 0} {
    error "global route ends with $overflow gcell edges of overflow"
}
set file [open $out_dir/5_1_grt_summary.txt]
set summary [read $file]
close $file
regexp {func_slow\s+setup WNS\s+(\S+) ps} $summary -> setup_wns
if {$setup_wns < $::env(FLOW_ROUTE_GATE)} {
    error "global route keeps $setup_wns ps of setup at SS, under $::env(FLOW_ROUTE_GATE) ps"
}

detailed_route -output_drc $out_dir/5_2_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

global_connect
save_stage 5_2_route
