# Libraries, corners and wire models for every stage

source [file join [file dirname [info script]] config.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Timing views, slow corner first
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz] 0]
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Design
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $top
}
read_sdc $::env(FLOW_SDC)

# Wires
source $platform/setRC.tcl
# The platform gives the supply layers above M7 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

set_dont_use $dont_use
if {[info exists ::env(FLOW_DB)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Stage results
proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}
