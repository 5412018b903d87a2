source flow/setup.tcl
source $flow_dir/floorplan_plan.tcl

read_verilog $::env(NETLIST)
link_design tsq

# outline
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# tracks on the cells' own grid of 0.48 um sites and 0.42 um pin rows, not on the LEF pitches
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {values} { lmap value $values { expr {round($value * $::dbu)} } }

# macros
dict for {name place} $macro_places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# keep-out for the process monitor
lassign [to_dbu $keepout] keep_x1 keep_y1 keep_x2 keep_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y1 || [$box xMax] <= $keep_x1} continue
    set site [$row getSite]
    set sites [expr {($keep_x1 - [$box xMin]) / [$site getWidth]}]
    set origin [$row getOrigin]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
    }
}
odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
foreach layer {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}

# pins
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
foreach {patterns region} $pin_sides {
    set_io_pin_constraint -pin_names [port_names $patterns] -region $region
}
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# the constraints name registers, so they are read once the scan flops stand in their places
source flow/scan_swap.tcl
read_sdc $func_sdc
source flow/pdn.tcl

save_stage 2_floorplan
