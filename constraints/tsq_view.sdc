# functional mode for the hand-off timing views, without input drivers
set timing_view 1
source constraints/tsq_func.sdc
