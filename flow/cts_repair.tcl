source flow/setup.tcl
read_db $flow_dir/4_1_cts_tree.odb
set_rc_corners $rc_values
set_dont_use $banned_cells
set block [ord::get_db_block]

# constraints against the built tree
# Read after the tree, the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
trade_settings
estimate_parasitics -placement

# electrical limits, then shift mode
# Functional mode holds scan_en low, so the scan paths from Q to SCD are timed only in shift mode.
# There test_mode also hands core_rst_n to every reset pin, within the port's bound (8 ns, 7 ns at the grade).
# Shift mode goes first, because its repairs had cost functional paths up to 2.25 ns.
repair_design
read_sdc $shift_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05
report_worst_slack -min -digits 3 > $reports/4_2_cts_shift.txt

# functional mode at both corners
# Setup keeps the routed repair's margin, since the estimates are spread to sign-off's RC corners.
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose

# timing after repair, functional mode
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/4_2_cts_timing.txt
report_tns -max -digits 3 >> $reports/4_2_cts_timing.txt
report_worst_slack -min -digits 3 >> $reports/4_2_cts_timing.txt
report_clock_skew -digits 3 >> $reports/4_2_cts_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $reports/4_2_cts_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports/4_2_cts_timing.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $reports/4_2_cts_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/4_2_cts_paths_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/4_2_cts_hold_fast.txt

save_stage 4_2_cts
