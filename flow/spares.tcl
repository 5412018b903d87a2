# spare cells
# Each cluster is laid in two rows around its point, on top of the placed logic, and detailed
# placement legalizes it with the rest. The gate inputs and the flop's D and RESET_B go to tie
# cells of the cluster, which share_ties then replaces by its shared ties. The gates are set
# dont_touch only after that, because no pin of a dont_touch instance can be connected again.

proc place_spares {points_file} {
    source $points_file
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height 3.78

    set total 0.0
    foreach master $spare_mix {
        set total [expr {$total + [[$db findMaster $master] getWidth] / double($dbu)}]
    }

    set cells 0
    foreach point $spare_points {
        lassign $point cluster x y clock neighbour
        set register [$block findInst $neighbour]
        if {$register eq "NULL"} { set register [$block findInst [string map {\\ {}} $neighbour]] }
        if {$register eq "NULL"} { error "spares: register $neighbour of cluster $cluster not found" }

        # The flop takes the clock branch of its nearest register of the same clock. On the port's
        # own net the tree builder balanced 46 scattered sinks against the gated branches, which
        # took 249 more tree cells and 0.3 ns of routed setup slack.
        set clock_net [[$register findITerm CLK] getNet]
        set scan_enable [[$register findITerm SCE] getNet]

        # ties of the cluster
        set ties {}
        foreach {value master output} {0 sg13g2_tielo L_LO 1 sg13g2_tiehi L_HI} {
            set tie [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_tie_$value]
            $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block spare_${cluster}_tie_${value}_net]
            [$tie findITerm $output] connect $net
            dict set ties $value $net
        }

        # cells in two rows, the lower from the west end of the cluster
        set left [expr {$x - $total / 4}]
        set cursor $left
        set row_y [expr {$y - $row_height}]
        set used {}
        foreach master $spare_mix {
            set short [string range $master 7 end]
            dict incr used $short
            set inst [odb::dbInst_create $block [$db findMaster $master] \
                spare_${cluster}_${short}_[expr {[dict get $used $short] - 1}]]
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            if {$cursor + $width > $left + $total / 2 + 0.01 && $row_y < $y} {
                set cursor $left
                set row_y $y
            }
            $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($row_y * $dbu)}]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + $width}]

            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} {
                    if {[$mterm getName] eq "Q"} {
                        $iterm connect [odb::dbNet_create $block [$inst getName]_q]
                    }
                    continue
                }
                switch [$mterm getName] {
                    CLK { $iterm connect $clock_net }
                    SCE { $iterm connect $scan_enable }
                    SCD {}
                    RESET_B { $iterm connect [dict get $ties 1] }
                    default { $iterm connect [dict get $ties 0] }
                }
            }
            incr cells
        }
    }
    puts "spares: [llength $spare_points] clusters, $cells cells"
}

# spare gates out of every repair, the flops left to the tree builder and the scan stitch
proc protect_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr count
    }
    puts "spares: $count gates set dont_touch"
}
