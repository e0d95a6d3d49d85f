# Synthesis of oahu_mlse for the power re-spin, under the updated kit
# Arguments: output folder, threads, kit Liberty folder, constraints, RTL files

lassign $argv out_dir threads lib_dir sdc_file
set rtl_files [lrange $argv 4 end]

set_thread_count $threads

# Libraries, slow corner, LVT first
# The updated kit's Liberty holds no banned cell, so neither the fractional
# drives nor SDFHx1 can be picked.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# DFFHQx4 has no scan twin, and flops stay in LVT, the Vt of the clock tree.
# Scan flops are swapped in by the layout.
set_dont_use {DFFHQx4_ASAP7* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDF*_ASAP7*}

# Registers keep their names, polarity and count for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top oahu_mlse -parameter L=4 -blackbox fakeram_256x128 {*}$rtl_files

# Cells that layout needs as written
# Spare groups stay whole although nothing reads them, and the SRAM clock
# gates and buffers stay although a buffer adds no function.
set kept [get_cells -quiet {u_spare* *.u_gate.u_icg *.u_buffer.u_cell}]
if {[llength $kept]} {
    set_dont_touch $kept
}
puts "kept as written: [llength $kept] instances"

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/oahu_mlse.v
