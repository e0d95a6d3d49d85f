# The swapped flops' nets routed again, then the second what-if
#
# A global route gives every net its guides, and the detailed router keeps
# the wires that are still sound and routes only the nets that lost theirs.
# The clock leaf nets go first, so that they take the same layers as before.
# Only then is the layout extracted with the updated rules and timed, since
# timing on the old wires would be wrong at the swapped pins.

source [file join [file dirname [info script]] eco_setup.tcl]

set block [ord::get_db_block]

# Routes
set unrouted {}
set clock_leaves {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        lappend clock_leaves [$net getName]
    }
}
puts "nets to route: [llength $unrouted], of them clock nets: [llength $clock_leaves]"

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out_dir/eco_2_congestion.rpt -verbose
detailed_route -output_drc $out_dir/eco_2_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_signal_layer -first_nets $clock_leaves -verbose 1
global_connect

set file [open $out_dir/eco_2_reroute_summary.txt w]
puts $file "nets routed again   [llength $unrouted]"
puts $file "clock nets first    [llength $clock_leaves]"
puts $file "wiring faults       [check_wiring]"
close $file
save_stage eco_2_reroute

# Second what-if: swaps and new wires, before any repair
extract_updated eco_2_reroute
time_modes eco_2_reroute
