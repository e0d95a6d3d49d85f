# Fill, final views, extraction and timing of the LE 1M ECO

source [file join [file dirname [info script]] eco_setup.tcl]

set stage $::env(FLOW_STAGE)

set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Views
save_stage $stage
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/$stage.v
write_abstract_lef -bloat_occupied_layers $out_dir/$stage.lef

# Rule check of the whole routed layout with the fill in place
drt::check_drc -output_file $out_dir/${stage}_drc.rpt
set report [exec cat $out_dir/${stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} $report]
if {$violations == 0 && [string trim $report] ne ""} {
    error "cannot read the violations in $out_dir/${stage}_drc.rpt"
}
set file [open $out_dir/${stage}_summary.txt w]
puts $file "DRC violations        $violations"
close $file

extract_updated $stage
foreach mode {func shift} {
    set_mode $mode
    write_sdc $out_dir/${stage}_$mode.sdc
}
set_mode func
time_modes $stage
