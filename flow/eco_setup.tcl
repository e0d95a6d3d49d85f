# Updated kit, corners and wire models for the ECO stages

source [file join [file dirname [info script]] config.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(FLOW_OUT)
set kit_dir $::env(FLOW_KIT)
set_thread_count $::env(FLOW_THREADS)

# Physical views
# The kit update leaves the LEF alone, so the banned cells keep their
# layouts and only their timing views are gone.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Timing views
# Every stage reads the updated Liberty, which has no banned cell. Only the
# first what-if reads the installed one, because it times the frozen
# netlist, scan flops and all, before any swap.
if {[info exists ::env(FLOW_LIBRARIES)] && $::env(FLOW_LIBRARIES) eq "installed"} {
    set lib_dir $platform/lib/NLDM
} else {
    set lib_dir $kit_dir/lib
}
foreach process {SS FF} {
    set libraries($process) {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libraries($process) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        }
    }
}
foreach library [concat $libraries(SS) $libraries(FF)] {
    read_liberty $library
}
read_liberty $lib_dir/fakeram_256x128.lib
lappend libraries(SS) $lib_dir/fakeram_256x128.lib
lappend libraries(FF) $lib_dir/fakeram_256x128.lib

read_db $::env(FLOW_DB)

# Wires
# Estimates take the updated per-layer values, and extraction the updated
# rules with the sign-off command's via resistances.
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Modes and scenes
# Both modes are timed at both corners in one session, and every repair
# sees all four scenes. Shift is timed with scan_en free. The router's timer
# times the same endpoints with scan_en held at 1, but OpenSTA in OpenROAD
# passes no rising edge through a clock gate whose SE is held at 1, which
# leaves the flops behind the gates and their scan links untimed. The
# constraints are read again after each extraction, so that the port
# budgets count from the extracted tree.
set ::clock_tree_built 1
set scenes {func_slow func_fast shift_slow shift_fast}

proc read_modes {} {
    foreach mode {func shift} {
        set_mode $mode
        read_sdc $::flow_dir/constraints/$mode.sdc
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

# Extraction with the updated rules, for every scene
proc extract_updated {name} {
    global out_dir kit_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out_dir/$name.spef
    read_spef $out_dir/$name.spef
    read_modes
}

# Setup and hold of both modes at both corners, one line each, with the
# worst paths and the broken limits beside them
proc time_modes {stage} {
    global out_dir scenes
    set file [open $out_dir/${stage}_timing.txt w]
    foreach scene $scenes {
        puts $file [format "%-14s %-10s setup WNS %9.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %9.1f ps" \
            $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $file
    foreach mode {func shift} {
        report_checks -path_delay max -scenes ${mode}_slow -group_path_count 5 -sort_by_slack \
            -format full_clock_expanded > $out_dir/${stage}_${mode}_setup_paths.txt
        report_checks -path_delay min -scenes ${mode}_fast -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded > $out_dir/${stage}_${mode}_hold_paths.txt
        report_checks -path_delay min -scenes ${mode}_fast -group_path_count 50 -endpoint_path_count 1 \
            -sort_by_slack -format end > $out_dir/${stage}_${mode}_hold_ends.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_electrical.txt
    report_design_area > $out_dir/${stage}_area.txt
    puts [exec cat $out_dir/${stage}_timing.txt]
}
