# Fill, final views, extraction and the final report

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/repair.tcl

# Fill
# Every gap of the rows is filled and the taps stay. A gap takes the filler
# of its neighbours' Vt, so all three are offered. The half-site filler has
# no drive and stays outside the fractional ban.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Views
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $out_dir/6_final.lef

# Extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final.spef
}
read_sdc $::env(FLOW_SDC)
write_sdc $out_dir/6_final.sdc

report_stage 6_final
set clock_report_file $out_dir/6_final_clock.txt
source $flow_dir/../scripts/clock_report.tcl

# Supply drop with the straps fed at their M9 pins
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow
}
