source flow/setup.tcl
# The fill repair took the metal fill out ahead of its route; the final layout is filled again
# around its changes, and that fill goes into the final database (flow/fill.mk).
read_db $flow_dir/5_5_fill_repair.odb
set fills [llength [[ord::get_db_block] getFills]]
if {$fills} {
    error "the fill repair's database still holds $fills fill shapes"
}

# supplies of the fill cells, and a last look at placement and antennas
global_connect
check_placement -verbose
check_antennas -report_file $reports/6_final_antennas.txt

save_stage 6_0_unfilled
