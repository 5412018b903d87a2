set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set views $::env(VIEWS)
set corner $::env(CORNER)
# the level's constraints: constraints/SDC_STEM_func.sdc, _shift.sdc and _view.sdc
set sdc_stem [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "tsq"}]

# one corner alone in this session
# With several corners loaded, the fast view takes the slow clock-to-output. The SRAMs are
# characterized at -55 C for the fast corner, the cells at -40 C.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(CELL_LIBERTY)/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_db $::env(LEVEL_DB)

# extracted wires of the corner, ahead of the constraints, so that the port delays take their
# reference pins from the extracted clock tree
read_spef $::env(SPEF)
set ::clock_tree_built 1

switch $::env(VIEW) {
    model {
        read_sdc constraints/${sdc_stem}_view.sdc
        write_timing_model -library_name tsq_$corner -cell_name tsq $views/tsq_$corner.lib
    }
    func - shift {
        read_sdc constraints/${sdc_stem}_$::env(VIEW).sdc
        write_sdc -digits 4 $views/tsq_$::env(VIEW).sdc
    }
    abstract {
        # Obstructions follow the metal within 160 um of the boundary, which takes in the
        # keep-out corner, so the chip can route over it on Metal4 and above. Further in, each
        # busy layer is closed.
        # The abstract is written from the routed layout alone: the database's metal fill would
        # count as busy metal and close layers over the keep-out. The fill is then closed over
        # by flow/abstract_fill.py, from the GDS, outside the keep-out only.
        foreach fill [[ord::get_db_block] getFills] {
            odb::dbFill_destroy $fill
        }
        set ::abstract_edge 160
        set ::abstract_file $views/tsq.lef
        source $::env(ABSTRACT_HOOK)
    }
    default {
        error "unknown view $::env(VIEW)"
    }
}
