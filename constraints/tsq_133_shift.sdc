# the 133 MHz grade (level tsq_133), scan shift at 25 MHz on both clocks
set core_period 40.0
set fab_period 40.0
set scan_mode 1
set scan_budget 10.0
# the grade's functional budgets of the core ports, and its 7.0 ns bound, which also holds
# core_rst_n to every reset pin, where test_mode hands it over
set launch_budget 3.37
set issue_budget 3.01
set return_budget 3.72
set crossing_bound 7.0
source constraints/tsq.sdc
