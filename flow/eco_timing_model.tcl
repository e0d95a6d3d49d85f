# Liberty view of the ECO layout at one corner, under the updated kit

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(FLOW_THREADS)
set process $::env(FLOW_CORNER)
set lib_dir $::env(FLOW_KIT)/lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# This corner alone: with both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold at the parent.
foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

write_timing_model -library_name oahu_mlse_$process -cell_name $top $::env(FLOW_MODEL)
