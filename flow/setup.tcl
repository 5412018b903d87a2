set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# technology and cells
# The flow's platform views are read where they exist, as sign-off reads them: its technology LEF
# names the TopVia generate rules differently from the kit's, and a DEF must match its reader.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# corners
# The cells are timed with the flow platform's Liberty, which sign-off reads. The kit's newer release
# of the same corners differs in some tables and in pin capacitance ranges.
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# wire estimates by corner
source flow/rc_corners.tcl

# banned cells
# The next kit release bans every delay cell and the drive-1 AND-OR cover. Replacing hundreds of
# them later would exceed the ECO limit of 10% of instances changed, so no repair step may use them.
set banned_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_a22oi_1}
set_dont_use $banned_cells

proc read_design {db} {
    read_db $db
    read_sdc constraints/tsq_func.sdc
    set_rc_corners $::platform/setRC.tcl
    trade_settings
}

# area and power against speed
# The router's own settings for the trade stand in the hook that TRADE_HOOK names. Its power test
# lasts for a session only, so each stage sets them again once the constraints are read.
proc trade_settings {} {
    uplevel #0 source $::env(TRADE_HOOK)
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
}
