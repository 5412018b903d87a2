# simulator for the project's own checks
SIM_THREADS := 2

# RTL from an all-X start, with the kit's SRAM models
SIM_FOURSTATE := poppy sim --timescale-override 1ns/1ps -DFUNCTIONAL --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) --seed 1

# netlists with the kit's cell models, which set 1ns/10ps and carry zero-delay specify blocks
SIM_NETLIST := poppy sim --timescale-override 1ns/1ps -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) --seed 1
