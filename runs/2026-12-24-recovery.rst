Area and power recovery
=======================

Release 1.1 closed 118 MHz with +1.139 ns of setup slack at sign-off, yet its
layout held 41,000 cells and 687,257 um2 of standard cells against 30,590 cells
after synthesis, and drew 21.57 mW at the workload. This record accounts for
that growth on the build of ``22b10e7``, gives the runs that recovered part of
it, and times both new final layouts with the fill floating. The RTL is
unchanged (``1c24e1d``), and so are the outline, the SRAM places, the pins and
every margin of the specification's Timing closure section.

Where the area went
-------------------

``make accounting`` (``scripts/cell_accounting.py`` and
``scripts/clock_latency.tcl``) compares each stage's netlist with the one
before it, names the reason of each added cell from its prefix and the stage
log, and traces each added buffer back to the net that synthesis wrote. It was
run on the release 1.1 build with ``FLOW_DIR``, ``ECO_DIR`` and
``SIGNOFF_DIR`` pointed at that build. Its figures agree with sign-off's
``placed_cells``, ``cell_area_um2`` and power groups to the last digit.

.. list-table:: Release 1.1 by stage
   :header-rows: 1

   * - Stage
     - Cells
     - Added
     - Removed
     - Area (um2)
     - Change (um2)
     - Main reason
   * - synthesis
     - 30,590
     -
     -
     - 503,616
     -
     -
   * - floorplan
     - 30,590
     - 0
     - 0
     - 582,041
     - +78,426
     - scan swap of 5,403 registers
   * - global placement
     - 38,577
     - 10,720
     - 2,733
     - 640,672
     - +58,631
     - 9,211 rebuffers, 1,056 ties, synthesis buffers removed
   * - detailed placement
     - 38,261
     - 1,462
     - 1,823
     - 640,111
     - -1,034
     - setup repair, 418 cells of rebuilt logic
   * - clock tree
     - 39,957
     - 1,696
     - 0
     - 675,456
     - +35,345
     - 1,310 tree buffers, 386 port buffers
   * - repair after the tree
     - 40,192
     - 235
     - 0
     - 681,563
     - +6,107
     - 1,934 cells resized, 130 hold buffers
   * - global route
     - 40,907
     - 715
     - 0
     - 686,611
     - +5,048
     - 572 hold buffers
   * - routed and fill repair
     - 40,999
     - 92
     - 0
     - 687,251
     - +640
     - 91 hold buffers
   * - ECO rounds
     - 40,999
     - 0
     - 0
     - 687,264
     - +13
     - 5 cells resized

The first timing-driven pass of global placement reports 74,114 um2
(``GPL-0107``), but against a netlist from which it had already removed the
2,531 buffers of synthesis (23,594 um2), so the stage as a whole added
58,631 um2. By the net that synthesis wrote, its 10,720 new cells went to:

.. list-table:: Cells added at global placement, by net
   :header-rows: 1

   * - Net class
     - Cells
     - Area (um2)
   * - select loop, grant nets
     - 1,766
     - 13,173
   * - select loop, ready nets
     - 1,252
     - 9,342
   * - ``scan_en``
     - 1,060
     - 7,089
   * - other nets of 32 sinks or more
     - 1,036
     - 7,100
   * - the constant that feeds 5,394 reset pins
     - 980
     - 6,572
   * - tie cells, one for each tied SRAM pin
     - 1,056
     - 7,664
   * - SRAM pins
     - 565
     - 5,732
   * - pick broadcast, resets and ports
     - 149
     - 1,123
   * - other
     - 2,856
     - 22,343

Two of these were pure waste. Repair gave each of the 1,012 tied-off SRAM
pins a tie cell of its own, and the timing-driven pass fed the reset pins of
the 5,349 registers that have no reset from one tie cell through a tree of 947
buffers and inverters. Every other class is bound by the kit's fanout limit
of 8 and the 0.75 ns data transition limit: removing every repair buffer from
a placed design and running electrical repair alone gave 36,191 cells for
36,459, at the same worst slack (+0.48 ns). ``scan_en`` alone needs at least
796 buffers for its 5,566 loads.

