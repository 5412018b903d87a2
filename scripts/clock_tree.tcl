# The core clock tree of a routed level at one corner: buffers, clock gates and levels from the
# port to each sink, the registers' latency and spread, and each SRAM clock pin's lead on the mean
# register arrival. One corner is loaded in the session, so that its delays are its own.
#
# LEVEL_DB is the level's database, SPEF the corner's extraction, CORNER slow or fast, SDC the
# level's functional constraints and CELL_LIBERTY the level's cell Liberty folder; OUT is the report.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $::env(CELL_LIBERTY)/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_db $::env(LEVEL_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# mean of early and late arrival of core_clk's rising edge at a pin
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of core_clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# the cells between the port and a sink: buffers and inverters, and clock gates
set block [ord::get_db_block]
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return ""
}
proc stages_to {iterm} {
    set buffers 0
    set gates 0
    set driver [driver_of $iterm]
    while {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            incr gates
            set input [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            incr buffers
            set input [$inst findITerm A]
        } else {
            error "[$inst getName] ($master) drives the clock network"
        }
        lappend ::tree_cells [$inst getName]
        set driver [driver_of $input]
    }
    return [list $buffers $gates]
}

set tree_cells {}
set registers {}
set srams {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp* $master]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} { error "no database pin [get_full_name $pin]" }
    lassign [stages_to $iterm] buffers gates
    set entry [list [get_full_name $pin] [arrival $pin] $buffers $gates]
    if {[string match RM_IHPSG13_* $master]} { lappend srams $entry } else { lappend registers $entry }
}
if {![llength $registers] || [llength $srams] != 12} {
    error "[llength $registers] register clock pins and [llength $srams] SRAM clock pins found, 12 expected"
}
set tree_cells [lsort -unique $tree_cells]
set buffer_count 0
set buffer_area 0.0
set gate_count 0
foreach name $tree_cells {
    set master [[$block findInst $name] getMaster]
    if {[string match sg13g2_*lgcp* [$master getName]]} { incr gate_count; continue }
    incr buffer_count
    set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

proc column {entries index} { lmap entry $entries { lindex $entry $index } }
set latency [column $registers 1]
set low [tcl::mathfunc::min {*}$latency]
set high [tcl::mathfunc::max {*}$latency]
set mean [expr {[tcl::mathop::+ {*}$latency] / double([llength $latency])}]
set levels [lmap entry $registers { expr {[lindex $entry 2] + [lindex $entry 3]} }]

set out [open $::env(OUT) w]
puts $out "clock tree of core_clk, corner $corner, [file tail $::env(LEVEL_DB)] with [file tail $::env(SPEF)]"
puts $out [format "tree cells: %d buffers and inverters (%.0f um2), %d clock gates" $buffer_count $buffer_area $gate_count]
puts $out [format "register sinks: %d, levels from the port %d to %d (buffers and gates)" [llength $registers] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
puts $out [format "register latency: min %.3f max %.3f mean %.3f ns, spread %.3f ns" $low $high $mean [expr {$high - $low}]]
puts $out "SRAM clock pins: arrival, lead on the mean register arrival, levels"
foreach entry [lsort -index 0 $srams] {
    lassign $entry name at buffers gates
    puts $out [format "  %-44s %.3f  %.3f  %d" $name $at [expr {$mean - $at}] [expr {$buffers + $gates}]]
}
set leads [lmap entry $srams { expr {$mean - [lindex $entry 1]} }]
puts $out [format "SRAM lead: min %.3f max %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
close $out
puts "clock_tree: wrote $::env(OUT)"
