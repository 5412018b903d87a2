set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set out $::env(OUT)
set source $::env(FILL_BOXES)

# fill boxes, read before the layout so that a bad file fails at once
set file [open $source]
set lines [split [string trim [read $file]] \n]
close $file
if {![regexp {^units (\d+)$} [lindex $lines 0] -> units]} {
    error "$source: the first line is not 'units N'"
}
if {![regexp {^end (\d+)$} [lindex $lines end] -> expected]} {
    error "$source: the last line is not 'end N', so the file is cut short"
}
array set boxes {}
set count 0
foreach line [lrange $lines 1 end-1] {
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer x1 y1 x2 y2]} {
        error "$source: cannot read '$line'"
    }
    if {$x1 >= $x2 || $y1 >= $y2} {
        error "$source: empty box '$line'"
    }
    lappend boxes($layer) [list $x1 $y1 $x2 $y2]
    incr count
}
if {$count != $expected || $count == 0} {
    error "$source: $count boxes read, the last line says $expected"
}

# the views that flow/extract.tcl reads
if {[info exists ::env(TECH_LEF)]} {
    read_lef $::env(TECH_LEF)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
}
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(STAGE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# boxes in the DEF's units, inside the die and on routing layers
set scale [expr {double([$block getDefUnits]) / $units}]
if {$scale != round($scale)} {
    error "$source: $units units a micron do not divide the DEF's [$block getDefUnits]"
}
set scale [expr {round($scale)}]
foreach layer [array names boxes] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
        error "$source: $layer is not a routing layer of the technology"
    }
    set scaled {}
    foreach box $boxes($layer) {
        lassign $box x1 y1 x2 y2
        set x1 [expr {$x1 * $scale}]
        set y1 [expr {$y1 * $scale}]
        set x2 [expr {$x2 * $scale}]
        set y2 [expr {$y2 * $scale}]
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            error "$source: a $layer box lies outside the die: $box"
        }
        lappend scaled [list $x1 $y1 $x2 $y2]
    }
    set boxes($layer) $scaled
}

# fill as special wiring of the ground net
# The extractor takes the wires of power nets as grounded neighbours, so this is the grounded bound.
set ground [$block findNet VSS]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
    error "no ground net VSS in [$block getName]"
}

proc add_fill {layers} {
    set wire [odb::dbSWire_create $::ground ROUTED]
    foreach layer $layers {
        set tech_layer [$::tech findLayer $layer]
        foreach box $::boxes($layer) {
            lassign $box x1 y1 x2 y2
            odb::dbSBox_create $wire $tech_layer $x1 $y1 $x2 $y2 STRIPE
        }
    }
    return $wire
}

# one DEF with every layer's fill, and one for each layer alone
set layers [lsort -dictionary [array names boxes]]
set wire [add_fill $layers]
write_def $out.def
puts "fill_layout: $count boxes on [llength $layers] layers in $out.def"
odb::dbSWire_destroy $wire
foreach layer $layers {
    set wire [add_fill [list $layer]]
    write_def ${out}_$layer.def
    puts "fill_layout: [llength $boxes($layer)] boxes of $layer in ${out}_$layer.def"
    odb::dbSWire_destroy $wire
}
