# tie cells shared by nearby loads
# Repair gives each SRAM pin that is tied off a tie cell of its own, and feeds the reset pins of
# the registers without reset from one tie cell through a tree of over a thousand buffers and
# inverters. Both are replaced by one tie cell for each group of at most eight loads in a
# strip of the given height, which keeps the kit's fanout limit and a short wire. The new tie nets
# are set dont_touch, since repair would otherwise give every load its own tie cell again.

set tie_cells {sg13g2_tielo L_LO 0 sg13g2_tiehi L_HI 1}

proc constant_loads {net value} {
    if {[llength [$net getBTerms]] > 0} { error "share_ties: constant net [$net getName] reaches a port" }
    set loads {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # a spare buffer or inverter is a load like any other spare gate
        if {![string match spare_* [$inst getName]] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
            set next [expr {[string match sg13g2_inv_* $master] ? 1 - $value : $value}]
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lassign [constant_loads [$output getNet] $next] more_loads more_cells
                lappend loads {*}$more_loads
                lappend cells {*}$more_cells
            }
        } else {
            lappend loads [list $iterm $value]
        }
    }
    list $loads $cells
}

proc share_ties {height group_size} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # loads of every tie cell, through buffers and inverters
    set loads {}
    set ties {}
    set tree {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        foreach {tie_master output value} $::tie_cells {
            if {$master ne $tie_master} continue
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL"} continue
            # a tied output port keeps its own tie cell
            if {[llength [$net getBTerms]] > 0} continue
            lassign [constant_loads $net $value] net_loads cells
            lappend loads {*}$net_loads
            lappend ties $inst
            lappend tree {*}$cells
        }
    }

    # old ties and trees taken out
    set nets {}
    foreach inst [concat $ties $tree] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set nets [$net getName] $net
            $iterm disconnect
        }
    }
    foreach load $loads { [lindex $load 0] disconnect }
    foreach inst [concat $ties $tree] { odb::dbInst_destroy $inst }
    foreach net [dict values $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }

    # loads in strips of the given height, in serpentine order, taken eight at a time
    set strips [dict create]
    foreach load $loads {
        lassign $load iterm value
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend strips "$value,[expr {int($y / ($height * $dbu))}]" [list $iterm $x $y]
    }
    set count 0
    dict for {key members} $strips {
        lassign [split $key ,] value strip
        foreach {tie_master output tie_value} $::tie_cells {
            if {$tie_value == $value} break
        }
        set master [[ord::get_db] findMaster $tie_master]
        set members [lsort -integer -index 1 {*}[expr {$strip % 2 ? "-decreasing" : "-increasing"}] $members]
        for {set first 0} {$first < [llength $members]} {incr first $group_size} {
            set group [lrange $members $first [expr {$first + $group_size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                incr sum_x [lindex $member 1]
                incr sum_y [lindex $member 2]
            }
            set name "shared_tie_$count"
            set tie [odb::dbInst_create $block $master $name]
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm $output] connect $net
            foreach member $group { [lindex $member 0] connect $net }
            $net setDoNotTouch 1
            incr count
        }
    }
    puts [format "share_ties: %d loads, %d tie cells and %d buffers and inverters replaced by %d tie cells" \
        [llength $loads] [llength $ties] [llength $tree] $count]
}
