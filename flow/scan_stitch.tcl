source flow/setup.tcl
read_design $flow_dir/3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# registers by clock
set domains {core_clk {} fab_clk {}}
# placement may have sized some scan flops up to drive 2
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} { error "scan: [$inst getName] is clocked from '$clock'" }
    dict lappend domains $clock [list [$inst getName] {*}[location $inst]]
}

# Each chain takes a vertical stripe of registers, down its west half and up its east half, so
# that both ends lie near the scan pins on the north edge.
proc stripe_order {registers} {
    set by_x [lsort -real -index 1 $registers]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    return [lmap register [concat $down $up] { lindex $register 0 }]
}

proc split_stripes {registers count} {
    set by_x [lsort -real -index 1 $registers]
    set total [llength $by_x]
    set stripes {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend stripes [stripe_order [lrange $by_x $first $last]]
    }
    return $stripes
}

# a chain must not end on a synchronizer's first stage, whose output would reach a port
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *.stage1* [lindex $chain $index]]} break
    }
    if {$index < 0} { error "scan: chain of first stages only" }
    set end [lindex $chain $index]
    lreplace [linsert $chain end $end] $index $index
}

set chains {}
foreach stripe [split_stripes [dict get $domains core_clk] 8] { lappend chains [list core_clk [safe_end $stripe]] }
foreach stripe [split_stripes [dict get $domains fab_clk] 1] { lappend chains [list fab_clk [safe_end $stripe]] }

# stitch
set report [open $reports/3_2_scan_chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set input [$block findBTerm "scan_in\[$index\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $previous
    }
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # the port leaves its tie cell for the last register
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port connect $previous
    foreach iterm [$tied getITerms] {
        set cell [$iterm getInst]
        if {[string match sg13g2_tie* [[$cell getMaster] getName]] || [string match sg13g2_buf* [[$cell getMaster] getName]]} {
            odb::dbInst_destroy $cell
        }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }

    puts $report "chain $index clock $clock length [llength $chain] first [lindex $chain 0] last [lindex $chain end]"
    incr index
}
close $report
puts "scan: [llength $chains] chains stitched"

# the new scan nets and the removed ties
estimate_parasitics -placement
repair_design -case_ports

save_stage 3_2_scan
