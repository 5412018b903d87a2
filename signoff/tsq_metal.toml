include = "signoff/tsq_metal.limits.toml"
design = "design_metal.json"
patience = 3

# the patched RTL resynthesized on the updated kit, and the revision's delivered GDS
[files]
synth = "build/metal/1_synth.v"
def = "build/metal/tsq_metal.def"
gds = "build/metal/tsq_metal.gds"

# updated kit, written by eco/kit_update.py
# The rules keep the kit's file name, under which sign-off spreads nominal rules to its max and min RC.
[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit_eco/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit_eco/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit_eco/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[platform]
lef = ["build/kit_eco/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

# A metal-only revision of the ECO level's final database: the base layers with their fill, the pins
# and the outline stay, and so do the grid's top layers with their vias and fill. Logic and netlist
# change by the spares that take on bound[2].
[frozen]
start = "build/eco/tsq_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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
# clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_cfg_crossing.req", "u_fabric.u_cfg_crossing.ack", "u_fabric.u_status_crossing.sreq", "u_fabric.u_status_crossing.sack"]
reason = "request and acknowledge toggles of the configuration, store and status handshakes, each into its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_cfg_crossing.fab_reset_flag", "u_fabric.u_cfg_crossing.core_reset_registered"]
reason = "each side's registered reset state, which the other side reads through a two-stage synchronizer to ignore requests while it is in reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_core.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.u_cfg_crossing.held_data", "u_fabric.u_cfg_crossing.held_store"]
reason = "configuration and store words held on the fabric side while the request toggle is in flight; the core loads them only on the toggle from u_fabric.u_cfg_crossing.u_sync_req"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.u_cfg_crossing.ack_data"]
to = ["u_fabric.u_ahb_slave.read_half"]
reason = "program-store read data held on the core side until acknowledged; the slave loads it only on the toggle from u_fabric.u_cfg_crossing.u_sync_ack"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.u_status_crossing.snapshot_count", "u_fabric.u_status_crossing.snapshot_idle", "u_fabric.u_status_crossing.snapshot_tag", "u_fabric.u_status_crossing.snapshot_error"]
reason = "status snapshot held on the core side while its request toggle is in flight; the registers load it only on the toggle from u_fabric.u_status_crossing.u_sync_sreq"

# netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells transfers from IDLE and BUSY by HTRANS[1] alone and handles NONSEQ and SEQ alike, so HTRANS[0] is never read"


# hand-off views
[[rebuilt]]
committed = "views/tsq_metal/tsq.lef"
built = "build/handoff/tsq_metal/tsq.lef"

[[rebuilt]]
committed = "views/tsq_metal/tsq_*.sdc"
built = "build/handoff/tsq_metal/tsq_*.sdc"

[[rebuilt]]
committed = "views/tsq_metal/tsq_*.lib"
built = "build/handoff/tsq_metal/tsq_*.lib"
