# metal fill of a level's database
# Reads DB_IN, takes every fill shape out of it, and, where FILL_BOXES names a file of
# scripts/fill_boxes.py, adds those boxes as the design's fill (the DEF's FILLS). The fill in the
# database is then the fill of the GDS that the boxes came from, box for box. Writes OUT.odb,
# OUT.def and OUT.v.
read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set removed 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr removed
}
puts "fill_db: $removed fill shapes taken out of $::env(DB_IN)"

if {[info exists ::env(FILL_BOXES)] && $::env(FILL_BOXES) ne ""} {
    set source $::env(FILL_BOXES)
    set file [open $source]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {![regexp {^units (\d+)$} [lindex $lines 0] -> units]} {
        error "$source: the first line is not 'units N'"
    }
    if {![regexp {^end (\d+)$} [lindex $lines end] -> expected]} {
        error "$source: the last line is not 'end N', so the file is cut short"
    }
    set scale [expr {double([$block getDefUnits]) / $units}]
    if {$scale != round($scale)} {
        error "$source: $units units a micron do not divide the database's [$block getDefUnits]"
    }
    set scale [expr {round($scale)}]
    set count 0
    array set per_layer {}
    foreach line [lrange $lines 1 end-1] {
        if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer x1 y1 x2 y2]} {
            error "$source: cannot read '$line'"
        }
        if {$x1 >= $x2 || $y1 >= $y2} {
            error "$source: empty box '$line'"
        }
        if {![info exists tech_layer($layer)]} {
            set found [$tech findLayer $layer]
            if {$found eq "NULL" || [$found getType] ne "ROUTING"} {
                error "$source: $layer is not a routing layer of the technology"
            }
            set tech_layer($layer) $found
            set per_layer($layer) 0
        }
        set x1 [expr {$x1 * $scale}]
        set y1 [expr {$y1 * $scale}]
        set x2 [expr {$x2 * $scale}]
        set y2 [expr {$y2 * $scale}]
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            error "$source: a $layer box lies outside the die: $line"
        }
        odb::dbFill_create $block 0 0 $tech_layer($layer) $x1 $y1 $x2 $y2
        incr count
        incr per_layer($layer)
    }
    if {$count != $expected || $count == 0} {
        error "$source: $count boxes read, the last line says $expected"
    }
    foreach layer [lsort -dictionary [array names per_layer]] {
        puts "fill_db: $per_layer($layer) boxes on $layer"
    }
    puts "fill_db: $count fill shapes added from $source"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
