# Die, macros, pins, taps, power grid and scan flops

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization of the fixed outline
# Standard cells count as they will stand after the scan swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_candidate $inst]} {
        set master [scan_twin $master]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $core_outline core_width core_height
puts [format "core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" $core_width $core_height \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set site_width 0.054
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros
# The pairs and bays of release 1.2: bays take the width that the macros
# leave, in proportion to the cell area of their units, at least bay_least.
proc store_macros {store} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^u_${store}\[./\]" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [lindex [split [$inst getName] ./] 0]
    dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight]}]
}
set bay_area {}
foreach units $bay_units {
    set sum 0
    foreach unit $units {
        if {[dict exists $unit_area $unit]} {
            set sum [expr {$sum + [dict get $unit_area $unit]}]
        }
    }
    lappend bay_area [expr {max($sum, 1)}]
}
set macro_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set free_width [expr {$core_width - 2 * [llength $macro_pairs] * $macro_width}]
set spare_width [expr {$free_width - [llength $bay_units] * $bay_least}]
set total_area [tcl::mathop::+ {*}$bay_area]
set bay_width [lmap area $bay_area {expr {$bay_least + $spare_width * $area / $total_area}}]

# The macro row sits on a multiple of the M4 track pitch (48 nm), which puts
# the macros' M4 pins on tracks.
set macro_y [expr {floor(($core_margin + $core_height - $macro_height) / 0.048) * 0.048}]
set x $core_margin
foreach pair $macro_pairs width [lrange $bay_width 0 end-1] {
    set x [expr {round(($x + $width) / $site_width) * $site_width}]
    foreach {store index} $pair orientation {R0 MY} {
        set name [lindex [store_macros $store] $index]
        place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        puts [format "macro %-32s %8.3f %8.3f %s" $name $x $macro_y $orientation]
        set x [expr {$x + $macro_width}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the macro pairs"
    }
}

# Keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Every signal pin takes the layer, shape and place that it has in release
# 1.2, which fixes the pin order along both edges.
set file [open $outline_def]
set text [read $file]
close $file
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y] ||
    $die_x != round($die_width * $dbu) || $die_y != round($die_height * $dbu)} {
    error "the die of $outline_def is not [format {%.3f x %.3f} $die_width $die_height] um"
}
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text
set placed 0
foreach statement [split $pins_text ";"] {
    if {![regexp {^\s*- (\S+) \+ NET \S+.*\+ USE SIGNAL.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
            $statement -> name layer x1 y1 x2 y2 status x y]} {
        continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "release 1.2 has a pin $name that the netlist lacks"
    }
    set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]]
    set size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size \
        {*}[expr {$status eq "PLACED" ? "-placed_status" : ""}]
    incr placed
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin in release 1.2"
    }
}
puts "pins: $placed placed as in release 1.2"

# Scan flops
swap_scan_flops

# Spare ties
# Synthesis leaves one tie cell for the whole design, whose net would run
# to every spare group on the die. Each group gets its own tie cell, which
# later stands among its cells, for each kind of constant that it reads.
set ties 0
foreach inst [$block getInsts] {
    if {![regexp $spare_pattern [$inst getName] -> group]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || ![regexp {^TIE(HI|LO)} [[$driver getMaster] getName] -> level]} continue
        set name "u_spare_tie_${group}_[string tolower $level]"
        set tie [$block findInst $name]
        if {$tie eq "NULL"} {
            set tie [odb::dbInst_create $block [$driver getMaster] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm [expr {$level eq "HI" ? "H" : "L"}]] connect $net
            incr ties
        }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [[$tie findITerm [expr {$level eq "HI" ? "H" : "L"}]] getNet]
        release_constant $old
    }
}
puts "spare ties: $ties"

# Power grid
source [file join [file dirname $flow_dir] grid.tcl]

save_stage 1_floorplan
