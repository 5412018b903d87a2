include = "signoff/tsq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so the RTL ties scan_out low"

# budgets that the locked limits leave to the implementation
[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 9.0]            # the AHB reset is released with fab_clk, as the bus's other inputs

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]            # held low in functional mode; a budget keeps the ports timed

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "frag_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "issue_*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "tex_*"
modes = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "cmp_*"
modes = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[power]
workload = "test=workload"
