# the ECO's layout steps, on at most four threads beside the main flow
ECO_THREADS := 4
ECO_PNR := laypnr -exit -no_init -no_splash -threads $(ECO_THREADS)
