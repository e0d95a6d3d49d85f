# Fill removed and banned cells swapped in place
#
# Each banned instance becomes its whole-drive twin of the same Vt, with its
# origin and orientation unchanged. SDFHx2 is one site wider than SDFHx1,
# and that site was left free by the padding of the first placement, so the
# swap fits once the fill is gone. The swap keeps the cell's own origin, so
# a mirrored flop would grow to the left, onto its neighbour. Its placed
# corner is set back after the swap, and it grows into the free site.

source [file join [file dirname [info script]] eco_setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Fill
remove_fillers

# Swaps
# The banned list is the updated kit's, written by the same rule as the
# banned-cell counts. A banned cell without a twin here has no in-place fix,
# and stops the ECO.
set banned {}
foreach line [split [exec cat $kit_dir/banned.txt] "\n"] {
    if {[regexp {^\s*(\w+_ASAP7_75t_(L|R|SL))\s*$} $line -> name]} {
        dict set banned $name 1
    }
}
if {[dict size $banned] == 0} {
    error "no banned cells read from $kit_dir/banned.txt"
}
set twins {SDFHx1 SDFHx2 SDFLx1 SDFLx2}
set swapped {}
set untwinned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $banned $master]} continue
    regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $master -> base vt
    if {[dict exists $twins $base]} {
        lassign [$inst getLocation] x y
        $inst swapMaster [$db findMaster [dict get $twins $base]_ASAP7_75t_$vt]
        $inst setLocation $x $y
        lappend swapped $inst
    } else {
        lappend untwinned "[$inst getName] $master"
    }
}
if {[llength $untwinned] > 0} {
    error "banned cells without an in-place twin: [join [lrange $untwinned 0 9] {, }]"
}
puts "swapped in place: [llength $swapped]"

# Nets to route again
# SDFHx2 draws CLK, D, SI and QN differently from SDFHx1, so every net on
# those pins loses its wires. SE is drawn alike and keeps them. Nets with a
# shape inside a swapped flop's new outline, listed from the frozen DEF,
# lose theirs too, since they would short to the new QN.
set ripped {}
foreach inst $swapped {
    foreach pin {CLK D SI QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set ripped [$net getName] $net
        }
    }
}
set padding_nets [split [string trim [exec cat $out_dir/eco_padding_nets.txt]] "\n"]
foreach name $padding_nets {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the padding list is not in the design"
    }
    dict set ripped $name $net
}
set ripped_count 0
dict for {name net} $ripped {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped_count
    }
}
puts "nets in padding sites: [llength $padding_nets]"
puts "nets without wires: $ripped_count"

set file [open $out_dir/eco_1_swap_summary.txt w]
puts $file "swapped in place  [llength $swapped]"
puts $file "padding nets      [llength $padding_nets]"
puts $file "nets ripped       $ripped_count"
close $file

check_placement -verbose
save_stage eco_1_swap
