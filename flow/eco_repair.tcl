# Timing repair under the updated kit, in rounds until both modes are clean
#
# Each round repairs on the last extraction: limits, then setup, then hold
# with BUFx2 alone to about 10 ps, each over both modes at both corners.
# Only new and resized cells may move in legalization, every other instance
# is locked. Nets whose pins changed lose their wires and are routed again,
# and the layout is extracted and timed once more. The banned cells are absent from the updated Liberty,
# so no step can choose them.

source [file join [file dirname [info script]] eco_setup.tcl]

set block [ord::get_db_block]
set hold_margin 10
set hold_floor 5
set rounds $::env(FLOW_ROUNDS)

read_spef $::env(FLOW_SPEF)
read_modes

# The pins of a net, with each instance's cell, origin and orientation
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getOrigin] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc hold_repair {margin} {
    set larger [get_lib_cells {*/BUFx3_* */BUFx4* */BUFx5_* */BUFx6f_* */BUFx8_* */BUFx10_* */BUFx12* */BUFx16f_* */BUFx24_*}]
    set_dont_use $larger
    repair_timing -hold -hold_margin $margin
    unset_dont_use $larger
}

# Worst slacks of every scene against the loop's bars
proc modes_clean {} {
    global hold_floor scenes
    foreach scene $scenes {
        if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $hold_floor} {
            return 0
        }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    return [expr {$limits == 0}]
}

set round 0
while {$round < $rounds && ![modes_clean]} {
    incr round
    puts "repair round $round"

    set nets_before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets_before [$net getName] [net_signature $net]
        }
    }
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental

    # Limits, the trees of the scan controls too, which sign-off holds to
    # the limits although both modes keep them constant
    repair_design -slew_margin 20 -cap_margin 10 -case_ports

    # Setup by sizing and buffering, with no cell moved and no logic rebuilt
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves -skip_placing_again

    # Hold in both modes at once
    hold_repair $hold_margin

    # Legalization with every unchanged instance locked
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Wires of the changed nets
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "nets changed in round $round: $changed"
    global_route -end_incremental
    detailed_route -output_drc $out_dir/eco_3_round${round}_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer $top_signal_layer -verbose 1
    global_connect

    save_stage eco_3_round$round
    extract_updated eco_3_round$round
    time_modes eco_3_round$round
    set file [open $out_dir/eco_3_round${round}_summary.txt w]
    puts $file "nets changed      $changed"
    puts $file "wiring faults     [check_wiring]"
    close $file
}

# The stage fails when the rounds run out, so that no unrepaired layout is
# saved as its result.
if {![modes_clean]} {
    puts "timing not clean after $round repair rounds"
    foreach scene $scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        if {$setup < 0} {
            puts [format "  %-10s setup WNS %9.1f ps (at least 0)" $scene $setup]
        }
        if {$hold < $hold_floor} {
            puts [format "  %-10s hold WNS  %9.1f ps (at least %d)" $scene $hold $hold_floor]
        }
    }
    puts "  max slew violations         [sta::max_slew_violation_count]"
    puts "  max capacitance violations  [sta::max_capacitance_violation_count]"
    puts "  max fanout violations       [sta::max_fanout_violation_count]"
    exit 1
}
write_spef $out_dir/eco_3_repair.spef
save_stage eco_3_repair
time_modes eco_3_repair
