# Timing and area after a stage

estimate_parasitics -placement

set file [open $out_dir/summary.txt w]
foreach corner {slow fast} {
    puts $file [format "%-5s setup WNS %9.1f ps  TNS %11.1f ps  hold WNS %8.1f ps  TNS %9.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $file

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out_dir/setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $out_dir/hold_paths.txt
report_design_area > $out_dir/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
