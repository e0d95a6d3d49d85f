# Clock trees, SRAM clock gates and repair behind the trees

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/repair.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare flops and gates are free until the tree stands, so that they take
# leaves of the tree like other sinks and a flop at the end of a chain takes
# the buffer of its scan output. The other spare cells stay marked, or their
# tie would be split into one tie cell for each pin.
foreach inst [spare_cells] {
    if {[$inst findITerm CLK] ne "NULL"} {
        $inst setDoNotTouch 0
    }
}

# Port buffers
buffer_ports
estimate_parasitics -placement

# SRAM clock gates off the root
# Each macro's clock enters at its gate (at the macro itself where it has
# none). Taken off the root before the tree is built, the gates, buffers and
# macros get no tree of their own, and the builder leaves the nets between
# them alone. Each gate is hung on the register tree afterwards.
set entries {}
foreach entry [sram_clock_paths] {
    lassign $entry macro buffer gate
    set pin [expr {$gate ne "" ? [$gate findITerm CLK] : [$macro findITerm clk]}]
    [$pin getInst] setDoNotTouch 0
    set net [$pin getNet]
    lappend entries [list $macro $pin [$net getName]]
    $pin disconnect
}

# Trees
# Whole drives of the flops' Vt only, with the tree builder's own bounds
# from FLOW_TREE_OPTIONS.
set tree_options [expr {[info exists ::env(FLOW_TREE_OPTIONS)] ? $::env(FLOW_TREE_OPTIONS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -sink_clustering_buffer $leaf_buffer {*}$tree_options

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

proc drives_flops {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc pin_distance {iterm x y} {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

# SRAM clock gates on the register tree
# A gate takes the input net of a leaf buffer, or the net sram_clock_level
# buffers above the leaves, whichever of these nets has a pin nearest to
# the gate. The gate and the macro's buffer then stand in for the leaf
# buffer's own delay, so the macro is clocked close to the flops that feed
# and read it.
set taken {}
set lines {}
foreach entry $entries {
    lassign $entry macro pin root
    set ungated [buffered_nets [$block findNet $root]]
    set candidates {}
    foreach net $ungated {
        if {![drives_flops $net]} continue
        set source [net_driver $net]
        set up $net
        for {set level 0} {$level < $sram_clock_level && $source ne ""} {incr level} {
            if {![string match BUF* [[$source getMaster] getName]]} {
                set source ""
                break
            }
            set up [[$source findITerm A] getNet]
            set source [net_driver $up]
        }
        if {$source ne "" && $up in $ungated && [$up getName] ni $taken} {
            dict set candidates [$up getName] $up
        }
    }
    lassign [$pin getAvgXY] ok x y
    set best ""
    set best_distance inf
    dict for {name net} $candidates {
        foreach iterm [$net getITerms] {
            set distance [pin_distance $iterm $x $y]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no net of the $root tree for the clock of [$macro getName]"
    }
    $pin connect $best
    lappend taken [$best getName]
    lappend lines [format "%-30s %-36s on %-26s level %d, nearest pin %.1f um away" [$macro getName] \
        "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$best getName] $sram_clock_level \
        [expr {$best_distance / double($dbu)}]]
}

# Spare clock pins
# The spare flops and gates stay sinks of the tree, so each gets a leaf of
# its own tree near by, as a flop does. Hung on a far leaf after the tree,
# their wires broke the clock slew limit at that leaf's flops.
set spare_leaves 0
set farthest 0.0
foreach inst [spare_cells] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    set driver [net_driver [$pin getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "spare clock pin [$inst getName]/CLK is driven by no buffer of the tree"
    }
    incr spare_leaves
    set farthest [expr {max($farthest, [pin_distance [$driver findITerm Y] {*}[lrange [$pin getAvgXY] 1 2]] / double($dbu))}]
}
lappend lines [format "spare clock pins: %d on leaves of the tree, the farthest %.1f um from its leaf buffer" \
    $spare_leaves $farthest]

protect_fixed_cells

set file [open $out_dir/4_cts_sram.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

repair_both

detailed_placement
check_placement -verbose

global_connect
save_stage 4_cts
write_verilog $out_dir/4_cts.v

estimate_parasitics -placement
report_stage 4_cts
set clock_report_file $out_dir/4_cts_clock.txt
source $flow_dir/clock_report.tcl
