# Synthesis of one module of the patched RTL alone, for the functional ECO
# Arguments: output folder, top, threads, banned list, constraints, RTL files
# The settings are those of synth.tcl, with the updated kit's banned cells
# barred as well.

lassign $argv out_dir top threads banned_file sdc_file
set rtl_files [lrange $argv 5 end]
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM

set_thread_count $threads

# Libraries, slow corner, LVT first
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set file [lindex [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
        read_liberty $file
    }
    read_liberty $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/fakeram_256x128.lib

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
set file [open $banned_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\w+_ASAP7_75t_(L|R|SL))\s*$} $line -> cell]} {
        lappend dont_use $cell
    }
}
close $file
set_dont_use $dont_use

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -blackbox fakeram_256x128 {*}$rtl_files

read_sdc $sdc_file

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
