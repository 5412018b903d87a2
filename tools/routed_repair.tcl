# repair on extracted wires: each round routes and extracts again and is undone if it loses
# The extraction takes the slow corner's rules copy and the technology LEF's resistance.
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -rounds $::repair_rounds \
    -extract_args [list -ext_model_file $::rules_slow -lef_res]
