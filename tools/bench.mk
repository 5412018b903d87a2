# four-state simulator for the bench; the kit's cell models set 1ns/10ps, which would round the
# bench's odd-ps clock offsets, so the time scale is overridden
BENCH_FOURSTATE := poppy sim --timescale-override 1ns/1ps -DFUNCTIONAL --top tsq_tb --threads 1 --seed 1

# the bench's workload with the ports of the block dumped, for the layout's power test
WORKLOAD_SIM := $(BENCH_FOURSTATE) --top workload_ports
