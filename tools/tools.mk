THREADS := 8

# synthesis
SYNTH := gatesyn --run-record $(FLOW_DIR)/synth/run.json tools/synth.tcl

# floorplan, placement and timing
# The layout scripts source these hooks for the router's own steps, and take the tree's skew bound
# from CTS_SKEW_ARGS, because the tree builder otherwise spends skew on timing.
PNR_HOOKS := ROUTED_REPAIR_HOOK=tools/routed_repair.tcl CTS_SKEW_ARGS="-max_skew 0.1"
PNR := $(PNR_HOOKS) laypnr -exit -no_init -no_splash -threads $(THREADS)

# equivalence of the placed netlist with the RTL
REFERENCE := gatesyn ref --threads $(THREADS)
EQUIV := eqcheck