Power at the workload was 21.57 mW: the SRAMs 11.79, the clock network 4.03
(tree buffers 3.69, clock gates 0.34), the registers 3.85 and the rest 1.91,
of which repair and port buffers drew 1.24. The tree held 228 drive-16, 716
drive-8 and 366 drive-4 buffers. A drive-16 root stood behind each of the 148
clock gates whose branch had a tree of its own, and the tree aimed at 84 ps at
the registers at the slow corner, where sign-off allows 150 ps at typical.
Register latency was 1.966 to 2.190 ns at slow (0.224 ns spread).

Runs
----

Each run started from the release 1.1 floorplan and ran to global route in
about 3 minutes, and to detailed route in 5; power is sign-off's
(``signoff run --only power``) on the detailed route of the run. Cells and
area exclude fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells at detailed placement
     - Cells, area at global route
     - Setup at global route (ns)
     - Power (mW)
   * - release 1.1
     -
     - 38,261
     - 40,907, 686,611
     - +0.766
     - 21.57 (final)
   * - 1
     - ``set_opt_config -spend_slack 1``
     - 38,237
     - 41,489, 681,427
     - +0.502
     -
   * - 2
     - ``set_opt_config -area_per_period 0.3``
     - 38,275
     - not run
     -
     -
   * - 3
     - no resizing in the timing-driven pass
       (``-keep_resize_below_overflow 0``)
     - 39,708
     - not run
     -
     -
   * - 4
     - placement density 0.85
     - 37,726
     - not run
     -
     -
   * - 5
     - 4 and shared tie cells
     - 36,459
     - 39,270, 672,587
     - +1.029
     - 21.27
   * - 6
     - 5, tree slew aim 0.2 ns and drive-4 roots
     - 36,459
     - 38,687, 662,401
     - +1.095
     - 20.83
   * - 7
     - 6 and the power test
     - 36,411
     - 38,738, 655,180
     - +1.350
     - 20.53
   * - 8
     - 6 with resizing only late in the timing-driven pass
       (``-keep_resize_below_overflow 0.2``)
     - 36,790
     - 40,063, 669,385
     - +0.240
     -
   * - 9
     - 6 with a tree skew bound of 0.05 ns
     - 36,459
     - 39,408, 665,986
     - +1.093
     -

Runs 1 to 3 tried the router's trade of area against speed, which
``GPL-9047`` points to. None touched the electrical buffering of the
timing-driven pass, and run 3 gave more cells because repair then buffered
with drive-2 cells and sized up. ``repair_timing -recover_power 100`` on the
global routes of run 5 resized 2,831 cells for 0.6% of cell area, took setup
from +1.03 to +0.31 ns and left slew violations, so it was not kept.
Synthesis for area alone gave the same netlist (the synthesis estimate
misses the clock by 0.92 ns on a clock-gate enable path that the layout
meets).

Run 7 is the flow of this release; the full build at 8 threads repeated its
figures to the cell.

Changes kept
------------

- **Placement density 0.85** (``flow/global_place.tcl``). The cells take 38% of
  the core. At 0.65 the logic spread over the south half of the core; at 0.85
  placement wire length fell from 2.52 to 2.20 m (run 4) and the
  timing-driven pass added 66,208 um2 in place of 74,238. Global route ends
  with 24 tracks of overflow on 21 edges, none short of tracks, against 20 on
  17 in release 1.1, and detailed route is clean.
- **Shared tie cells** (``flow/share_ties.tcl``). After electrical repair, every
  tie cell and every buffer or inverter behind one is taken out, and the
  6,406 constant loads get one tie cell for each run of up to eight loads of
  the same value in a 20 um strip, in serpentine order. The new nets are set
  dont_touch, because repair would split them again. 1,057 ties and 947
  buffers and inverters became 827 ties.
- **Clock tree** (``flow/cts.tcl``, ``tools/tools.mk``). Roots are drive-4
  buffers and the tree aims at 0.2 ns at the registers at the slow corner.
  The tree fell from 1,310 buffers (32,543 um2) to 1,167 (19,398 um2), and
  sign-off's clock slew at typical is 90 ps against 150.
- **Power test** (``tools/trade.tcl``). Each stage from global placement on
  prices the power of the workload's port activity, which the simulator dumps
  from the bench (``flow/workload_ports.sv``), at 1% of area for 1% of power.

Two further trials did not pay and were not kept. Global placement and
electrical repair with buffers only, the inverters barred, gave 36,515 cells
and 627,699 um2 at detailed placement for 36,411 and 624,417, so the
inverter trees are not the waste. A tree skew bound of 0.05 ns (run 9) built
more buffers and needed more hold buffers.

