# extraction with the platform's rules, handed to the timer at once
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
