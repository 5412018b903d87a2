source flow/setup.tcl
read_design $flow_dir/3_3_placed.odb
set_dont_use $banned_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer at each switching port, which the port budgets and sign-off's electrical check assume
buffer_ports -inputs -outputs
detailed_placement

# SRAM clock pins off the tree
# The tree builder would balance the SRAM clock pins with the registers. They must be clocked
# ahead instead, so they leave core_clk here and get their own short branch after the tree.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        if {[$iterm getNet] eq "NULL"} continue
        dict lappend sram_pins [$inst getName] $iterm
        $iterm disconnect
    }
}

# register trees
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks. With the
# drive-1 and drive-2 buffers allowed the tree took 20 to 24 levels and 2.7 to 3.4 ns at slow.
# Each of the 163 clock gates roots a tree of its own. A drive-16 root there drove a handful of
# leaf buffers and took a third of the clock network's power, so roots are drive-4 buffers.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 400 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_4 {*}$::env(CTS_SKEW_ARGS)

# early SRAM branch
# One buffer beside each SRAM drives its clock pins, and one trunk buffer drives those from the
# clock port, two stages in all against the registers' root, tree levels and clock gates.
set clock_net [[$block findBTerm core_clk] getNet]
set leaf_inputs {}
dict for {name iterms} $sram_pins {
    foreach iterm $iterms { $iterm connect $clock_net }
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pins [lmap iterm $iterms { get_pins "$name/[[$iterm getMTerm] getName]" }]
    set leaf [insert_buffer -buffer_cell sg13g2_buf_8 -net core_clk -load_pins $pins -location [list $x $y] \
        -buffer_name sram_clock_leaf -net_name sram_clock_leaf]
    lappend leaf_inputs [get_pins -of_objects [get_cells [get_full_name $leaf]] -filter "direction == input"]
}
set sum_x 0.0
set sum_y 0.0
foreach pin $leaf_inputs {
    lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
}
set count [llength $leaf_inputs]
insert_buffer -buffer_cell sg13g2_buf_16 -net core_clk -load_pins $leaf_inputs \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name sram_clock_trunk -net_name sram_clock_trunk
detailed_placement

# timing with the built tree
# The constraints are read again so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

proc pin_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at $pin" }
    expr {($early + $late) / 2}
}
set report [open $reports/4_cts_clock.txt w]
foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    puts $report [format "%s: mean register latency of core_clk %.3f ns, of fab_clk %.3f ns" \
        $corner $mean [mean_clock_arrival fab_clk $corner]]
    foreach name [lsort [dict keys $sram_pins]] {
        foreach iterm [dict get $sram_pins $name] {
            set pin "$name/[[$iterm getMTerm] getName]"
            set latency [pin_latency [get_pins $pin] $corner]
            puts $report [format "%s: %s latency %.3f ns, ahead by %.3f ns" $corner $pin $latency [expr {$mean - $latency}]]
        }
    }
}
close $report

report_clock_skew -digits 3 > $reports/4_cts_skew_before_repair.txt
report_worst_slack -max -digits 3 > $reports/4_cts_timing_before_repair.txt
report_worst_slack -min -digits 3 >> $reports/4_cts_timing_before_repair.txt
report_tns -max -digits 3 >> $reports/4_cts_timing_before_repair.txt

save_stage 4_1_cts_tree
