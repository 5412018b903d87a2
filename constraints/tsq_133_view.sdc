# the 133 MHz grade's functional mode for the hand-off timing views, without input drivers
set timing_view 1
source constraints/tsq_133_func.sdc

# core reset
# The block bounds core_rst_n inside by the grade's 7 ns maximum delay, which a timing model would
# turn into a setup arc against the clock with its latency. The reset is asynchronous, so the views
# carry no arc.
set_false_path -from [get_ports core_rst_n]
