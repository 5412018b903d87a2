source flow/setup.tcl
read_db $flow_dir/5_1_global_route.odb
set_rc_corners $rc_values
set_dont_use $banned_cells
set ::clock_tree_built 1
read_sdc $func_sdc
trade_settings

# fill
# Plain fill cells only, placed ahead of the router: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_route_antennas.txt

save_stage 5_2_route
