set spef $::env(SPEF)
set out $::env(OUT)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# the session of the level's own routed report
if {$::env(LEVEL) eq "main"} {
    source flow/setup.tcl
} elseif {$::env(LEVEL) eq "eco"} {
    set kit_eco $::env(KIT_ECO)
    set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    define_corners slow fast
    read_liberty -corner slow $kit_eco/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_eco/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $macros {
        read_liberty -corner slow $sram_kit/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_kit/lib/${macro}_fast_1p32V_m55C.lib
    }
} else {
    error "LEVEL must be main or eco, not $::env(LEVEL)"
}
read_db $::env(ODB)
set ::clock_tree_built 1

foreach corner {slow fast} {
    if {![file exists ${spef}_$corner.spef]} {
        error "no ${spef}_$corner.spef"
    }
}

proc net_names {side} {
    set path [find_timing_paths -path_delay $side -scenes [expr {$side eq "max" ? "slow" : "fast"}] \
        -sort_by_slack -group_path_count 1]
    if {[llength $path] == 0} {
        error "no $side path found"
    }
    set names {}
    foreach point [get_property [lindex $path 0] points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} {
            set name [get_full_name $net]
            if {[lsearch -exact $names $name] < 0} {
                lappend names $name
            }
        }
    }
    return $names
}

# both modes in one session, as the routed report reads them
foreach mode {func shift} {
    read_sdc constraints/tsq_$mode.sdc
    read_spef -corner slow ${spef}_slow.spef
    read_spef -corner fast ${spef}_fast.spef

    set summary ${out}_${mode}.txt
    report_worst_slack -max -digits 4 > $summary
    report_worst_slack -min -digits 4 >> $summary

    # Every endpoint is reported, because core_clk alone has over 11,000 and a capped list
    # would drop different endpoints with and without fill.
    report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 \
        > ${out}_${mode}_setup.end
    report_checks -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 \
        > ${out}_${mode}_hold.end

    if {$mode eq "func"} {
        set file [open ${out}_path_nets.txt w]
        foreach side {max min} {
            foreach name [net_names $side] {
                puts $file "[expr {$side eq "max" ? "setup" : "hold"}] $name"
            }
        }
        close $file
    }
}
