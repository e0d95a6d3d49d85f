# Clock trees, SRAM clock pins and repair behind the trees

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/repair.tcl
source $flow_dir/scan.tcl

set block [ord::get_db_block]

# Every scan flop keeps its free site for the swap to SDFHx2 through the tree,
# the repairs and their legalization.
set_placement_padding -masters [scan_masters] -right $scan_padding

# Port buffers
# Every switching port meets a buffer first. The clock ports and those under
# case analysis are left out.
buffer_ports
estimate_parasitics -placement

# SRAM clock pins off
# Left on the root net, the macros would get a tree of their own and be
# clocked well ahead of the flops that read them. They go back onto a leaf of
# the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin [[$pin getNet] getName]
    $pin disconnect
}

# Trees
# Whole drives of the flops' Vt only. FLOW_TREE_OPTIONS holds the router's
# own bounds on skew and slew. The skew bound also keeps the builder from
# spending skew on data paths, which would move the port registers off the
# mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options [expr {[info exists ::env(FLOW_TREE_OPTIONS)] ? $::env(FLOW_TREE_OPTIONS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_buffer BUFx4_ASAP7_75t_L {*}$tree_options

# Ungated nets of a tree: those reached from the root through buffers alone
proc buffered_nets {root} {
    set found [list $root]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found [$output getNet]
            }
        }
    }
    return $found
}

# SRAM clock pins back on
# Each takes its own ungated leaf net, the one whose driver stands nearest.
# A macro clock pin loads as much as fifty flops, so that driver becomes a
# BUFx16f to keep the leaf's edge sharp.
set leaf_driver [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set taken {}
foreach {pin root} $sram_pins {
    lassign [$pin getAvgXY] ok x y
    set best ""
    set best_distance inf
    foreach net [buffered_nets [$block findNet $root]] {
        if {[$net getName] in $taken} continue
        set flops 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops == 0 || $driver eq ""} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_driver $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $root for [[$pin getInst] getName]"
    }
    $pin connect $best
    $best_driver swapMaster $leaf_driver
    lappend taken [$best getName]
    puts [format "sram clock: %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_both 10

# Reset pins in scan shift
# In shift mode the reset pins reach the first synchronizer stage with no
# hold waiver, while the functional constraints waive it. The waiver is
# lifted for one more hold pass, and the next stages read it again.
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]
repair_hold 10

detailed_placement
check_placement -verbose

global_connect
save_stage 4_cts
write_verilog $out_dir/4_cts.v

estimate_parasitics -placement
report_stage 4_cts
set clock_report_file $out_dir/4_cts_clock.txt
source $flow_dir/../scripts/clock_report.tcl
