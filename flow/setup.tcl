set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# level
# The 118 MHz closed design takes the defaults. The 133 MHz grade (level tsq_133) runs the same
# flow on the updated kit (build/kit_eco: cell Liberty with the banned cells marked, technology LEF
# and wire values with 10% more capacitance on Metal1 to Metal5) and its own constraints, which the
# environment names.
proc level_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set func_sdc [level_setting FUNC_SDC constraints/tsq_func.sdc]
set shift_sdc [level_setting SHIFT_SDC constraints/tsq_shift.sdc]
set tech_lef [level_setting TECH_LEF $platform/lef/sg13g2_tech.lef]
set cell_liberty [level_setting CELL_LIBERTY $platform/lib]
set rc_values [level_setting RC_VALUES $platform/setRC.tcl]

# technology and cells
# The flow's platform views are read where they exist, as sign-off reads them: its technology LEF
# names the TopVia generate rules differently from the kit's, and a DEF must match its reader.
read_lef $tech_lef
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
read_liberty -corner slow $cell_liberty/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_liberty/sg13g2_stdcell_fast_1p32V_m40C.lib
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
    read_sdc $::func_sdc
    set_rc_corners $::rc_values
    tree_estimate
    trade_settings
}

# the SRAM clock offset before the tree
# After the tree, the SRAM clock pins hang on an early branch of their own (flow/cts.tcl), ahead of
# the registers. Before it, with ideal clocks, SRAM_CLOCK_LEAD (ns) gives those pins that lead, so
# that placement and its repair do not spend themselves on SRAM reads that the tree mends. The
# 133 MHz grade sets it (Makefile); the 118 MHz levels leave it unset. The lead is network latency
# of an ideal clock, which a propagated clock ignores.
proc tree_estimate {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} return
    set lead [level_setting SRAM_CLOCK_LEAD ""]
    if {$lead eq ""} return
    set pins [get_pins -quiet {*/A_CLK */B_CLK}]
    if {[llength $pins] != 12} {
        error "tree estimate: [llength $pins] SRAM clock pins found, the seven SRAMs have 12"
    }
    set_clock_latency [expr {-$lead}] $pins
    puts "tree estimate: SRAM clock pins lead the registers by $lead ns"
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
