set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corner $::env(CORNER)

# the session of the corner's timing model: one corner, its extracted wires, the view constraints
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(CELL_LIBERTY)/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_db $::env(LEVEL_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
# the level's view constraints, constraints/SDC_STEM_view.sdc
set sdc_stem [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "tsq"}]
read_sdc constraints/${sdc_stem}_view.sdc

# The integrating level adds its own clock uncertainty to the model's checks and its own derates to
# the model's delay arcs, so the inputs are timed here without uncertainty and the outputs without
# derates.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set out [open $::env(FIGURES) w]
puts $out "# corner $corner"
set clock_ports {}
foreach clock [all_clocks] {
    set source [get_property $clock sources]
    lappend clock_ports [get_full_name $source]
    puts $out [format "clock %s %s %s slew %.5f" [get_name $clock] [get_full_name $source] [get_property $clock period] \
        [get_property $source slew_max_rise]]
}

# inputs against the clock edge at the clock port
# Each input delay is set again to zero without its reference pin, because the model counts from the
# clock port and so has no common clock path with the capturing register to credit. The setup is
# then the period less the slack, and the hold is the negated hold slack.
set timed_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] >= 0} continue
    set paths [find_timing_paths -from $port -path_delay max]
    if {![llength $paths]} continue
    set clock [get_property [lindex $paths 0] startpoint_clock]
    unset_input_delay -clock $clock $port
    set_input_delay 0 -clock $clock $port
    lappend timed_inputs $port
}
foreach port $timed_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set slew [get_property $port slew_max_$edge]
        foreach {delay check} {max setup min hold} {
            foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
                set clock [get_property $path endpoint_clock]
                set slack [get_property $path slack]
                set value [expr {$check eq "setup" ? [get_property $clock period] - $slack : -$slack}]
                puts $out [format "input %s %s %s %s %.5f slew %.5f" $name [get_name $clock] $check $edge $value $slew]
            }
        }
    }
}

# outputs, from the clock edge at the clock port
foreach when {early late} {
    foreach kind {cell_delay net_delay} { set_timing_derate -$when 1.0 -$kind }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
    foreach edge {rise fall} {
        foreach {delay check} {max late min early} {
            foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
                set clock [get_property $path startpoint_clock]
                set value [get_property [lindex [get_property $path points] end] arrival]
                puts $out [format "output %s %s %s %s %.5f load %.5f" $name [get_name $clock] $check $edge $value $load]
            }
        }
    }
}
close $out
