# Parasitics of the final LE 1M layout for one corner, in a session of its own
# The updated kit has one set of extraction rules, so the corners' files
# differ only in their names.

source [file join [file dirname [info script]] eco_setup.tcl]

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
