# spare inverters take on bound[2], which is stored complemented from here on
read_db $::env(METAL_IN)
set block [ord::get_db_block]
set out $::env(METAL_OUT)

# the register, whatever synthesis named its cell
# The database keeps the DEF's escapes in names.
set flops {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_fabric.u_regs.bound\[2\]*} $name] && [$inst findITerm Q] ne "NULL"} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    error "metal_eco: [llength $flops] flops match bound\[2\], not one"
}
set flop [lindex $flops 0]
set flop_box [$flop getBBox]
set flop_x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
set flop_y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]

proc tie_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return $net
        }
    }
    return ""
}

# free spares by distance
# A spare is free while its input is still tied and its output drives nothing.
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_inv_2"} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[tie_net [$inst findITerm A]] eq "" || ($output ne "NULL" && [llength [$output getITerms]] > 1)} {
        continue
    }
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $flop_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $flop_y}]
    lappend free [list [expr {abs($dx) + abs($dy)}] $inst]
}
if {[llength $free] < 2} {
    error "metal_eco: [llength $free] free spare inverters, two needed"
}
set free [lsort -integer -index 0 $free]
set spare_d [lindex $free 0 1]
set spare_q [lindex $free 1 1]

# The kit's database refuses a new connection on a dont_touch cell or net, so the flag is lifted
# for the edit and set again after it.
proc unlock {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::relock $object
    }
}
set relock {}
set changed [dict create]
proc changed {net} {
    dict set ::changed [$net getName] $net
}

foreach spare [list $spare_d $spare_q] {
    unlock $spare
    set tie [tie_net [$spare findITerm A]]
    unlock $tie
    changed $tie
    [$spare findITerm A] disconnect
    set output [[$spare findITerm Y] getNet]
    if {$output ne "NULL"} {
        unlock $output
        [$spare findITerm Y] disconnect
        changed $output
    }
}
unlock $flop

# write data through the first spare into D
set data [[$flop findITerm D] getNet]
unlock $data
[$flop findITerm D] disconnect
[$spare_d findITerm A] connect $data
set data_inverted [odb::dbNet_create $block bound_2_data_inverted]
[$spare_d findITerm Y] connect $data_inverted
[$flop findITerm D] connect $data_inverted
changed $data
changed $data_inverted

# Q into the second spare alone, whose output takes Q's former loads
set stored [[$flop findITerm Q] getNet]
unlock $stored
if {[llength [$stored getBTerms]] > 0} {
    error "metal_eco: [$stored getName] drives a port"
}
set value [odb::dbNet_create $block bound_2_value]
foreach iterm [$stored getITerms] {
    if {[$iterm getInst] ne $flop} {
        unlock [$iterm getInst]
        $iterm disconnect
        $iterm connect $value
    }
}
[$spare_q findITerm A] connect $stored
[$spare_q findITerm Y] connect $value
changed $stored
changed $value

foreach object $relock {
    $object setDoNotTouch 1
}

# changed nets lose their wires
set file [open ${out}_nets.txt w]
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set pins [llength [$net getITerms]]
    puts $file "$name $pins"
}
close $file
set file [open ${out}_spares.txt w]
puts $file "flop [$flop getName]"
puts $file "data [$spare_d getName] [[$spare_d getMaster] getName] [$spare_d getLocation]"
puts $file "value [$spare_q getName] [[$spare_q getMaster] getName] [$spare_q getLocation]"
close $file
puts "metal_eco: [$flop getName] D through [$spare_d getName], Q through [$spare_q getName], [dict size $changed] nets changed"

write_db $out.odb
write_def $out.def
