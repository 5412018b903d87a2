THREADS := 8

# synthesis
SYNTH := gatesyn --run-record $(FLOW_DIR)/synth/run.json tools/synth.tcl

# floorplan, placement and timing
# The layout scripts source these hooks for the router's own steps and for its trade of area and
# power, and take the tree's skew bound from CTS_SKEW_ARGS, because the tree builder otherwise
# spends skew on timing. Its slew aim at the registers is set too: from the libraries alone it
# aimed at 84 ps at the slow corner and built leaves of drive 8 and 16, where sign-off allows
# 150 ps at the typical corner.
PNR_HOOKS := TRADE_HOOK=tools/trade.tcl ROUTED_REPAIR_HOOK=tools/routed_repair.tcl CTS_SKEW_ARGS="-max_skew 0.1 -max_slew 0.2"
PNR := $(PNR_HOOKS) laypnr -exit -no_init -no_splash -threads $(THREADS)

# equivalence of the placed netlist with the RTL
REFERENCE := gatesyn ref --threads $(THREADS)
EQUIV := eqcheck
