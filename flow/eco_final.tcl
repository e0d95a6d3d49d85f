# Fill, final views, extraction and the final report of the ECO

source [file join [file dirname [info script]] eco_setup.tcl]

# Fill, as in the frozen flow
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Views
save_stage eco_final
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/eco_final.v
write_abstract_lef -bloat_occupied_layers $out_dir/eco_final.lef

# Parasitics
# The kit has one set of extraction rules, so the slow and fast files are
# the same extraction under each corner's name.
extract_updated eco_final
foreach corner {SS FF} {
    file copy -force $out_dir/eco_final.spef $out_dir/eco_final_$corner.spef
}

# Constraints of each mode as read on this layout
foreach mode {func shift} {
    set_mode $mode
    write_sdc $out_dir/eco_final_$mode.sdc
}
set_mode func

time_modes eco_final

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner func_slow
}
