# Fill, final views, extraction and the final report

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Fill
# A gap takes the filler of its neighbours' Vt, so all three are offered.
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

# Extraction with the updated rules, read for each corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach scene $scenes {
    read_spef -corner $scene $out_dir/6_final.spef
}
read_modes
write_sdc $out_dir/6_final.sdc

set file [open $out_dir/5_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file

report_stage 6_final
set file [open $out_dir/6_final_summary.txt a]
puts $file "router DRC violations: $violations"
close $file
set clock_report_file $out_dir/6_final_clock.txt
source $flow_dir/clock_report.tcl

# Supply drop with the straps fed at their M9 pins
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner func_slow
}
