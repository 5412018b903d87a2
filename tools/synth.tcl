# words: output folder, constraints, SLOTS, RTL sources
lassign $argv out_dir sdc slots
set rtl_files [lrange $argv 3 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# the level's cell Liberty and technology LEF: the flow platform's, or the updated kit's for the
# 133 MHz grade, whose make call names them in the environment
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_liberty [expr {[info exists env(CELL_LIBERTY)] ? $env(CELL_LIBERTY) : "$platform/lib"}]
set tech_lef [expr {[info exists env(TECH_LEF)] ? $env(TECH_LEF) : "$platform/lef/sg13g2_tech.lef"}]

# slow corner, cells first so that they set the units
read_liberty $cell_liberty/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef -tech $tech_lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# banned cells
# The next kit release bans every delay cell and the drive-1 AND-OR cover. Replacing hundreds of
# them later would exceed the ECO limit of 10% of instances changed, so they are never used.
set banned_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_a22oi_1}
# Every register must have a twin of the same pins plus SCD and SCE, because the scan swap after
# the floorplan replaces each one by sg13g2_sdfrbpq_1.
set scan_twin_bar {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}
set_dont_use [concat $banned_cells $scan_twin_bar]

# registers and names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .
set_tie_cells -per_port

read_rtl -top tsq -parameter SLOTS=$slots {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/tsq.v
