# Chatteris-TSQ thread sequencer: the specification's limits for the metal-only revision of the late kit update of level tsq
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling: twice the planned 31,000 standard cells

# corners of the updated kit: its Liberty and extraction rules come from the project's file
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3                  # static drop on each rail

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"   # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                   # the kit's density rules on the delivered, filled GDS

[timing]
max_delay_ns = 8.0               # longest bound on a clock crossing or asynchronous reset input

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.474                # 118 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0                 # 50 MHz AHB-Lite fabric clock
uncertainty_ns = [0.05, 0.6]

# clocks, scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                 # 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# launch links
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# issue to the SIMD
[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# texture returns and compare results
[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan chains
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_issue_rate"      # FIGURE issue_rate of the sustained workload run
min = 0.95

# outline fixed at RTL freeze by the 52% starting utilization: 1,896.48 x 1,266.30 um die
[[goal]]
figure = "die_area_um2"
min = 2401400
max = 2401600
