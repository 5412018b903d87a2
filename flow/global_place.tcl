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

# spare cells at points chosen from the registers' places
write_def $flow_dir/3_1_spare_input.def
set spare_args [list --lef $platform/lef/sg13g2_stdcell.lef]
foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
        lappend spare_args --lef $platform/lef/$macro.lef
    } else {
        lappend spare_args --lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
puts [exec python3 flow/spare_points.py --def $flow_dir/3_1_spare_input.def {*}$spare_args \
    --tcl $flow_dir/3_1_spare_points.tcl --report $reports/3_1_spare_points.txt]
file delete $flow_dir/3_1_spare_input.def
source flow/spares.tcl
place_spares $flow_dir/3_1_spare_points.tcl

# shared tie cells
source flow/share_ties.tcl
share_ties 20 8
protect_spares
global_connect

save_stage 3_1_global_place