Before and after
----------------

Release 1.1 is the clean build of ``22b10e7``; release 1.2 is the dev build of
``7a2601e``, whose flow stages the clean build of the release repeats (see the
release record). Sign-off's figures are from its power, slack, clocks and
placement groups; cells by class and the clock tree from ``make accounting``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``placed_cells``, closed design
     - 41,000
     - 38,918
   * - ``cell_area_um2``, closed design
     - 687,257
     - 656,450
   * - registers, clock gates, logic of synthesis (cells)
     - 5,403, 163, 19,469
     - 5,403, 163, 19,508
   * - other buffers and inverters, synthesis's inverters included (cells)
     - 12,788
     - 11,136
   * - tie cells
     - 1,057
     - 827
   * - clock-tree buffers (cells, um2)
     - 1,310, 32,543
     - 1,167, 19,398
   * - tree buffers by drive 4, 8, 16
     - 366, 716, 228
     - 992, 135, 40
   * - hold buffers
     - 809
     - 710
   * - wire length (um)
     - 3,250,237
     - 2,960,172
   * - power at the workload, closed design (mW)
     - 21.57
     - 20.57
   * - clock network, registers, combinational, SRAMs (mW)
     - 4.03, 3.85, 1.91, 11.79
     - 3.20, 3.90, 1.69, 11.77
   * - ``core_clk`` tree depth, registers
     - 9 to 12
     - 10 to 12
   * - ``core_clk`` register latency at slow (ns)
     - 1.966 to 2.190
     - 2.371 to 2.652
   * - ``core_clk`` register skew at slow (ns)
     - 0.224
     - 0.280
   * - clock slew at the registers, typical (ps)
     - 53
     - 90
   * - setup, sign-off, closed design and ECO (ns)
     - +1.139, +0.872
     - +1.475, see the release record
   * - setup with the fill counted, the worse of grounded and floating (ns)
     - +0.983, +0.667 (grounded only)
     - +1.322, +1.053
   * - hold at fast, sign-off (ns)
     - +0.081, +0.082
     - +0.066, see the release record
   * - hold with the fill counted, the worse of grounded and floating (ns)
     - +0.083, +0.087 (grounded only)
     - +0.068, +0.069
   * - ECO changes at the updated kit
     - 5 resized (0.01%)
     - 9 resized (0.02%)
   * - static IR drop, closed design
     - 0.054%
     - 0.083%

The power target of the closed design (21.0 mW) is met. The cell and area
targets (36,000 cells, 620,000 um2) are not: they stay open in the pending
list with the best figures and what limits them. The 5,403 scan registers
alone take 343,789 um2, and the synthesized logic 202,000 um2, before any
repair. The longer clock latency (drive-4 roots, a 0.2 ns slew aim) is
followed by the port budgets, whose skew check at every corner passes.

The layout of release 1.2 (``doc/layout.png``) shows the select logic in a
denser block in the south-west than at 0.65.

Timing with the fill floating
-----------------------------

The final reports of both levels now include a third extraction, the
router's, which counts the database's fill as floating metal
(``flow/extract_floating.tcl``, scaled to sign-off's RC corners like the
others). The floating fill added 4.9% of wire capacitance on the closed
design (522.6 to 548.4 pF), where the grounded bound in sign-off's extractor
added 7.5% (515.9 to 554.4 pF). ``make
check-fill-timing`` now holds each level to the worse of the grounded and the
floating report at every endpoint, and refuses five bad report pairs in its
failing case. On release 1.1 floating fill read less slack than grounded at
1,276 of 2,476 setup endpoints, by up to 0.056 ns, never at the worst one.

The tables below are from ``make fill-endpoints`` on the 1.2 build. Note that
the floating and the grounded report come from two extractors, which differ
by -0.089 to +0.024 ns without any fill on the 1.1 layout, so part of the
difference is the extractor's and not the fill's.

6_final, setup at the slow corner (1238 of 2401 endpoints have less slack with the fill floating)

