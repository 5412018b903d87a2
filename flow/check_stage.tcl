source flow/setup.tcl
set mode $::env(MODE)
read_db $flow_dir/3_2_scan.odb
read_sdc [set ${mode}_sdc]
set_rc_corners $rc_values

set block [ord::get_db_block]
set failures {}

# every end constrained
check_setup -verbose > $reports/check_setup_$mode.txt
set file [open $reports/check_setup_$mode.txt]
set unconstrained [string trim [read $file]]
close $file
if {$unconstrained ne ""} { lappend failures "constraints in $mode mode: $unconstrained" }

# macros inside the core, apart by their halos, unrotated and clear of the keep-out
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend failures "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "$name is turned by 90 degrees ([$inst getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
}
set halo [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        lassign $first name x1 y1 x2 y2
        lassign $second other u1 v1 u2 v2
        if {$x1 < $u2 + $halo && $u1 < $x2 + $halo && $y1 < $v2 + $halo && $v1 < $y2 + $halo} {
            lappend failures "$name and $other are closer than the halo"
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach macro $macros {
        lassign $macro name x1 y1 x2 y2
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
            lappend failures "$name overlaps the keep-out"
        }
    }
}

# every supply pin on its net, and each supply net one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/check_power_grid_$net.txt} message]} {
        lappend failures "grid of $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
    puts "flow checks in $mode mode: [llength $failures] failures"
    exit 1
}
puts "flow checks in $mode mode: pass"
