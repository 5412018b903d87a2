# the ECO's layout steps, on at most four threads beside the main flow
ECO_THREADS := 4
ECO_HOOKS := tools/eco.mk tools/eco_repair.tcl tools/eco_hold.tcl
ECO_PNR := ECO_REPAIR_HOOK=tools/eco_repair.tcl ECO_HOLD_HOOK=tools/eco_hold.tcl laypnr -exit -no_init -no_splash -threads $(ECO_THREADS)
