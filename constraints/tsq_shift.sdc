# scan shift at 25 MHz on both clocks
set core_period 40.0
set fab_period 40.0
set scan_mode 1
set scan_budget 10.0
source constraints/tsq.sdc
