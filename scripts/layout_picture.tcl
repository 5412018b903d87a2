set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(DEF)

# pin groups, each marked by a ruler along its stretch of the edge
set block [ord::get_db_block]
set rulers {}
foreach {pattern label} {{vtx_* frag_*} "vertex and fragment links" {issue_*} "issue" {tex_* cmp_* core_*} "texture, compare, core clock and reset"
                         {ahb_* fab_*} "AHB-Lite" {scan_* test_mode} "scan"} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach glob $pattern { if {[string match $glob $name]} { set match 1 } }
        if {!$match} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set scale [$block getDbUnitsPerMicron]
    lappend rulers [list [expr {[tcl::mathfunc::min {*}$xs] / double($scale)}] [expr {[tcl::mathfunc::min {*}$ys] / double($scale)}] \
        [expr {[tcl::mathfunc::max {*}$xs] / double($scale)}] [expr {[tcl::mathfunc::max {*}$ys] / double($scale)}] $label]
}

# whole die with every net and the fill hidden, so that placement, macros and pin groups show; needs a running GUI
set show_commands {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    foreach ruler $::rulers {
        lassign $ruler x1 y1 x2 y2 label
        gui::add_ruler $x1 $y1 $x2 $y2 $label
    }
    save_image -width $::env(WIDTH) $::env(PNG)
}
gui::show $show_commands false
