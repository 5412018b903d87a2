# setup and hold repair of an ECO round: sizing and buffering, no logic rebuilt, no cell moved,
# and no padding of ends that already meet the hold margin
repair_design
repair_timing -setup -setup_margin $::setup_margin -few_cells -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_remap -skip_vt_swap -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -hold_missed_only
