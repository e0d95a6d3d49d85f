# Updated kit, modes, corners and wire models for every stage of the re-spin

source [file join [file dirname [file normalize [info script]]] config.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file join [file dirname $flow_dir] constraints]
set out_dir $::env(FLOW_OUT)
set kit_dir $::env(FLOW_KIT)
set_thread_count $::env(FLOW_THREADS)
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Timing views of the updated kit, slow corner first
foreach process {SS FF} {
    set libraries($process) {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libraries($process) [lindex [lsort [glob $kit_dir/lib/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib]] 0]
        }
    }
    lappend libraries($process) $kit_dir/lib/fakeram_256x128.lib
}
foreach library [concat [lrange $libraries(SS) 0 end-1] $libraries(FF)] {
    read_liberty $library
}

# Design
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $top
}

# Wires
# Estimates take the updated per-layer values, and extraction the updated
# rules with the sign-off command's via resistances. M8 and M9 have no
# resistance in the platform.
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
dict for {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_dont_use $dont_use
if {[info exists ::env(FLOW_DB)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Modes and scenes
# Both modes are timed at both corners, and every repair sees the four
# scenes. Shift is timed with scan_en free, because a clock gate whose SE
# is held at 1 passes no rising edge in the timer and would leave the flops
# behind it untimed. The constraints are read again whenever the tree or
# the parasitics change, so that the port budgets follow the tree.
set scenes {func_slow func_fast shift_slow shift_fast}

proc read_modes {} {
    foreach mode {func shift} {
        set_mode $mode
        read_sdc $::constraints_dir/$mode.sdc
    }
    unset_case_analysis [get_ports scan_en]
    set_mode func
}
read_modes
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $libraries(SS)
    define_scene ${mode}_fast -mode $mode -liberty $libraries(FF)
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}

# Cells that repair must leave alone: the spare groups and the SRAM clock
# gates and buffers, with the nets between them and the macros
proc protect_fixed_cells {} {
    set count 0
    foreach inst [spare_cells] {
        $inst setDoNotTouch 1
        incr count
    }
    foreach entry [sram_clock_paths] {
        lassign $entry macro buffer gate
        foreach inst [list $buffer $gate] {
            if {$inst ne ""} {
                $inst setDoNotTouch 1
                [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] setDoNotTouch 1
            }
        }
    }
    return $count
}

# Spare cells and their ties, by group
proc spare_groups {} {
    global spare_pattern spare_tie_pattern
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $spare_pattern [$inst getName] -> group] || [regexp $spare_tie_pattern [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

proc spare_cells {} {
    concat {*}[dict values [spare_groups]]
}

# The clock path of each macro: the macro, the buffer on its clock pin and
# the gate before that buffer, each "" where the netlist has none
proc sram_clock_paths {} {
    set paths {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set buffer ""
        set gate ""
        set driver [net_driver [[$inst findITerm clk] getNet]]
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set buffer $driver
            set driver [net_driver [[$buffer findITerm A] getNet]]
        }
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            set gate $driver
        }
        lappend paths [list $inst $buffer $gate]
    }
    return $paths
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Setup and hold of both modes at both corners, one line each, with the
# worst paths and the broken limits beside them
proc report_stage {stage} {
    global out_dir scenes
    set file [open $out_dir/${stage}_summary.txt w]
    foreach scene $scenes {
        puts $file [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %9.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    puts $file [format "limits: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    set area 0.0
    set macro_area 0.0
    set cells 0
    set spares 0
    set spare_area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spare_set [dict create]
    foreach inst [spare_cells] {
        dict set spare_set [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {[dict exists $spare_set [$inst getName]]} {
            set spare_area [expr {$spare_area + $size}]
            incr spares
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set area [expr {$area + $size}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $file [format "cells %d (%.0f um2) and spare cells with their ties %d (%.0f um2), utilization %.1f%% with the macros" \
        $cells $area $spares $spare_area [expr {100.0 * ($area + $spare_area + $macro_area) / $core_area}]]
    close $file
    puts [exec cat $out_dir/${stage}_summary.txt]

    foreach mode {func shift} {
        report_checks -path_delay max -scenes ${mode}_slow -group_path_count 5 -sort_by_slack \
            -fields {slew capacitance fanout} -format full_clock_expanded > $out_dir/${stage}_${mode}_setup_paths.txt
        report_checks -path_delay min -scenes ${mode}_fast -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded > $out_dir/${stage}_${mode}_hold_paths.txt
    }
    report_checks -path_delay max -scenes func_slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
        -format end > $out_dir/${stage}_setup_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_electrical.txt
}
