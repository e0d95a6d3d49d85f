# First what-if: the frozen database under the updated wire capacitance
#
# The frozen netlist is timed as it stands, with its scan flops, so this
# stage reads the installed Liberty. It is extracted twice, with the
# installed rules and then with the updated ones, and both modes are timed
# at both corners each time.

source [file join [file dirname [info script]] eco_setup.tcl]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco_0_frozen.spef
read_spef $out_dir/eco_0_frozen.spef
read_modes
time_modes eco_0_frozen

extract_updated eco_0_whatif
time_modes eco_0_whatif
