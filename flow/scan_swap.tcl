# scan swap
# Every register becomes a muxed-D scan flop with SCE on scan_en. This runs before the grid is
# built, because the same swap through the resizer's own scan commands crashes on this kit once
# the grid exists. SCD stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach term {D CLK RESET_B Q} {
        set net [[$inst findITerm $term] getNet]
        if {$net ne "NULL"} { dict set nets $term $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets { [$scan_flop findITerm $term] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}
puts "scan swap: $swapped registers"
