--- a/rtl/tsq_regs.sv
+++ b/rtl/tsq_regs.sv
@@ -13,7 +13,7 @@
   output logic        ctrl_enable,
   output logic [9:0]  vtx_base,
   output logic [9:0]  frag_base,
-  output logic [7:0]  bound,
+  output logic [7:0]  bound_value,
   output logic        config_write,
 
   // status snapshot
@@ -101,14 +101,22 @@
     .gclk        (bound_clk)
   );
 
+  // BOUND resets to 4 although the kit allows no set flop. Bit 2 is stored inverted, and the register keeps
+  // its name so that the same flop in the layout holds it.
+  localparam logic [7:0] BoundInverted = 8'h04;
+
+  logic [7:0] bound;
+
   always_ff @(posedge bound_clk or negedge fab_rst_n) begin
     if (!fab_rst_n) begin
       bound <= '0;
     end else begin
-      bound <= wdata[7:0];
+      bound <= wdata[7:0] ^ BoundInverted;
     end
   end
 
+  assign bound_value = bound ^ BoundInverted;
+
   // status
   logic [6:0] status_count;
   logic       status_idle;
@@ -168,7 +176,7 @@
       IndexCtrl: read_value[0] = ctrl_enable;
       IndexVtxBase: read_value[9:0] = vtx_base;
       IndexFragBase: read_value[9:0] = frag_base;
-      IndexBound: read_value[7:0] = bound;
+      IndexBound: read_value[7:0] = bound_value;
       IndexStatus: begin
         read_value[6:0] = core_in_reset ? 7'd0 : status_count;
         read_value[8] = status_idle && !core_in_reset;
--- a/rtl/fabric.sv
+++ b/rtl/fabric.sv
@@ -99,7 +99,7 @@
     .ctrl_enable    (ctrl_enable),
     .vtx_base       (vtx_base),
     .frag_base      (frag_base),
-    .bound          (bound),
+    .bound_value    (bound),
     .config_write   (config_write),
     .core_in_reset  (core_in_reset),
     .status_copy    (status_copy),
--- a/model/tsq_model.py
+++ b/model/tsq_model.py
@@ -51,6 +51,7 @@
 ERROR = 0x2014
 REGISTER_LIMIT = 0x2040
 CONFIG_REGISTERS = (CTRL, VTX_BASE, FRAG_BASE, BOUND)
+BOUND_RESET = 4
 STATUS_CORE_IN_RESET = 1 << 9
 
 
@@ -803,7 +804,7 @@
         self.ctrl_enable = 0
         self.vtx_base = 0
         self.frag_base = 0
-        self.bound_register = 0
+        self.bound_register = BOUND_RESET
         self.status_resident = 0
         self.status_idle = 0
         self.error_register = 0
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -9,6 +9,7 @@
 sys.path.insert(0, TB_DIR)
 
 from model import isa  # noqa: E402
+from model.tsq_model import BOUND_RESET  # noqa: E402
 from harness import (BOUND, CORE_PERIOD_PS, CTRL, ERROR, FAB_PERIOD_PS, FRAG_BASE, HSIZE_WORD,  # noqa: E402
                      HTRANS_BUSY, HTRANS_IDLE, HTRANS_SEQ, OP_FIRST, OP_OPCODE, OP_QUEUE, STATUS, VTX_BASE,
                      Harness, op_field, random_launch)
@@ -548,11 +549,68 @@
     h.drain()
 
 
