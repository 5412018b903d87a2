set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stage $::env(STAGE)
set spef $::env(SPEF)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# views as the router wrote the DEF against them, the updated kit's technology LEF for the ECO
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
read_def $stage

# metal fill
# The extractor reads no fill shapes (the DEF's FILLS), so each is counted here as special wiring
# of the ground net, which bounds the load of floating fill from above. FILL=ignore leaves the fill
# out, as sign-off's extraction does.
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] > 0 && !([info exists ::env(FILL)] && $::env(FILL) eq "ignore")} {
    set ground [$block findNet VSS]
    if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
        error "no ground net VSS in [$block getName]"
    }
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        odb::dbFill_destroy $fill
    }
    puts "extract: [llength $fills] fill shapes counted as grounded wiring"
} elseif {[llength $fills] > 0} {
    puts "extract: [llength $fills] fill shapes left out"
}

# cut resistances of the technology LEF, given to the extractor on the layers
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# nominal extraction with the kit's rules
# The RC corners scale this file's capacitance unit, as sign-off spreads the same nominal rules.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RULES)
write_spef $spef
