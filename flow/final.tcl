source flow/setup.tcl
read_db $flow_dir/5_3_route_eco.odb

# supplies of the fill cells, and a last look at placement and antennas
global_connect
check_placement -verbose
check_antennas -report_file $reports/6_final_antennas.txt

save_stage 6_final
