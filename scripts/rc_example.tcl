# Net capacitance with the installed and with the updated extraction rules

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Routed length of each signal net below M4 and from M4 up
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_nets {}
set lengths {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
        continue
    }
    lappend signal_nets $net
    set lower 0
    set upper 0
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isSegment]} {
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] <= 3} {
                incr lower [$shape getLength]
            } else {
                incr upper [$shape getLength]
            }
        }
    }
    lappend lengths [list $net [expr {double($lower) / $dbu}] [expr {double($upper) / $dbu}] \
        [expr {double($lower + $upper) / $dbu}]]
}

# The longest net of each kind
set examples {}
set longest [lsort -real -decreasing -index 3 $lengths]
foreach {kind low high} {
    "M2-M3" 0.9 1.01
    "M4-M7" -0.01 0.1
    "mixed" 0.4 0.6
} {
    foreach entry $longest {
        lassign $entry net lower upper total
        if {$total == 0} {
            continue
        }
        set share [expr {$lower / $total}]
        if {$share >= $low && $share <= $high} {
            lappend examples [list $kind $net $lower $upper]
            break
        }
    }
}
if {[llength $examples] != 3} {
    error "found [llength $examples] of the three example nets"
}

# Total capacitance (fF), ground and coupling, of the examples and of every signal net
proc capacitances {examples nets} {
    set values {}
    foreach example $examples {
        set net [lindex $example 1]
        lappend values [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    }
    set total 0.0
    foreach net $nets {
        set total [expr {$total + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    }
    lappend values $total
    return $values
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set before [capacitances $examples $signal_nets]
extract_parasitics -ext_model_file $::env(FLOW_RULES)
set after [capacitances $examples $signal_nets]

puts ""
puts [format "%-7s %-28s %9s %9s %11s %11s %7s" kind net "M1-M3 um" "M4-M7 um" "before fF" "after fF" ratio]
foreach example [concat $examples [list {all {} {} {}}]] old $before new $after {
    lassign $example kind net lower upper
    if {$kind eq "all"} {
        set name "[llength $signal_nets] signal nets"
        set lower [expr {[::tcl::mathop::+ {*}[lmap entry $lengths {lindex $entry 1}]]}]
        set upper [expr {[::tcl::mathop::+ {*}[lmap entry $lengths {lindex $entry 2}]]}]
    } else {
        set name [$net getName]
    }
    puts [format "%-7s %-28s %9.1f %9.1f %11.3f %11.3f %7.4f" $kind $name $lower $upper $old $new [expr {$new / $old}]]
}
