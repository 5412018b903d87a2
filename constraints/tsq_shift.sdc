# scan shift at 25 MHz on both clocks
set core_period 40.0
set fab_period 40.0
set scan_mode 1
set scan_budget 10.0
# the functional budgets of the core ports, and the bound that also holds core_rst_n to every
# reset pin, where test_mode hands it over
set launch_budget 3.8
set issue_budget 3.4
set return_budget 4.2
set crossing_bound 8.0
source constraints/tsq.sdc
