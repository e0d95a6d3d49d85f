# Routes of the LE 1M ECO's new and changed nets, then extraction and timing
#
# The edit stage removed the wires of every net whose pins changed. Those
# nets are taken up by an incremental global route: each is disconnected and
# connected again at one pin inside the incremental session, which marks it
# for the router. The detailed router keeps every sound wire and routes the
# rest, clock leaf nets first.

source [file join [file dirname [info script]] eco_setup.tcl]

set block [ord::get_db_block]
set stage $::env(FLOW_STAGE)

set unrouted {}
set clock_leaves {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted $net
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_leaves [$net getName]
    }
}
puts "nets to route: [llength $unrouted], of them clock nets: [llength $clock_leaves]"

set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach net $unrouted {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -congestion_report_file $out_dir/${stage}_congestion.rpt

# A pin left without access (DRT-1231) can stop the route on a net that was
# not touched. That net loses its wires too and the route runs again.
set attempts 0
while 1 {
    incr attempts
    set failed [catch {
        detailed_route -output_drc $out_dir/${stage}_drc.rpt -bottom_routing_layer M2 \
            -top_routing_layer $top_signal_layer -first_nets $clock_leaves -verbose 1
    } message]
    if {!$failed} break
    if {$attempts >= 3 || ![string match *DRT-1231* $message]} {
        error $message
    }
    puts "detailed route stopped: $message"
    foreach {- inst_name pin_name} [regexp -all -inline {(\S+)/(\S+)} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect

set violations 0
if {[file exists $out_dir/${stage}_drc.rpt]} {
    set report [exec cat $out_dir/${stage}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} $report]
    if {$violations == 0 && [string trim $report] ne ""} {
        error "cannot read the violations in $out_dir/${stage}_drc.rpt"
    }
}
set file [open $out_dir/${stage}_summary.txt w]
puts $file "nets routed           [llength $unrouted]"
puts $file "  of them clock nets  [llength $clock_leaves]"
puts $file "route attempts        $attempts"
puts $file "DRC violations        $violations"
close $file
puts [exec cat $out_dir/${stage}_summary.txt]

save_stage $stage
extract_updated $stage
time_modes $stage
