source flow/setup.tcl
read_design $flow_dir/2_floorplan.odb
set_dont_use $banned_cells

# global placement
global_placement -timing_driven -density 0.65 -random_seed 1

# electrical repair
# -case_ports lets scan_en and test_mode, which sit under case analysis, get their buffer trees
estimate_parasitics -placement
repair_design -case_ports

save_stage 3_1_global_place
