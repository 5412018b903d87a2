source flow/setup.tcl
read_design $flow_dir/2_floorplan.odb
set_dont_use $banned_cells

# global placement
# The cells take 38% of the core. At a target density of 0.65 the logic spread over the south half
# of the core and its long wires took thousands of buffers for the slew limit; at 0.85 the
# placement's wire length falls by 13% and global route still leaves no edge short of tracks.
global_placement -timing_driven -density 0.85 -random_seed 1

# electrical repair
# -case_ports lets scan_en and test_mode, which sit under case analysis, get their buffer trees
estimate_parasitics -placement
repair_design -case_ports

# shared tie cells
source flow/share_ties.tcl
share_ties 20 8
global_connect

save_stage 3_1_global_place
