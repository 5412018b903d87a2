set core_period 8.474
set fab_period 20.0
set scan_mode 0
# With scan_en low the chains carry no data. Their ports keep a nominal 2 ns budget, so that every
# end of a chain stays timed without taking the 10 ns shift budget out of the functional cycle.
set scan_budget 2.0
# core ports' budgets and the bound on the crossings and core_rst_n, from the specification's limits
set launch_budget 3.8
set issue_budget 3.4
set return_budget 4.2
set crossing_bound 8.0
source constraints/tsq.sdc
