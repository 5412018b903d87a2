# Power estimate of a layout after the clock tree, for comparing trees of one design.
# The workload's port activity is propagated by the timer, with placement wire estimates at the
# slow corner. Its groups are not sign-off's figures (the SRAMs' activity is propagated, not read
# from simulation); only the Clock group is compared between trees.
# usage: FLOW_DIR=DIR ODB=TREE.odb VCD=WORKLOAD.vcd <router> runs/trials/tree_power.tcl
source flow/setup.tcl
read_db $::env(ODB)
set_rc_corners $rc_values
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
read_vcd -scope tsq_tb/dut $::env(VCD)
report_power -corner slow
