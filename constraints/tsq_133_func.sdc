# the 133 MHz grade (level tsq_133), functional mode
set core_period 7.5
set fab_period 20.0
set scan_mode 0
# With scan_en low the chains carry no data. Their ports keep a nominal 2 ns budget, so that every
# end of a chain stays timed without taking the 10 ns shift budget out of the functional cycle.
set scan_budget 2.0
# The core ports keep the share of the period that they have at 118 MHz, rounded up to 10 ps, and
# the bound on the crossings and core_rst_n stays below one core period, so that the second
# synchronizer stage keeps a whole cycle (the grade's limits).
set launch_budget 3.37
set issue_budget 3.01
set return_budget 3.72
set crossing_bound 7.0
source constraints/tsq.sdc
