# Clock arrival, skew, slew and SRAM clock arrival by clock and corner

set reset_ports {core_rst_n reg_rst_n}
set corner_scenes {SS func_slow FF func_fast}

# Arrival of a rising edge, midway between early and late
proc rise_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers on port paths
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

# Flops that feed and read each macro
set neighbours [dict create]
foreach macro $macros {
    set inputs [get_pins -quiet "$macro/addr_in* $macro/wd_in* $macro/we_in*"]
    set outputs [get_pins -quiet "$macro/rd_out*"]
    set flops [dict create]
    foreach pin [concat [get_fanin -to $inputs -flat -startpoints_only] [get_fanout -from $outputs -flat -endpoints_only]] {
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        if {[get_full_name $inst] ne $macro} {
            dict set flops [get_full_name $inst] 1
        }
    }
    dict set neighbours $macro [dict keys $flops]
}

set lines {}
set sram_lines {}
lappend lines [format "%-9s %-6s %6s %9s %9s %9s %9s %9s" clock corner sinks "mean ps" "skew ps" "port ps" \
    "window" "slew ps"]
lappend sram_lines [format "%-30s %-6s %10s %12s %12s %12s" macro corner "arrival" "flop mean" "neighbours" "offset ps"]
foreach clock {clk_core clk_reg} {
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_full_name [get_property $pin instance]] ni $macros} {
            lappend pins $pin
        }
    }
    foreach {corner scene} $corner_scenes {
        set times [dict create]
        set at_ports {}
        set slew 0.0
        foreach pin $pins {
            set time [rise_arrival $pin $scene $clock]
            if {$time eq ""} continue
            set inst [get_full_name [get_property $pin instance]]
            dict set times $inst $time
            if {[dict exists $port_flops $inst]} {
                lappend at_ports $time
            }
            if {$corner eq "SS"} {
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
        }
        set values [dict values $times]
        set average [mean $values]
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set port_off 0.0
        foreach time $at_ports {
            set port_off [expr {max($port_off, abs($time - $average))}]
        }
        lappend lines [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9s" $clock $corner [llength $values] \
            $average $skew $port_off $window [expr {$corner eq "SS" ? [format %.1f $slew] : "-"}]]
        if {$clock ne "clk_core"} continue
        foreach macro $macros {
            set pin [get_pins $macro/clk]
            set time [rise_arrival $pin $scene $clock]
            set local {}
            foreach inst [dict get $neighbours $macro] {
                if {[dict exists $times $inst]} {
                    lappend local [dict get $times $inst]
                }
            }
            set local_mean [expr {[llength $local] ? [mean $local] : $average}]
            if {$time eq ""} {
                lappend sram_lines [format "%-30s %-6s %10s" $macro $corner "untimed"]
                continue
            }
            lappend sram_lines [format "%-30s %-6s %10.1f %12.1f %12.1f %+12.1f" $macro $corner $time $average \
                $local_mean [expr {$time - $local_mean}]]
        }
    }
}

# Gated branches: the flops behind each clock gate, through buffers, and
# the worst clock slew among them at SS
set gates 0
set gated 0
set gated_slew 0.0
set widest 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    set flops 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr flops
                set pin [get_pins "[$load getName]/CLK"]
                set gated_slew [expr {max($gated_slew, [get_property $pin slew_max_rise])}]
            }
        }
    }
    if {$flops} {
        incr gates
        incr gated $flops
        set widest [expr {max($widest, $flops)}]
    }
}
lappend lines [format "clock gates with flops behind them: %d, %d flops (at most %d behind one gate), worst slew there %.1f ps at SS" \
    $gates $gated $widest $gated_slew]
lappend lines "port registers: [dict size $port_flops]; slew is the worst at a register clock pin at SS"
lappend lines "neighbours are the flops that feed a macro's inputs or take its read data"

set report [join [concat $lines {""} $sram_lines] \n]
puts $report
set file [open $clock_report_file w]
puts $file $report
close $file
