# hold repair of an ECO round in the mode just read, no cell moved
repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -hold_missed_only
