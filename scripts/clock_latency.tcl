set netlist $::env(NETLIST)
set spef $::env(SPEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design tsq

# The port budgets count from the built tree, as in the routed reports.
set ::clock_tree_built 1
read_sdc constraints/tsq_func.sdc
read_spef $spef
set_propagated_clock [all_clocks]

# register clock latency, midway between early and late arrival
# Clock gates are no sinks of the balanced tree and are left out. The SRAM clock pins have their own
# early branch, so they are reported apart.
proc arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set out [open $::env(LATENCY) w]
foreach clock {core_clk fab_clk} {
    set times [dict create registers {} sram {}]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_*lgcp* $master]} continue
        set sinks [expr {[string match RM_IHPSG13_* $master] ? "sram" : "registers"}]
        dict lappend times $sinks [arrival $clock $pin]
    }
    if {![llength [dict get $times registers]]} { error "no registers on $clock" }
    dict for {sinks values} $times {
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "latency %s %s slow %d %.3f %.3f %.3f %.3f" $clock $sinks [llength $values] $low $high $mean \
            [expr {$high - $low}]]
    }
}
close $out
report_clock_skew -digits 3
