# Scan flops and chains under the updated kit

source [file join [file dirname $flow_dir] scan.tcl]

# The twin keeps the flop's Vt and takes the kit's smallest whole drive
# that is at least the flop's own.
proc scan_twin {master} {
    global scan_twins
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
        error "scan: [$master getName] has no twin"
    }
    [ord::get_db] findMaster [dict get $scan_twins $base]$suffix
}

# Chain lengths of the core clock against their mean, as a table line
proc chain_table {chains} {
    set lengths {}
    foreach chain $chains {
        lassign $chain index port count
        if {$port eq "clk_core"} {
            lappend lengths $count
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set least [tcl::mathfunc::min {*}$lengths]
    set most [tcl::mathfunc::max {*}$lengths]
    set spread [expr {max($most - $mean, $mean - $least) / $mean}]
    return [list $least $most $mean $spread]
}
