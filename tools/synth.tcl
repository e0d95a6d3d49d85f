# Synthesis of oahu_mlse
# Arguments: output folder, lane count, threads, RTL files

lassign $argv out_dir lanes threads
set rtl_files [lrange $argv 3 end]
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

# Fractional drives stay out so that the kit update finds nothing to swap but
# the scan flops. DFFHQx4 is barred because it has no scan twin, and flops
# stay in LVT, the Vt of the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Registers keep their names, polarity and count for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top oahu_mlse -parameter L=$lanes -blackbox fakeram_256x128 {*}$rtl_files

read_sdc -read_dir /opt/signoff flow/constraints/func.sdc

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/oahu_mlse.v
