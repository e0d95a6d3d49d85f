# Hand-off parasitics and constraints of the re-spin's final layout

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] r2 setup.tcl]

# The updated kit has one set of extraction rules, so the slow and fast
# files are the final extraction under each corner's name.
foreach corner {SS FF} {
    file copy -force $out_dir/6_final.spef $out_dir/6_final_$corner.spef
}

# Constraints of each mode as read on this layout, with the port budgets
# counted from the tree's mean arrival
read_spef $out_dir/6_final.spef
foreach mode {func shift} {
    set_mode $mode
    write_sdc $out_dir/6_final_$mode.sdc
}
