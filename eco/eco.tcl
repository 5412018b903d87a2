set eco_dir $::env(ECO_DIR)
set round $::env(ROUND)
set reports $eco_dir/reports
file mkdir $reports
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# A round serves both levels. LEVEL=main repairs the closed design with the flow's views, the fill
# round of the main flow; otherwise the round repairs at the updated kit.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "eco"}]
if {$level eq "main"} {
    # the flow's LEF, Liberty, estimates and banned cells (flow/setup.tcl)
    source flow/setup.tcl
    set rc_file $rc_values
} else {
    # updated kit
    # The SRAMs come from the kit itself. The flow platform's copy of the 512x64 view gives the read
    # data's max_capacitance in farads in a file whose unit is pF, which repair would take as a limit.
    set kit_eco $::env(KIT_ECO)
    define_corners slow fast
    read_liberty -corner slow $kit_eco/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_eco/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $macros {
        read_liberty -corner slow $sram_kit/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_kit/lib/${macro}_fast_1p32V_m55C.lib
    }
    source $kit_eco/banned_cells.tcl
    source flow/rc_corners.tcl
    set rc_file $kit_eco/setRC.tcl
    set func_sdc constraints/tsq_func.sdc
    set shift_sdc constraints/tsq_shift.sdc
}

# database of the round before, with its wires extracted at sign-off's RC corners
# Estimates serve only the nets that repair changes.
# The database may hold metal fill, which the SPEF counts; it comes out before the route.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set_dont_use $banned_cells
set_rc_corners $rc_file
set ::clock_tree_built 1

proc read_constraints {mode} {
    read_sdc [set ::${mode}_sdc]
    read_spef -corner slow $::env(ECO_SPEF)_slow.spef
    read_spef -corner fast $::env(ECO_SPEF)_fast.spef
}
read_constraints func

proc banned_instances {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::banned_cells} {
            lappend found $inst
        }
    }
    return $found
}

# cells and their nets at the start of the round, to find what it touched
set start_cells [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
        }
    }
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets [$inst getOrient]]
}

# routing layers, as in the global route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

remove_fillers
global_route -start_incremental

# banned cells
# A banned instance is swapped to an allowed cell of the same function and pins. One with no such
# cell stops the ECO, because replacing it by several cells is a logic change of its own.
set banned [banned_instances]
sta::make_equiv_cells [get_libs *]
set out [open $reports/${round}_banned.txt w]
puts $out "banned instances in the signed-off database: [llength $banned]"
foreach inst $banned {
    set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    set choice ""
    foreach other [sta::find_equiv_cells $cell] {
        if {[get_name $other] ni $banned_cells} {
            set choice [get_name $other]
            break
        }
    }
    if {$choice eq ""} {
        close $out
        error "[$inst getName] ([[$inst getMaster] getName]) has no allowed equivalent cell"
    }
    puts $out "[$inst getName] [[$inst getMaster] getName] -> $choice"
    replace_cell [$inst getName] $choice
}
close $out

# repair by sizing and buffering only
# The netlist keeps its logic, so every change is an added or a resized cell, and no cell moves.
# Setup keeps 0.05 ns in hand for the nets that repair changes, which are estimated until routed.
set setup_margin 0.05
set hold_margin 0.05
source $::env(ECO_REPAIR_HOOK)
report_worst_slack -max -digits 3 > $reports/${round}_repair.txt
report_worst_slack -min -digits 3 >> $reports/${round}_repair.txt

# shift-mode hold
read_constraints shift
source $::env(ECO_HOLD_HOOK)
report_worst_slack -min -digits 3 > $reports/${round}_repair_shift.txt
read_constraints func

# legalize new and resized cells only
# Repair can shift a neighbour to make room. Such a cell goes back to its signed-off place and is
# locked with the other unchanged cells, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setOrient [lindex [dict get $start_cells $name] 3]
        $inst setLocation {*}[lindex [dict get $start_cells $name] 1]
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of changed, moved, new and removed cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        foreach net_name [lindex $entry 2] {
            dict set touched $net_name 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO $round: [dict size $touched] nets touched, $rerouted of them had wires"

# metal fill out, fill cells in and detailed route
# The router takes metal fill for fixed metal, which leaves new and resized cells without pin access
# and changed nets without tracks, so the round routes without it; the level is filled again after
# the round. Fill cells go in ahead of the router, as in the flow: plain fill cells only, since the
# kit's decap cells break rule M1.b.
set removed 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr removed
}
puts "ECO $round: $removed metal fill shapes taken out ahead of the route"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -end_incremental -congestion_report_file $reports/${round}_congestion.rpt
if {[dict size $touched]} {
    detailed_route -output_drc $reports/${round}_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/${round}_antennas.txt

write_db $eco_dir/$round.odb
write_def $eco_dir/$round.def
write_verilog $eco_dir/$round.v

set out [open $reports/${round}_banned_left.txt w]
puts $out "banned instances after the round: [llength [banned_instances]]"
close $out
