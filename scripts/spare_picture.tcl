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

# cluster centres from the cells' names
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
if {[dict size $clusters] == 0} { error "spare picture: no spare cell in $::env(DEF)" }
set centres {}
dict for {cluster points} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend centres [list $cluster [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
puts "spare picture: [llength $centres] clusters"

# spare cells highlighted over the placement, each cluster with a ruler of the 150 um reach; needs a running GUI
set show_commands {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    select -type Inst -name spare_* -highlight 0
    foreach centre $::centres {
        lassign $centre cluster x y
        gui::add_ruler $x $y [expr {$x + 150}] $y "spare $cluster"
    }
    save_image -width $::env(WIDTH) $::env(PNG)
}
gui::show $show_commands false
