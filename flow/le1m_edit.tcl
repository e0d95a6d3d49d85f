# A functional ECO's netlist difference applied to a copy of the last release's final database
#
# The difference comes from the edited netlist. New cells start at the
# centroid of their connections, are spread by a global placement of their
# own and legalized with every other instance locked. New flops take their
# clock from the nearest leaf of the core clock's tree and their shift
# enable from the nearest scan flop, and join the nearest core-clock chain.

source [file join [file dirname [info script]] eco_setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(FLOW_STAGE)

remove_fillers

# Difference
set touched [dict create]
set new_cells {}
set new_set [dict create]
set new_flops {}
set removed 0
set reconnected 0

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "difference: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "difference: no net $name"
    }
    return $net
}

# Names hold backslashes and brackets, so lines are split, never read as
# Tcl lists.
set lines [split [string trim [exec cat $::env(FLOW_DIFFERENCE)]] "\n"]
set flop_names [dict create]
foreach line $lines {
    lassign [split $line " "] kind name
    if {$kind eq "flop"} {
        dict set flop_names $name 1
    }
}

foreach line $lines {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "difference: no master $master_name"
            }
            lappend new_cells [odb::dbInst_create $block $master $name]
            dict set new_set $name 1
        }
        remove {
            set inst [find_inst [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        connect - disconnect {
            lassign $words kind name pin net_name
            # The clock, shift enable and scan input of a new flop are hooked
            # up once the flop is placed.
            if {[dict exists $flop_names $name] && $pin in {CLK SE SI}} continue
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "difference: $name has no pin $pin"
            }
            touch [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            if {$kind eq "connect"} {
                set net [find_net $net_name]
                $iterm connect $net
                touch $net
            }
            if {![dict exists $new_set $name]} {
                incr reconnected
            }
        }
        remove_net {
            set net [find_net [lindex $words 1]]
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
                error "difference: net [lindex $words 1] still has pins"
            }
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
        flop {
            lappend new_flops [find_inst [lindex $words 1]]
        }
        default {
            error "difference: cannot read '$line'"
        }
    }
}
puts "difference: [llength $new_cells] cells added, $removed removed, $reconnected pins reconnected"

# Start places: the centroid of each new cell's connections, weighted by
# 1/(pins - 1), repeated so that cells tied only to new cells follow their
# neighbours. Nets of more than 40 pins are left out, since they will be
# buffered.
set max_pins 40

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {inst max_pins} {
    global new_set places
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2 || $pins > $max_pins} continue
        set share [expr {1.0 / ($pins - 1)}]
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            set peer_name [$peer getName]
            if {[dict exists $new_set $peer_name]} {
                if {![dict exists $places $peer_name]} continue
                lassign [dict get $places $peer_name] x y
            } else {
                lassign [centre $peer] x y
            }
            set sum_x [expr {$sum_x + $share * $x}]
            set sum_y [expr {$sum_y + $share * $y}]
            set weight [expr {$weight + $share}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + $share * ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + $share * ([$box yMin] + [$box yMax]) / 2}]
            set weight [expr {$weight + $share}]
        }
    }
    if {$weight == 0} {
        return ""
    }
    list [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}]
}

set places [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
    set moved 0
    foreach inst $new_cells {
        set place [centroid $inst $max_pins]
        if {$place eq ""} continue
        set name [$inst getName]
        if {![dict exists $places $name] || [dict get $places $name] ne $place} {
            dict set places $name $place
            incr moved
        }
    }
    if {$moved == 0} break
}

# Cells on large nets alone, such as the inverter of a wide select, take
# every net into account.
foreach inst $new_cells {
    if {![dict exists $places [$inst getName]]} {
        set place [centroid $inst 1000000]
        if {$place ne ""} {
            dict set places [$inst getName] $place
        }
    }
}

set unplaced 0
foreach inst $new_cells {
    if {![dict exists $places [$inst getName]]} {
        incr unplaced
        continue
    }
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
    error "$unplaced new cells have no placed connection"
}

