# Scan flops and chains, by odb

proc scan_candidate {inst} {
    global scan_exclude
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach pattern $scan_exclude {
        if {[regexp $pattern [$inst getName]]} {
            return 0
        }
    }
    return 1
}

proc scan_twin {master} {
    regsub {^DFFHQN} [$master getName] SDFH name
    [ord::get_db] findMaster $name
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Each flop is replaced by its scan twin under the same name, with the shift
# enable on scan_en and the scan input left open until the chains are
# stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        if {![scan_candidate $inst]} continue
        set name [$inst getName]
        set twin [scan_twin [$inst getMaster]]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped"
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Each clock gets its own chains, numbered in the order of clock_chains. A
# clock's flops are cut into horizontal bands of equal count, one chain a
# band from south to north, and each chain runs west to east through its band
# in columns of alternate direction, from its scan input to its scan output.
proc stitch_scan_chains {clock_chains column} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set domains [dict create]
    foreach flop [scan_flops] {
        set port [clock_port [$flop findITerm CLK]]
        if {![dict exists $clock_chains $port]} {
            error "scan: [$flop getName] is clocked from '$port', which has no chains"
        }
        dict lappend domains $port $flop
    }

    set ordered {}
    dict for {port bands} $clock_chains {
        set flops [dict get $domains $port]
        set placed [lmap flop $flops {
            lassign [$flop getLocation] x y
            list $flop $x $y
        }]
        set placed [lsort -integer -index 2 $placed]
        set size [expr {double([llength $placed]) / $bands}]
        for {set band 0} {$band < $bands} {incr band} {
            set first [expr {int(round($band * $size))}]
            set last [expr {int(round(($band + 1) * $size)) - 1}]
            set members [lrange $placed $first $last]
            set keyed [lmap item $members {
                lassign $item flop x y
                set slot [expr {int($x / ($column * $dbu))}]
                set rank [expr {$slot % 2 ? -$y : $y}]
                list $flop $slot $rank
            }]
            set keyed [lsort -integer -index 2 $keyed]
            set keyed [lsort -integer -index 1 $keyed]
            lappend ordered [list $port [lmap item $keyed {lindex $item 0}]]
        }
    }

    set report {}
    set index 0
    foreach chain $ordered {
        lassign $chain port flops
        set net [port_net "scan_in\[$index\]"]
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set net [output_net $flop QN]
        }
        set bterm [$block findBTerm "scan_out\[$index\]"]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            release_constant $old
        }
        $bterm connect $net
        lappend report [list $index $port [llength $flops]]
        incr index
    }
    return $report
}

# A constant net left without readers goes with its tie cell.
proc release_constant {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc scan_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^SDFH} [$master getName]]} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}