==========================================================  ============  =============  =============  ========
Endpoint                                                    No fill (ns)  Grounded (ns)  Floating (ns)  Worse
==========================================================  ============  =============  =============  ========
``u_launch_frag.g_entry[1].u_gate.u_cell/GATE`` (core_clk)  +1.757        +1.322         +1.436         grounded
``u_launch_frag.g_entry[0].u_gate.u_cell/GATE`` (core_clk)  +1.780        +1.367         +1.478         grounded
``u_arbiter.p1[66]$_DFF_P_/D`` (core_clk)                   +1.474        +1.413         +1.399         floating
``u_scoreboard.g_slot[38].u_gate.u_cell/GATE`` (core_clk)   +1.599        +1.426         +1.477         grounded
``u_arbiter.p1[69]$_DFF_P_/D`` (core_clk)                   +1.550        +1.453         +1.484         grounded
``u_scoreboard.g_slot[56].u_gate.u_cell/GATE`` (core_clk)   +1.559        +1.454         +1.455         grounded
``u_arbiter.p1[71]$_DFF_P_/D`` (core_clk)                   +1.529        +1.454         +1.484         grounded
``u_store.u_prog_ram_lo.u_macro/A_MEN`` (core_clk)          +1.511        +1.463         +1.483         grounded
``u_arbiter.p1[68]$_DFF_P_/D`` (core_clk)                   +1.553        +1.485         +1.472         floating
``u_context.u_lane_ram0.u_macro/B_DIN[13]`` (core_clk)      +1.830        +1.505         +1.553         grounded
``u_scoreboard.g_slot[44].u_gate.u_cell/GATE`` (core_clk)   +1.619        +1.506         +1.531         grounded
``u_context.u_lane_ram1.u_macro/B_ADDR[6]`` (core_clk)      +1.671        +1.511         +1.533         grounded
``u_context.u_lane_ram0.u_macro/B_ADDR[6]`` (core_clk)      +1.672        +1.512         +1.536         grounded
``u_arbiter.p1[70]$_DFF_P_/D`` (core_clk)                   +1.579        +1.531         +1.519         floating
``u_arbiter.p1[73]$_DFF_P_/D`` (core_clk)                   +1.581        +1.534         +1.530         floating
``u_context.u_lane_ram1.u_macro/B_DIN[11]`` (core_clk)      +1.820        +1.544         +1.580         grounded
``u_context.u_lane_ram1.u_macro/B_ADDR[7]`` (core_clk)      +1.695        +1.559         +1.565         grounded
``u_context.u_lane_ram0.u_macro/B_ADDR[7]`` (core_clk)      +1.696        +1.560         +1.568         grounded
``u_context.u_lane_ram1.u_macro/B_BM[13]`` (core_clk)       +1.933        +1.576         +1.632         grounded
``u_store.u_prog_ram_hi.u_macro/A_MEN`` (core_clk)          +1.627        +1.576         +1.593         grounded
==========================================================  ============  =============  =============  ========

6_final, hold at the fast corner (1033 of 2189 endpoints have less slack with the fill floating)

