set kit_eco $::env(KIT_ECO)
set eco_dir $::env(ECO_DIR)
set stage $::env(STAGE)
set reports $eco_dir/reports
file mkdir $reports
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# updated kit
define_corners slow fast
read_liberty -corner slow $kit_eco/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_eco/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram_kit/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_kit/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1

proc read_constraints {mode} {
    read_sdc constraints/tsq_$mode.sdc
    read_spef -corner slow $::eco_dir/${::stage}_slow.spef
    read_spef -corner fast $::eco_dir/${::stage}_fast.spef
}

# functional mode
read_constraints func
set out $reports/${stage}_timing.txt
report_worst_slack -max -digits 3 > $out
report_tns -max -digits 3 >> $out
report_worst_slack -min -digits 3 >> $out
report_tns -min -digits 3 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $out
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $out
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/${stage}_paths_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/${stage}_hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -format end -digits 4 \
    > $reports/${stage}_setup_slow.end
report_checks -path_delay min -scenes fast -group_path_count 2000 -endpoint_path_count 1 -format end -digits 4 \
    > $reports/${stage}_hold_fast.end

# shift mode
read_constraints shift
set out $reports/${stage}_shift.txt
report_worst_slack -max -digits 3 > $out
report_worst_slack -min -digits 3 >> $out
