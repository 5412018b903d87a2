set core_period 8.474
set fab_period 20.0
set scan_mode 0
# With scan_en low the chains carry no data. Their ports keep a delay of zero, so that every end
# of a chain stays timed without taking a shift budget out of the functional cycle.
set scan_budget 0.0
source constraints/tsq.sdc