========================================================  ============  =============  =============  ========
Endpoint                                                  No fill (ns)  Grounded (ns)  Floating (ns)  Worse
========================================================  ============  =============  =============  ========
``u_fabric.u_ahb_slave.address[5]$_DFF_P_/D`` (fab_clk)   +0.065        +0.070         +0.068         floating
``u_fabric.u_ahb_slave.address[2]$_DFF_P_/D`` (fab_clk)   +0.066        +0.073         +0.070         floating
``u_fabric.u_ahb_slave.address[4]$_DFF_P_/D`` (fab_clk)   +0.067        +0.078         +0.073         floating
``u_fabric.u_ahb_slave.address[10]$_DFF_P_/D`` (fab_clk)  +0.072        +0.080         +0.076         floating
``u_fabric.u_ahb_slave.address[3]$_DFF_P_/D`` (fab_clk)   +0.078        +0.079         +0.078         floating
``u_fabric.u_ahb_slave.address[12]$_DFF_P_/D`` (fab_clk)  +0.078        +0.083         +0.082         floating
``u_fabric.u_regs.bound[0]$_DFF_PN0_/D`` (fab_clk)        +0.077        +0.084         +0.085         grounded
``u_fabric.u_ahb_slave.address[6]$_DFF_P_/D`` (fab_clk)   +0.082        +0.089         +0.086         floating
``u_fabric.u_ahb_slave.address[7]$_DFF_P_/D`` (fab_clk)   +0.082        +0.089         +0.086         floating
``u_fabric.u_ahb_slave.address[9]$_DFF_P_/D`` (fab_clk)   +0.083        +0.089         +0.088         floating
``u_fabric.u_regs.vtx_base[6]$_DFF_PN0_/D`` (fab_clk)     +0.083        +0.098         +0.093         floating
``u_fabric.u_ahb_slave.address[8]$_DFF_P_/D`` (fab_clk)   +0.093        +0.093         +0.094         grounded
``u_fabric.u_ahb_slave.address[11]$_DFF_P_/D`` (fab_clk)  +0.090        +0.095         +0.094         floating
``u_fabric.u_regs.vtx_base[4]$_DFF_PN0_/D`` (fab_clk)     +0.086        +0.099         +0.096         floating
``u_fabric.u_regs.vtx_base[7]$_DFF_PN0_/D`` (fab_clk)     +0.089        +0.101         +0.098         floating
``u_fabric.u_regs.frag_base[6]$_DFF_PN0_/D`` (fab_clk)    +0.091        +0.103         +0.099         floating
``u_fabric.u_regs.vtx_base[9]$_DFF_PN0_/D`` (fab_clk)     +0.094        +0.103         +0.101         floating
``u_fabric.u_ahb_slave.write$_DFF_P_/D`` (fab_clk)        +0.093        +0.108         +0.101         floating
``u_fabric.u_regs.bound[2]$_DFF_PN0_/D`` (fab_clk)        +0.089        +0.107         +0.102         floating
``u_fabric.u_regs.vtx_base[1]$_DFF_PN0_/D`` (fab_clk)     +0.093        +0.106         +0.103         floating
========================================================  ============  =============  =============  ========

tsq_eco, setup at the slow corner (1215 of 2388 endpoints have less slack with the fill floating)

==================================================================  ============  =============  =============  ========
Endpoint                                                            No fill (ns)  Grounded (ns)  Floating (ns)  Worse
==================================================================  ============  =============  =============  ========
``u_arbiter.p1[66]$_DFF_P_/D`` (core_clk)                           +1.133        +1.069         +1.053         floating
``u_arbiter.p1[71]$_DFF_P_/D`` (core_clk)                           +1.174        +1.095         +1.127         grounded
``u_scoreboard.g_slot[38].u_gate.u_cell/GATE`` (core_clk)           +1.284        +1.097         +1.149         grounded
``u_arbiter.p1[69]$_DFF_P_/D`` (core_clk)                           +1.287        +1.150         +1.182         grounded
``u_scoreboard.g_slot[44].u_gate.u_cell/GATE`` (core_clk)           +1.273        +1.152         +1.180         grounded
``u_launch_frag.g_entry[1].u_gate.u_cell/GATE`` (core_clk)          +1.628        +1.158         +1.283         grounded
``u_scoreboard.g_slot[56].u_gate.u_cell/GATE`` (core_clk)           +1.298        +1.174         +1.180         grounded
``u_arbiter.p1[68]$_DFF_P_/D`` (core_clk)                           +1.274        +1.207         +1.205         floating
``u_launch_frag.g_entry[0].u_gate.u_cell/GATE`` (core_clk)          +1.667        +1.213         +1.334         grounded
``u_arbiter.p1[73]$_DFF_P_/D`` (core_clk)                           +1.325        +1.250         +1.238         floating
``u_arbiter.p1[70]$_DFF_P_/D`` (core_clk)                           +1.329        +1.265         +1.261         floating
``u_context.u_lane_ram0.u_macro/B_DIN[13]`` (core_clk)              +1.618        +1.268         +1.320         grounded
``u_context.u_lane_ram1.u_macro/B_ADDR[6]`` (core_clk)              +1.445        +1.278         +1.302         grounded
``u_context.u_lane_ram0.u_macro/B_ADDR[6]`` (core_clk)              +1.446        +1.279         +1.305         grounded
``u_context.u_lane_ram1.u_macro/B_DIN[11]`` (core_clk)              +1.581        +1.283         +1.321         grounded
``u_arbiter.p1[72]$_DFF_P_/D`` (core_clk)                           +1.362        +1.287         +1.304         grounded
``u_scoreboard.g_slot[34].is_ready_vertex$_DFF_P_/D`` (core_clk)    +1.511        +1.321         +1.320         floating
``u_context.u_lane_ram2.u_macro/B_DIN[11]`` (core_clk)              +1.625        +1.327         +1.391         grounded
``u_scoreboard.g_slot[34].is_ready_fragment$_DFF_P_/D`` (core_clk)  +1.519        +1.330         +1.329         floating
``u_context.u_lane_ram3.u_macro/B_DIN[4]`` (core_clk)               +1.688        +1.332         +1.413         grounded
==================================================================  ============  =============  =============  ========

