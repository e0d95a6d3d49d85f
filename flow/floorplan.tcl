# Die, macros, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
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
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# A strip of the set aspect, unless that leaves the macros too little band.
set row_height 0.27
set site_width 0.054
set core_height [expr {max(sqrt($core_area / $aspect_ratio), $macro_height + $south_band)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" $core_width $core_height $cell_area $macro_area]

# The frozen outline wins over the derived one.
lassign $core_outline core_width core_height
puts [format "fixed outline: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros
# The macros of a store are taken in the order of their instance names.
proc store_macros {store} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^u_${store}\[./\]" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# Bays take the width that the macros leave, in proportion to the cell area of
# the units that sit in them, and never less than bay_least.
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
if {$spare_width < 0} {
    error "core of $core_width um leaves the bays no room"
}
set total_area [tcl::mathop::+ {*}$bay_area]
set bay_width [lmap area $bay_area {expr {$bay_least + $spare_width * $area / $total_area}}]

# The macro row is taken down onto a multiple of the M4 track pitch (48 nm),
# which puts the macros' M4 pins on tracks. Off the tracks the router finds
# no way into them (DRT-0073).
set macro_y [expr {floor(($core_margin + $core_height - $macro_height) / 0.048) * 0.048}]
set x $core_margin
foreach pair $macro_pairs width [lrange $bay_width 0 end-1] {
    set x [expr {round(($x + $width) / $site_width) * $site_width}]
    foreach {store index} $pair orientation {R0 MY} {
        set name [lindex [store_macros $store] $index]
        place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        set x [expr {$x + $macro_width}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the macro pairs"
    }
}

# Keep-outs
# Rows are cut around the macros, and a blockage over the same halo keeps
# global placement out of it too.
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
set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $west_pins {
        if {[string match $pattern $name]} { lappend west_ports $name; break }
    }
    foreach pattern $east_pins {
        if {[string match $pattern $name]} { lappend east_ports $name; break }
    }
}
set placed [concat $west_ports $east_ports]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "port [$bterm getName] has no edge"
    }
}
# Scan pins are spread over both edges in index order from the south, as the
# chains are stitched in bands from the south.
for {set index 0} {$index < $scan_chains} {incr index} {
    set y [expr {$core_margin + ($index + 0.5) * $core_height / $scan_chains}]
    place_pin -pin_name "scan_in\[$index\]" -layer $pin_layer -location [list 0 $y] \
        -pin_size {0.24 0.024} -force_to_die_boundary
    place_pin -pin_name "scan_out\[$index\]" -layer $pin_layer -location [list $die_width $y] \
        -pin_size {0.24 0.024} -force_to_die_boundary
}
set west_ports [lsearch -all -inline -not -glob $west_ports scan_in*]
set east_ports [lsearch -all -inline -not -glob $east_ports scan_out*]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
place_pins -hor_layers $pin_layer -ver_layers M5 -corner_avoidance 2 -min_distance 0.192

# Scan flops
swap_scan_flops

# Power grid
source $flow_dir/grid.tcl

save_stage 1_floorplan
