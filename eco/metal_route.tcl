# route of the changed nets alone
# The router moves sound wires of other nets to make way, whatever their wire type or dont_touch.
# This scratch session therefore makes every other net special, with its shapes as special wires,
# which the router neither routes nor moves. It reads the patched DEF, not the database, because such
# a session is known to crash when it starts from the .odb.
foreach lef $::env(METAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

set changed [dict create]
set file [open $::env(METAL_NETS)]
foreach line [split [string trim [read $file]] \n] {
    set name [lindex [split $line " "] 0]
    if {[$block findNet $name] eq "NULL"} {
        error "metal_route: no net $name in $::env(METAL_DEF)"
    }
    dict set changed $name 1
}
close $file

# Metal fill goes back in the GDS after the route, where the new wires leave room for it.
set removed 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr removed
}

# held nets
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "metal_route: [llength $held] nets held, [dict size $changed] to route, $removed fill shapes left out"

# changed nets, on the layers of the flow's route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_report_file $::env(METAL_OUT)_congestion.rpt
detailed_route -output_drc $::env(METAL_OUT)_route_drc.rpt -verbose 1

# antennas
# A violation is cured by a bridge on a higher layer, since a diode would be a new cell.
set violations [check_antennas -report_file $::env(METAL_OUT)_antennas.txt]
if {$violations > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(METAL_OUT)_route_drc.rpt -verbose 1
    set violations [check_antennas -report_file $::env(METAL_OUT)_antennas.txt]
}
if {$violations > 0} {
    error "metal_route: $violations antenna violations left"
}
if {[file size $::env(METAL_OUT)_route_drc.rpt] > 0} {
    error "metal_route: the route left violations, see $::env(METAL_OUT)_route_drc.rpt"
}
dict for {name _} $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        error "metal_route: $name has no wire"
    }
}

# The held nets leave the scratch DEF without wires: some of their patches have odd widths, which
# special wiring cannot write, and only the changed nets are spliced.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $::env(METAL_OUT).def