tsq_eco, hold at the fast corner (1012 of 2186 endpoints have less slack with the fill floating)

=============================================================  ============  =============  =============  ========
Endpoint                                                       No fill (ns)  Grounded (ns)  Floating (ns)  Worse
=============================================================  ============  =============  =============  ========
``u_fabric.u_ahb_slave.address[5]$_DFF_P_/D`` (fab_clk)        +0.066        +0.071         +0.069         floating
``u_fabric.u_ahb_slave.address[2]$_DFF_P_/D`` (fab_clk)        +0.067        +0.075         +0.072         floating
``u_fabric.u_ahb_slave.address[4]$_DFF_P_/D`` (fab_clk)        +0.068        +0.081         +0.075         floating
``u_fabric.u_ahb_slave.address[10]$_DFF_P_/D`` (fab_clk)       +0.073        +0.082         +0.078         floating
``u_fabric.u_ahb_slave.address[3]$_DFF_P_/D`` (fab_clk)        +0.081        +0.082         +0.080         floating
``u_fabric.u_ahb_slave.address[12]$_DFF_P_/D`` (fab_clk)       +0.079        +0.085         +0.084         floating
``u_fabric.u_ahb_slave.address[6]$_DFF_P_/D`` (fab_clk)        +0.084        +0.092         +0.088         floating
``u_fabric.u_regs.bound[0]$_DFF_PN0_/D`` (fab_clk)             +0.080        +0.088         +0.089         grounded
``u_fabric.u_ahb_slave.address[7]$_DFF_P_/D`` (fab_clk)        +0.085        +0.092         +0.088         floating
``u_fabric.u_ahb_slave.address[9]$_DFF_P_/D`` (fab_clk)        +0.085        +0.091         +0.090         floating
``u_fabric.u_ahb_slave.address[8]$_DFF_P_/D`` (fab_clk)        +0.095        +0.096         +0.097         grounded
``u_fabric.u_regs.vtx_base[6]$_DFF_PN0_/D`` (fab_clk)          +0.085        +0.102         +0.096         floating
``u_fabric.u_ahb_slave.address[11]$_DFF_P_/D`` (fab_clk)       +0.093        +0.098         +0.097         floating
``u_launch_frag.g_entry[0].entry[43]$_DFF_P_/SCD`` (core_clk)  +0.107        +0.099         +0.101         grounded
``u_fabric.u_regs.vtx_base[4]$_DFF_PN0_/D`` (fab_clk)          +0.089        +0.103         +0.100         floating
``u_fabric.u_regs.frag_base[6]$_DFF_PN0_/D`` (fab_clk)         +0.092        +0.106         +0.102         floating
``u_fabric.u_regs.vtx_base[7]$_DFF_PN0_/D`` (fab_clk)          +0.093        +0.105         +0.102         floating
``u_fabric.u_ahb_slave.write$_DFF_P_/D`` (fab_clk)             +0.095        +0.112         +0.104         floating
``u_fabric.u_regs.vtx_base[9]$_DFF_PN0_/D`` (fab_clk)          +0.098        +0.108         +0.105         floating
``issue_op[61]`` (core_clk)                                    +0.106        +0.105         +0.108         grounded
=============================================================  ============  =============  =============  ========

Open and not run
----------------

- The cell and area targets are missed (pending rows ``recovery_cells`` and
  ``recovery_area``).
- Floating fill is priced by the router's extraction alone; no extraction
  models the coupling through floating fill between two signal wires other
  than as capacitance to the fill, and sign-off's extraction still reads no
  fill (pending row ``fill_timing``).
- The shift-mode comparison of the floating and grounded reports is by worst
  slack only, and the endpoint files list at most 2,000 endpoints a group.
- The trials ran at 4 threads and the flow at 8; the one trial repeated at 8
  threads gave the same netlist, but the others were not repeated.
