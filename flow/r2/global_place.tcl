# Global placement, clock gates, SRAM clock cells, spares and scan stitching

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notes {}

# Spare buffers, inverters and ties drive nothing, and the placer's repair
# would take them out.
foreach inst [spare_cells] {
    if {[regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# The routability pass sees the capacity that global routing will have.
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
}

# SRAM clock cells
# The buffer stands beside the macro's clock pin, outside the halo, and the
# gate beside the buffer, further from the macro.
set sram_gates {}
set sram_cells {}
foreach entry [sram_clock_paths] {
    lassign $entry macro buffer gate
    if {$buffer eq "" || $gate eq ""} continue
    lassign [[$macro findITerm clk] getAvgXY] ok pin_x pin_y
    set side [expr {[$macro getOrient] eq "R0" ? -1 : 1}]
    set gap [expr {($macro_halo + 0.5) * $dbu}]
    set buffer_width [[$buffer getMaster] getWidth]
    set gate_width [[$gate getMaster] getWidth]
    set buffer_x [expr {$pin_x + $side * ($gap + $buffer_width / 2.0)}]
    set gate_x [expr {$buffer_x + $side * (($buffer_width + $gate_width) / 2.0 + 0.2 * $dbu)}]
    place_centred $buffer $buffer_x $pin_y
    place_centred $gate $gate_x $pin_y
    lappend sram_gates [$gate getName]
    lappend sram_cells $buffer $gate
}
lappend notes "SRAM clock cells placed beside their macros: [expr {[llength $sram_cells] / 2}] pairs"

# Clock gates of flop banks
# A gate that the placer left away from its flops moves to their centre,
# so that its branch of the tree starts among them.
set moved 0
set worst_before 0.0
set worst_after 0.0
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $sram_gates} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {![llength $sinks]} continue
    incr gate_count
    lassign [centre $sinks] x y
    lassign [centre [list $inst]] gate_x gate_y
    set distance [expr {hypot($gate_x - $x, $gate_y - $y) / $dbu}]
    set worst_before [expr {max($worst_before, $distance)}]
    if {$distance > $gate_reach} {
        place_centred $inst $x $y
        incr moved
        set distance 0.0
    }
    set worst_after [expr {max($worst_after, $distance)}]
}
lappend notes [format "clock gates of flop banks: %d, %d moved to their flops' centre, farthest %.1f um before and %.1f um after" \
    $gate_count $moved $worst_before $worst_after]

# Spare groups
# The core is cut into equal regions along the strip, and each region takes
# its share of the groups, spread over its free area (bays and the south
# band) by the greatest least distance.
set groups [spare_groups]
set core [$block getCoreArea]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round(($macro_halo + 2.0) * $dbu)}]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc free_point {x y keep_outs} {
    foreach box $keep_outs {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 0
        }
    }
    return 1
}
set group_names [lsort -integer [dict keys $groups]]
set region_width [expr {double([$core dx]) / $spare_regions}]
set per_region [expr {int(ceil(double([llength $group_names]) / $spare_regions))}]
set region_counts {}
set step [expr {2.0 * $dbu}]
for {set region 0} {$region < $spare_regions} {incr region} {
    set members [lrange $group_names [expr {$region * $per_region}] [expr {($region + 1) * $per_region - 1}]]
    lappend region_counts [llength $members]
    if {![llength $members]} continue
    set x_low [expr {[$core xMin] + $region * $region_width + 2.0 * $dbu}]
    set x_high [expr {[$core xMin] + ($region + 1) * $region_width - 2.0 * $dbu}]
    set candidates {}
    for {set x $x_low} {$x <= $x_high} {set x [expr {$x + $step}]} {
        for {set y [expr {[$core yMin] + 3.0 * $dbu}]} {$y <= [$core yMax] - 3.0 * $dbu} {set y [expr {$y + $step}]} {
            if {[free_point $x $y $keep_outs]} {
                lappend candidates [list $x $y]
            }
        }
    }
    # Greatest least distance, starting from the free point nearest the
    # region's centre
    set middle_x [expr {($x_low + $x_high) / 2.0}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set best ""
    set best_distance inf
    foreach point $candidates {
        lassign $point x y
        set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    set spots [list $best]
    while {[llength $spots] < [llength $members]} {
        set best ""
        set best_distance -1
        foreach point $candidates {
            lassign $point x y
            set nearest inf
            foreach spot $spots {
                lassign $spot spot_x spot_y
                set nearest [expr {min($nearest, hypot($x - $spot_x, $y - $spot_y))}]
            }
            if {$nearest > $best_distance} {
                set best $point
                set best_distance $nearest
            }
        }
        lappend spots $best
    }
    foreach group $members spot [lsort -real -index 0 $spots] {
        lassign $spot x y
        set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]]
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set x [expr {$x - $width / 2.0}]
        foreach inst $cells {
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }
}
lappend notes "spare groups per region along the strip, west to east: [join $region_counts { }]"

# Legal places for the cells that were moved, which then stay where they are
detailed_placement
set fixed 0
foreach inst $sram_cells {
    $inst setPlacementStatus LOCKED
    incr fixed
}
foreach group $group_names {
    foreach inst [dict get $groups $group] {
        $inst setPlacementStatus LOCKED
        incr fixed
    }
}
lappend notes "cells locked in place: $fixed"

# Spare groups counted where they ended, by region
set region_counts [lrepeat $spare_regions 0]
foreach group $group_names {
    lassign [centre [dict get $groups $group]] x y
    set region [expr {min($spare_regions - 1, int(($x - [$core xMin]) / $region_width))}]
    lset region_counts $region [expr {[lindex $region_counts $region] + 1}]
}
lappend notes "spare groups per region after legalization: [join $region_counts { }]"

# Chains by location, then placement again with the chain wires
set chains [stitch_scan_chains $scan_clock_chains $scan_column]
set file [open $out_dir/scan_chains.txt w]
puts $file "chain\tclock\tflops"
foreach chain $chains {
    puts $file [join $chain \t]
}
close $file
lassign [chain_table $chains] least most mean spread
lappend notes [format "scan chains of clk_core: %d to %d flops, mean %.1f, spread %.2f%% (at most %.0f%%); chain 0 on clk_reg: %d flops" \
    $least $most $mean [expr {100.0 * $spread}] [expr {100.0 * $chain_spread}] [lindex $chains 0 2]]
if {$spread > $chain_spread} {
    error "scan chains of clk_core spread by [format %.2f [expr {100.0 * $spread}]]%"
}

# Spares and SRAM clock cells are left alone by repair once stitched.
protect_fixed_cells

global_placement -incremental -density $place_density

global_connect
save_stage 2_global
write_verilog $out_dir/2_global.v

set file [open $out_dir/2_global_placement.txt w]
puts $file [join $notes \n]
close $file
