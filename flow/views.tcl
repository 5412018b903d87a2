set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# one corner alone in this session
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_db $flow_dir/6_final.odb

set ::clock_tree_built 1
read_sdc constraints/tsq_view.sdc
source $::env(EXTRACT_HOOK)
write_timing_model -library_name tsq_$corner -cell_name tsq $handoff/tsq_$corner.lib

# corner-free views, once
if {$corner eq "typ"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/tsq.spef
    write_abstract_lef -bloat_occupied_layers $handoff/tsq.lef
    set ::timing_view 0
    read_sdc constraints/tsq_func.sdc
    write_sdc $handoff/tsq_func.sdc
    read_sdc constraints/tsq_shift.sdc
    write_sdc $handoff/tsq_shift.sdc
}