# The new cells spread from their centroids by a global placement with
# every other instance fixed, and may not be resized or buffered there.
# Legalized straight from their centroids, the estimator's cells scattered
# by up to 17 um and its paths still missed setup by 330 ps after four
# repair rounds. Spread by the placer first, they met it in two.
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
    }
}
global_placement -incremental -density $place_density -keep_resize_below_overflow 0
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# Legalization with every unchanged instance locked
proc legalize {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set start_places [dict create]
foreach inst $new_cells {
    dict set start_places [$inst getName] [$inst getLocation]
}
legalize $new_set
set displacement 0.0
foreach inst $new_cells {
    lassign [dict get $start_places [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set displacement [expr {max($displacement, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
}

# Clock leaves of the core clock: nets that reach clk_core through buffers
# alone, with their driving buffer and their number of sinks
proc tree_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set master [[$driver getInst] getMaster]
            if {![regexp {^BUF} [$master getName]]} {
                return ""
            }
            set next [[[$driver getInst] findITerm A] getNet]
        }
        set net $next
    }
    return ""
}

set leaves [dict create]
set sinks_most 0
foreach flop [scan_flops] {
    if {[dict exists $new_set [$flop getName]]} continue
    set net [[$flop findITerm CLK] getNet]
    set name [$net getName]
    if {[dict exists $leaves $name]} continue
    if {[tree_root $net] ne "clk_core"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    dict set leaves $name [list $net $buffer $sinks]
    set sinks_most [expr {max($sinks_most, $sinks)}]
}
puts "core clock leaves: [dict size $leaves], at most $sinks_most sinks"

proc distance {a b} {
    lassign [centre $a] xa ya
    lassign [centre $b] xb yb
    expr {abs($xa - $xb) + abs($yb - $ya)}
}

# Each new flop takes the nearest leaf with room under the most sinks of any
# leaf. Where that leaf is more than reach_um away, the nearest leaf gets a
# sibling instead: a buffer of the same cell beside the flop, fed from the
# same parent net, so that its insertion delay matches.
set reach_um 15.0
set new_buffers {}
# Leaf buffers and their nets take the level's prefix (le1m unless
# FLOW_PREFIX is set), since the names of earlier levels are in the database.
set prefix [expr {[info exists ::env(FLOW_PREFIX)] ? $::env(FLOW_PREFIX) : "le1m"}]
foreach flop $new_flops {
    set nearest_leaf ""
    set open_leaf ""
    dict for {name leaf} $leaves {
        lassign $leaf net buffer sinks
        set gap [distance $flop $buffer]
        if {$nearest_leaf eq "" || $gap < $nearest_gap} {
            set nearest_leaf $name
            set nearest_gap $gap
        }
        if {$sinks < $sinks_most && ($open_leaf eq "" || $gap < $open_gap)} {
            set open_leaf $name
            set open_gap $gap
        }
    }
    if {$open_leaf ne "" && $open_gap <= $reach_um * $dbu} {
        set best $open_leaf
        lassign [dict get $leaves $best] net buffer sinks
    } else {
        lassign [dict get $leaves $nearest_leaf] - template -
        set parent [[$template findITerm A] getNet]
        set index [llength $new_buffers]
        set buffer [odb::dbInst_create $block [$template getMaster] "${prefix}_clkbuf_leaf_$index"]
        set net [odb::dbNet_create $block "${prefix}_clknet_leaf_$index"]
        if {$buffer eq "NULL" || $net eq "NULL"} {
            error "leaf buffer $index: ${prefix}_clkbuf_leaf_$index or ${prefix}_clknet_leaf_$index exists already"
        }
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        lassign [$flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        touch $parent
        lappend new_buffers $buffer
        dict set new_set [$buffer getName] 1
        set best [$net getName]
        set sinks 0
    }
    [$flop findITerm CLK] connect $net
    touch $net
    dict set leaves $best [list $net $buffer [expr {$sinks + 1}]]
}

# Shift enable from the nearest scan flop
set old_flops {}
foreach flop [scan_flops] {
    if {![dict exists $new_set [$flop getName]]} {
        lappend old_flops $flop
    }
}
proc places_of {insts} {
    lmap inst $insts {
        list $inst {*}[centre $inst]
    }
}
proc nearest {inst places} {
    lassign [centre $inst] x y
    set best ""
    foreach place $places {
        lassign $place candidate xc yc
        set gap [expr {abs($xc - $x) + abs($yc - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    return $best
}
set old_places [places_of $old_flops]
foreach flop $new_flops {
    set net [[[nearest $flop $old_places] findITerm SE] getNet]
    [$flop findITerm SE] connect $net
    touch $net
}

# The next scan link behind a net: a scan input, or the pin that feeds the
# scan output port. Hold and port buffers on the way are passed, and so are
# inverter pairs that the frozen repair put on some links.
proc scan_reader {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set found [scan_reader $output]
        if {$found eq ""} continue
        # The pin to move is the one that drives the port through this
        # buffer alone, or the scan input itself.
        if {[string match *dbBTerm* $found] && [llength [$output getITerms]] == 1} {
            return $iterm
        }
        return $found
    }
    return ""
}

proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        while 1 {
            set reader [scan_reader $net]
            if {$reader eq "" || [string match *dbBTerm* $reader] || [[$reader getMTerm] getName] ne "SI"} break
            set flop [$reader getInst]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        if {$reader eq "" || [llength $flops] == 0} {
            set pins [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]
            error "scan: chain $index ends after [llength $flops] flops without reaching scan_out\[$index\], at net [$net getName] ($pins)"
        }
        lappend chains $flops
    }
    return $chains
}

# Each new flop goes in after the nearest flop of a core-clock chain, new
# ones included, so that a group of new flops forms one stretch. A chain
# takes new flops only up to the longest chain so far plus an even share of
# them, so that a group spreads over the nearest chains and the shift stays
# short. Buffers left without a reader on the old link go.
set chains [trace_chains]
set members {}
set member_chain [dict create]
set lengths [dict create]
set core_chains 0
set longest 0
set index 0
foreach flops $chains {
    set clock [clock_port [[lindex $flops 0] findITerm CLK]]
    lappend chain_clocks $clock
    dict set lengths $index [llength $flops]
    set longest [expr {max($longest, [llength $flops])}]
    if {$clock eq "clk_core"} {
        incr core_chains
        foreach flop $flops {
            lappend members $flop
            dict set member_chain [$flop getName] $index
        }
    }
    incr index
}
set chain_cap [expr {$longest + int(ceil(double([llength $new_flops]) / $core_chains))}]

set ordered [lsort -command {apply {{a b} {
    lassign [$a getLocation] xa ya
    lassign [$b getLocation] xb yb
    expr {$xa == $xb ? $ya - $yb : $xa - $xb}
}}} $new_flops]
set inserted [dict create]
set member_places [places_of $members]
set dropped 0
foreach flop $ordered {
    lassign [centre $flop] x y
    set before ""
    foreach place $member_places {
        lassign $place candidate xc yc
        set chain [dict get $member_chain [$candidate getName]]
        if {[dict get $lengths $chain] >= $chain_cap} continue
        set gap [expr {abs($xc - $x) + abs($yc - $y)}]
        if {$before eq "" || $gap < $best_gap} {
            set before $candidate
            set best_gap $gap
        }
    }
    set link [[$before findITerm QN] getNet]
    set follower [scan_reader $link]
    if {$follower eq ""} {
        error "scan: no scan link behind [$before getName]"
    }
    set output [[$flop findITerm QN] getNet]
    set old [$follower getNet]
    touch $old
    $follower disconnect
    $follower connect $output
    [$flop findITerm SI] connect $link
    touch $link
    touch $output
    while {$old ne $link && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set buffer [[lindex [$old getITerms] 0] getInst]
        if {![regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} break
        set old [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        incr dropped
        touch $old
    }
    lappend member_places [list $flop $x $y]
    set chain [dict get $member_chain [$before getName]]
    dict set member_chain [$flop getName] $chain
    dict incr lengths $chain
    dict incr inserted $chain
}

# New chain table
set chains [trace_chains]
set file [open $out_dir/scan_chains.txt w]
puts $file "chain\tclock\tflops"
set index 0
foreach flops $chains {
    puts $file "$index\t[lindex $chain_clocks $index]\t[llength $flops]"
    incr index
}
close $file

# Leaf buffers legalized, the rest locked
if {[llength $new_buffers] > 0} {
    set movable [dict create]
    foreach inst $new_buffers {
        dict set movable [$inst getName] 1
    }
    legalize $movable
}
global_connect
check_placement -verbose

# Wires of every net whose pins changed
set ripped 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
    }
}
set file [open $out_dir/${stage}_touched.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

set file [open $out_dir/${stage}_new_cells.txt w]
foreach inst [concat $new_cells $new_buffers] {
    puts $file [$inst getName]
}
close $file

set leaf_most 0
dict for {name leaf} $leaves {
    set leaf_most [expr {max($leaf_most, [lindex $leaf 2])}]
}
set file [open $out_dir/${stage}_summary.txt w]
puts $file "cells added            [llength $new_cells]"
puts $file "  of them flops        [llength $new_flops]"
puts $file "cells removed          $removed"
puts $file "pins reconnected       $reconnected"
puts $file "leaf buffers added     [llength $new_buffers]"
puts $file "most sinks on a leaf   $leaf_most (before $sinks_most)"
puts $file "largest legalizing move [format %.2f $displacement] um"
puts $file "scan buffers dropped   $dropped"
puts $file "longest chain allowed  $chain_cap (longest before $longest)"
puts $file "nets without wires     $ripped"
foreach chain [lsort -integer [dict keys $inserted]] {
    puts $file [format "chain %-2d               +%d flops" $chain [dict get $inserted $chain]]
}
close $file
puts [exec cat $out_dir/${stage}_summary.txt]

save_stage $stage

# Timing on placement estimates, before any route
estimate_parasitics -placement
time_modes $stage
