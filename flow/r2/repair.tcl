# Timing repair over both modes at both corners

# Hold is padded with BUFx2 alone. The larger buffers are barred for the
# pass and freed again after it.
proc repair_hold {margin} {
    global macro_hold_uncertainty
    set larger [get_lib_cells {*/BUFx3_* */BUFx4* */BUFx5_* */BUFx6f_* */BUFx8_* */BUFx10_* */BUFx12* */BUFx16f_* */BUFx24_*}]
    set_dont_use $larger
    set macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_clocks [get_pins [$inst getName]/clk]
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clocks
    }
    repair_timing -hold -hold_margin $margin
    foreach mode {func shift} {
        set_mode $mode
        unset_clock_uncertainty -hold $macro_clocks
    }
    set_mode func
    unset_dont_use $larger
}

# Setup repair pads hold on its own where a move of its would break it, and
# takes any buffer for that. Those buffers become BUFx2 of the same Vt.
proc narrow_hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
        if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt] || $size eq "2"} continue
        $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
        incr count
    }
    puts "hold buffers made BUFx2: $count"
}

# Limits are repaired with the scan controls free. Both modes hold scan_en
# and scan_mode constant, so their trees carry no slew there, while sign-off
# holds them to the limits.
proc repair_limits {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
    repair_design -slew_margin 20 -cap_margin 10
    read_modes
}

# Limits, setup, limits again for the buffers of setup repair, then hold
proc repair_both {} {
    global setup_margin hold_margin
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin
    repair_limits
    narrow_hold_buffers
    repair_hold $hold_margin
}
