source flow/setup.tcl
read_db $flow_dir/5_2_route.odb
source $platform/setRC.tcl
set_dont_use $banned_cells
set ::clock_tree_built 1

# shift mode first, where core_rst_n reaches every reset pin within its 8 ns bound
read_sdc constraints/tsq_shift.sdc
set setup_margin 0.5
set hold_margin 0.05
set repair_rounds 2
source $::env(ROUTED_REPAIR_HOOK)

# functional mode
# Sign-off extracts with the corner rules and read paths of the select loop up to 0.57 ns slower
# than this flow's nominal extraction, so setup keeps 0.8 ns in hand.
read_sdc constraints/tsq_func.sdc
set setup_margin 0.8
set hold_margin 0.05
set repair_rounds 3
source $::env(ROUTED_REPAIR_HOOK)

check_placement -verbose
check_antennas -report_file $reports/5_3_route_eco_antennas.txt
save_stage 5_3_route_eco

source $::env(EXTRACT_HOOK)
report_worst_slack -max -digits 3 > $reports/5_3_route_eco_timing.txt
report_tns -max -digits 3 >> $reports/5_3_route_eco_timing.txt
report_worst_slack -min -digits 3 >> $reports/5_3_route_eco_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $reports/5_3_route_eco_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports/5_3_route_eco_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/5_3_route_eco_paths_slow.txt
read_sdc constraints/tsq_shift.sdc
report_worst_slack -min -digits 3 > $reports/5_3_route_eco_shift.txt
