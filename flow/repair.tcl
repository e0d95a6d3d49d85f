# Timing repair after the clock tree

# The platform's list bars *x1p* and *xp* but misses the fractional drives
# with another digit before the p, which the kit update bans too.
set_dont_use {CKINVDCx5p33_* CKINVDCx6p67_* CKINVDCx9p33_* ICGx2p67DC_* ICGx5p33DC_* ICGx6p67DC_*}

# Hold is padded with BUFx2 alone. The larger buffers are barred for the
# pass and freed again after it, and the HB delay cells stay barred with the
# other fractional drives.
proc repair_hold {margin} {
    set larger [get_lib_cells {*/BUFx3_* */BUFx4* */BUFx5_* */BUFx6f_* */BUFx8_* */BUFx10_* */BUFx12* */BUFx16f_* */BUFx24_*}]
    set_dont_use $larger
    repair_timing -hold -hold_margin $margin
    unset_dont_use $larger
}

# Setup repair pads hold on its own where a move of its would break it, and
# takes any buffer for that. Those buffers become BUFx2 of the same Vt, which
# delays no less, before the hold repair proper.
proc narrow_hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt] || $size eq "2"} continue
        $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
        incr count
    }
    puts "hold buffers made BUFx2: $count"
}

# Limits are repaired with the scan controls free. Under the functional
# constraints scan_en and scan_mode are constant, so their trees carry no
# slew and would be left weak, while sign-off holds them to the limits. The
# constraints are read again afterwards.
proc repair_limits {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 20 -cap_margin 10
    read_sdc $::env(FLOW_SDC)
}

# Setup and hold at both corners
# Setup repair adds buffers of its own, so the limits are repaired again
# after it.
proc repair_both {hold_margin} {
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup
    repair_limits
    narrow_hold_buffers
    repair_hold $hold_margin
}

# Timing, limits and area of a stage, under the parasitics at hand
proc report_stage {stage} {
    global out_dir
    set file [open $out_dir/${stage}_summary.txt w]
    foreach corner {slow fast} {
        puts $file [format "%-5s setup WNS %9.1f ps  TNS %11.1f ps  hold WNS %8.1f ps  TNS %9.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $file

    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format end > $out_dir/${stage}_setup_ends.txt
    report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        -format full_clock_expanded > $out_dir/${stage}_setup_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $out_dir/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_electrical.txt
    report_design_area > $out_dir/${stage}_area.txt
}
