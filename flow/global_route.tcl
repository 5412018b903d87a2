source flow/setup.tcl
read_db $flow_dir/4_2_cts.odb
set_rc_corners $rc_values
set_dont_use $banned_cells
set ::clock_tree_built 1
read_sdc $func_sdc
trade_settings

# layers
# Signals and clocks stay on Metal2 to Metal5, the limit of the specification. Capacity is cut
# most on Metal2, whose tracks the pin access needs. A cut of 0.65 on Metal2 and 0.5 on Metal3
# left about 600 tracks of overflow at the bank corners and beside the issue pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10

# timing on the global routes, shift mode first
estimate_parasitics -global_routing
repair_design
read_sdc $shift_sdc
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05
report_worst_slack -min -digits 3 > $reports/5_1_global_route_shift.txt
read_sdc $func_sdc
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05

# the repaired cells legalized and their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/5_1_global_route_timing.txt
report_tns -max -digits 3 >> $reports/5_1_global_route_timing.txt
report_worst_slack -min -digits 3 >> $reports/5_1_global_route_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $reports/5_1_global_route_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports/5_1_global_route_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/5_1_global_route_paths_slow.txt
check_antennas -report_file $reports/5_1_antennas.txt

save_stage 5_1_global_route
