# Clock arrival, skew and insertion delay by clock and corner, against the clock plan

# Run alone, it loads a saved stage with its SPEF, or estimates the wires,
# and fails on a port register outside the window. Within a stage it only
# reports.
set standalone [expr {![info exists flow_dir]}]
if {$standalone} {
    set ::clock_tree_built 1
    source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
    if {[info exists ::env(FLOW_SPEF)]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(FLOW_SPEF)
        }
    } else {
        estimate_parasitics -placement
    }
}

# Plan figures in ps. Port registers must lie within the larger of 5% of the
# period and 30 ps of the mean arrival, at every corner, and the SRAM clock
# pins within sram_window of it.
set clock_plan {
    clk_core {slow {insertion 330 skew 40} fast {insertion 200 skew 30}}
    clk_reg  {slow {insertion 200 skew 40} fast {insertion 120 skew 30}}
}
set sram_window 60
set reset_ports {core_rst_n reg_rst_n}

# Arrival of a rising edge, midway between early and late
proc rise_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers on port paths: ends of paths from the inputs and starts of paths
# to the outputs. The resets are bounded by set_max_delay and are no port
# paths, and the case-analysis inputs carry none.
set inputs {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in $reset_ports} continue
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    lappend inputs $port
}
set port_flops [dict create]
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    dict set port_flops [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_flops [get_full_name [get_property $pin instance]] 1
    }
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

set lines {}
set faults {}
lappend lines [format "%-9s %-5s %6s %9s %9s %9s %8s %9s %9s %8s %8s" clock corner sinks "mean ps" "plan ps" \
    "skew ps" "plan ps" "port ps" "window" "sram ps" "slew ps"]
foreach clock {clk_core clk_reg} {
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    set pins {}
    set srams {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_full_name $inst] in $macros} {
            lappend srams $pin
        } elseif {![string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
            lappend pins $pin
        }
    }
    foreach corner {slow fast} {
        set scene [lindex [sta::scenes] [lsearch {slow fast} $corner]]
        set times {}
        set at_ports {}
        set slew 0.0
        foreach pin $pins {
            set time [rise_arrival $pin $corner $clock]
            if {$time eq ""} continue
            lappend times $time
            if {[dict exists $port_flops [get_full_name [get_property $pin instance]]]} {
                lappend at_ports $time
            }
            if {$corner eq "slow"} {
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
        }
        set average [mean $times]
        set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set port_off 0.0
        foreach time $at_ports {
            set port_off [expr {max($port_off, abs($time - $average))}]
        }
        set sram_off 0.0
        foreach pin $srams {
            set time [rise_arrival $pin $corner $clock]
            if {$time ne ""} {
                set sram_off [expr {abs($time - $average) > abs($sram_off) ? $time - $average : $sram_off}]
            }
        }
        set planned [dict get $clock_plan $clock $corner]
        lappend lines [format "%-9s %-5s %6d %9.1f %9.0f %9.1f %8.0f %9.1f %9.1f %8.1f %8s" $clock $corner \
            [llength $times] $average [dict get $planned insertion] $skew [dict get $planned skew] \
            $port_off $window $sram_off [expr {$corner eq "slow" ? [format %.1f $slew] : "-"}]]
        if {$port_off > $window} {
            lappend faults "$clock $corner: a port register lies [format %.1f $port_off] ps from the mean, over $window"
        }
        if {$average > [dict get $planned insertion]} {
            lappend lines "  $clock $corner: insertion over the plan"
        }
        if {abs($sram_off) > $sram_window} {
            lappend lines "  $clock $corner: an SRAM clock pin lies outside the plan's window"
        }
        if {$skew > [dict get $planned skew]} {
            lappend lines "  $clock $corner: skew over the plan"
        }
    }
}
lappend lines "port registers: [dict size $port_flops]; slew is the slow corner's worst at a register clock pin"

set report [join $lines \n]
puts $report
if {![info exists clock_report_file]} {
    set clock_report_file $out_dir/clock_report.txt
}
set file [open $clock_report_file w]
puts $file $report
foreach fault $faults {
    puts $file "FAULT: $fault"
}
close $file
if {[llength $faults] && $standalone} {
    error [join $faults \n]
}
