# Continuous-integration checks on a placed stage

# An object query in the constraints that finds nothing stops the run.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [unchecked_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "constraint: COMMAND $args matches nothing"
        }
        return $found
    }]
}

# A level with its own stage settings names them in FLOW_SETUP. They read
# both modes and free scan_en for repair, so the mode to check is named in
# FLOW_MODE and its constraints are read again as the sign-off reads them.
if {[info exists ::env(FLOW_SETUP)]} {
    source $::env(FLOW_SETUP)
    set_mode $::env(FLOW_MODE)
    read_sdc $::env(FLOW_SDC)
} else {
    source [file join [file dirname [info script]] setup.tcl]
}

set block [ord::get_db_block]
set faults {}

# Endpoints
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
puts $unconstrained
if {[regexp {unconstrained endpoints?} $unconstrained]} {
    lappend faults "unconstrained endpoints"
}

# Macros
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro $name stands [$inst getOrient]"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
# Standard cells stand off their rows until detailed placement, so the grid
# is checked as in a floorplan, with the macros but without the cells.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "grid $net: $message"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "FAULT: $fault"
    }
    error "[llength $faults] faults"
}
puts "checks passed"
