# Global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Every scan flop keeps a free site beside it for its swap to a larger twin.
set_placement_padding -masters [scan_masters] -right $scan_padding

global_placement -timing_driven -density $place_density

# Chains by location, then placement again with the chain wires
set chains [stitch_scan_chains $scan_clock_chains $scan_column]
set file [open $out_dir/scan_chains.txt w]
puts $file "chain\tclock\tflops"
foreach chain $chains {
    puts $file [join $chain \t]
}
close $file

global_placement -incremental -density $place_density

global_connect
save_stage 2_global
write_verilog $out_dir/2_global.v
