source flow/setup.tcl
set stage $::env(STAGE)
# the stage's database, or ODB where a report of another extraction reads it
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_db $flow_dir/$stage.odb
}
set ::clock_tree_built 1

# extracted wires at sign-off's RC corners
proc read_corners {} {
    read_spef -corner slow $::flow_dir/${::stage}_slow.spef
    read_spef -corner fast $::flow_dir/${::stage}_fast.spef
}

# functional mode
read_sdc $func_sdc
read_corners
set timing $reports/${stage}_timing.txt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/${stage}_paths_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/${stage}_hold_fast.txt

# endpoints for the comparison with sign-off
report_checks -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -format end -digits 4 \
    > $reports/${stage}_setup_slow.end
report_checks -path_delay min -scenes fast -group_path_count 2000 -endpoint_path_count 1 -format end -digits 4 \
    > $reports/${stage}_hold_fast.end

# shift mode
read_sdc $shift_sdc
read_corners
set shift $reports/${stage}_shift.txt
report_worst_slack -max -digits 3 > $shift
report_worst_slack -min -digits 3 >> $shift
