source flow/setup.tcl
read_db $flow_dir/5_2_route.odb
set_rc_corners $rc_values
set_dont_use $banned_cells
set ::clock_tree_built 1

# repair margins
# The repair extracts with the slow corner's capacitance and the LEF's resistance. It reads up to
# 0.09 ns more setup slack than sign-off on the worst endpoints, and up to 0.03 ns more hold slack.
# The margins add a guard band of 0.05 ns and 0.02 ns to that.
set rules_slow $flow_dir/rc/rules_slow
set setup_margin 0.15
set hold_margin 0.05
# The 133 MHz grade adds the fill's measured loss on its select loop to the setup margin
# (ROUTED_SETUP_MARGIN), since the fill repair round after this stage keeps only 0.05 ns in hand
# and the loop has no slack to spare at 7.5 ns (run record of the grade).
set setup_margin [level_setting ROUTED_SETUP_MARGIN $setup_margin]

# shift mode first, where core_rst_n reaches every reset pin within its bound (8 ns, 7 ns at the grade)
read_sdc $shift_sdc
set repair_rounds 2
source $::env(ROUTED_REPAIR_HOOK)

# functional mode
read_sdc $func_sdc
trade_settings
set repair_rounds 3
source $::env(ROUTED_REPAIR_HOOK)

check_placement -verbose
check_antennas -report_file $reports/5_3_route_eco_antennas.txt
save_stage 5_3_route_eco
