source flow/setup.tcl
read_design $flow_dir/3_2_scan.odb
set_dont_use $banned_cells

# legalize
detailed_placement

# setup repair on the legal placement, then legalize what it added
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing, ideal clocks
# setup is worst at the slow corner and hold at the fast one, so each report names its corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/3_3_placed_timing.txt
report_wns -max -digits 3 >> $reports/3_3_placed_timing.txt
report_tns -max -digits 3 >> $reports/3_3_placed_timing.txt
report_worst_slack -min -digits 3 >> $reports/3_3_placed_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $reports/3_3_placed_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports/3_3_placed_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/3_3_placed_paths_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/3_3_placed_hold_fast.txt

save_stage 3_3_placed
