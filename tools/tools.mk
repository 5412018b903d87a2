THREADS := 8

# synthesis
SYNTH := gatesyn --run-record $(FLOW_DIR)/synth/run.json tools/synth.tcl

# floorplan, placement and timing
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)

# equivalence of the placed netlist with the RTL
REFERENCE := gatesyn ref --threads $(THREADS)
EQUIV := eqcheck