+FILL_BASE = 0x040
+PROBE_BASE = 0x060
+
+
+def read_bound_reset(h, transfer):
+    h.wait(transfer)
+    if transfer.error or transfer.read_data != BOUND_RESET:
+        raise RuntimeError(f"BOUND reads {transfer.read_data} after a fabric reset, not {BOUND_RESET}")
+
+
+def enable_at_bound_reset(h, vtx_base, frag_base):
+    """Launches enabled after a fabric reset with BOUND left at its reset value."""
+    read_bound_reset(h, h.read_reg(BOUND, wait=False))
+    h.write_reg(VTX_BASE, vtx_base)
+    h.write_reg(FRAG_BASE, frag_base)
+    h.write_reg(CTRL, 1)
+
+
+def bound_passes(h, rng, vtx_base, frag_base):
+    """Eight fragment quads of ALU operations keep a fragment ready in every cycle; one vertex quad then launches
+    into the idle vertex side, and exactly BOUND fragment picks pass it."""
+    h.drain()
+    h.write_reg(VTX_BASE, PROBE_BASE)
+    h.write_reg(FRAG_BASE, FILL_BASE)
+    h.run(40)
+    h.frag.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(8)]
+    h.run_until(lambda: not h.frag.words, 100, "fragment words taken")
+    h.run(12)
+    h.vtx.words = [random_launch(rng, active=ALL_ACTIVE)]
+    h.run_until(lambda: not h.vtx.words, 50, "vertex word taken")
+    taken = h.vtx.accepted[-1][0]
+    h.run_until(lambda: first_issue_of(h, 0, taken), 100, "vertex first issue")
+    issued, slot = first_issue_of(h, 0, taken)
+
+    # launched in the cycle after it is taken, so the earliest pick is two cycles after it and at the port five later
+    passed = [cycle for cycle, _, op, _ in h.simd.issued if taken + 7 <= cycle < issued and op_field(op, OP_QUEUE, 1)]
+    h.note(f"vertex word taken in cycle {taken}, first issue in cycle {issued} from slot {slot}, "
+           f"{len(passed)} fragment picks passed it")
+    if issued != taken + 7 + BOUND_RESET or len(passed) != BOUND_RESET:
+        raise RuntimeError(f"{len(passed)} fragment picks passed the vertex quad at BOUND {BOUND_RESET}")
+    h.drain()
+    h.write_reg(VTX_BASE, vtx_base)
+    h.write_reg(FRAG_BASE, frag_base)
+    h.run(40)
+
+
 def run_resets(h):
     rng = h.random
     vertex = texture_shader(rng, 1)
     fragment = texture_shader(rng, 2)
-    start(h, [(0x000, vertex), (0x020, fragment)], vtx_base=0x000, frag_base=0x020, bound=3)
+    fill = alu_run(rng, 16) + [isa.end()]
+    probe = alu_run(rng, 2) + [isa.end()]
+
+    # after every fabric reset, power-up included, BOUND reads its reset value and launches are enabled without a
+    # write to it; it is set to 3 between the resets, so that the reset value shows
+    h.power_up()
+    for base, words in ((0x000, vertex), (0x020, fragment), (FILL_BASE, fill), (PROBE_BASE, probe)):
+        h.load_program(base, words)
+    enable_at_bound_reset(h, 0x000, 0x020)
+    h.wait_ready()
+    bound_passes(h, rng, 0x000, 0x020)
+    h.write_reg(BOUND, 3)
     h.simd.texture_latency = lambda: 60
 
     # core reset alone in mid-traffic with texture loads outstanding, at the minimum length
@@ -582,30 +640,36 @@
     h.run_until(lambda: len(h.simd.texture) >= 4, 400, "loads outstanding")
     fall, rise = h.fab_reset(cycles=4)
     h.run_to_time(rise)
-    # access in the first fabric cycle after the release
-    first = h.write_reg(CTRL, 1, wait=False)
+    # access in the first fabric cycle after the release, then launches enabled again
+    first = h.read_reg(BOUND, wait=False)
+    enable = h.write_reg(CTRL, 1, wait=False)
     h.read_reg(CTRL, wait=False)
-    h.wait(first)
-    h.note(f"register write in the first fabric cycle after reset: address phase in fabric cycle "
+    h.wait([first, enable])
+    read_bound_reset(h, first)
+    h.note(f"register read in the first fabric cycle after reset: address phase in fabric cycle "
            f"{first.address_cycle}")
-    h.configure(vtx_base=0x000, frag_base=0x020, bound=3)
-    h.drain()
+    h.write_reg(FRAG_BASE, 0x020)
+    bound_passes(h, rng, 0x000, 0x020)
 
     # both resets together at the minimum length, then a longer pair with the core released first
+    h.write_reg(BOUND, 3)
     traffic(h, rng, 10, 4)
     h.run(150)
     h.core_reset(cycles=8)
     h.fab_reset(cycles=4)
     h.run(60)
-    h.configure(vtx_base=0x000, frag_base=0x020, bound=3)
+    enable_at_bound_reset(h, 0x000, 0x020)
     check_after_reset(h, rng, 0x020)
+    bound_passes(h, rng, 0x000, 0x020)
+    h.write_reg(BOUND, 3)
     traffic(h, rng, 10, 4)
     h.run(150)
     h.fab_reset(cycles=9)
     h.core_reset(cycles=13, delay_ps=5001)
     h.run(80)
-    h.configure(vtx_base=0x000, frag_base=0x020, bound=3)
+    enable_at_bound_reset(h, 0x000, 0x020)
     check_after_reset(h, rng, 0x020)
+    bound_passes(h, rng, 0x000, 0x020)
 
     # a status read while the core is in reset
     fall, rise = h.core_reset(cycles=20)
