The 133 MHz grade (level tsq_133)
=================================

The grade runs the closed design's flow in ``build/flow_133`` (``make
grade-STAGE``) with ``core_clk`` at 7.5 ns, on the updated kit (cell Liberty
with the four banned cells marked, Metal1 to Metal5 capacitance +10% in the
wire values, the technology LEF and the extraction rules, written by
``eco/kit_update.py``), with its constraints ``constraints/tsq_133_func.sdc``
and ``tsq_133_shift.sdc``. Every figure below is at the slow corner with 5%
OCV and 0.25 ns setup uncertainty unless it says otherwise. The path classes
are those of ``make grade-path-classes`` (``scripts/path_classes.tcl``): the
select loop (P0) from the ready registers and from the age matrix, P2, P3, the
paths into the SRAMs and the ports; the clock tree figures are those of
``make grade-clock-tree`` (``scripts/clock_tree.tcl``), one corner a session.
All runs used eight threads, and the flow repeats itself: run 4 rebuilt run 3
from the floorplan with the same settings and gave the same DEFs and GDS, byte
for byte.

Final layout of the grade (run 3), wires and fill hidden, drawn by ``make
grade-pictures`` (``scripts/layout_picture.tcl``) from ``build/flow_133``; the
SRAMs and the select logic stand where they stand at 118 MHz:

.. image:: 2026-12-25-grade-133.png

Synthesis
---------

The grade is synthesized at its own constraints with the updated kit's cell
Liberty: 30,798 cells (28,693 logic, 5,403 registers), against 30,590 at
8.474 ns; no banned cell.

First placement
---------------

The first run placed the grade with the flow of release 1.2 and the grade's
constraints, and stopped at placement. Its detailed placement, with scan flops, clock gates, OCV,
uncertainty and ideal clocks:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Class
     - Slack (ns)
     - Worst endpoint
   * - P0 from the ready registers
     - -0.023
     - ``u_arbiter.p1[70]``
   * - P0 from the age matrix
     - +1.741
     - ``u_arbiter.p1[72]``
   * - P2 context SRAM to program-store address
     - +0.106
     - ``u_prog_ram_lo`` ``A_MEN``
   * - P3 program-store read
     - -0.421
     - ``u_cfg_crossing.ack_data[6]``

The P0 path ran from ``u_scoreboard.g_slot[61].is_ready_fragment`` through
three buffers on the ready net (0.91 ns to the first gate, fanout limit 8 on
a net of 65 loads), the oldest-first reduction (``nor4``, ``nand4``,
``or4_2``), ``choose_fragment`` on an ``inv_4`` driving 0.173 pF, the grant
and the slot encoder into ``p1[70]``, 6.88 ns in 7.25. Placement's repair had
stopped at the program-store reads (-0.42 ns), which with ideal clocks miss
although the tree's early SRAM branch mends them; the log says it went by the
worst end and gained less than it cost after that. Global placement is timing
driven too and weighed the same false misses.

Cause and fix: the estimate of the tree was missing. Before the tree the flow
now gives the SRAM clock pins the lead that the tree's SRAM branch gives them
(``SRAM_CLOCK_LEAD``, ``flow/setup.tcl``): 1.5 ns, the 1.2 tree's 1.71 to
1.78 ns at slow less the variation of its unshared branches. Sign-off's
constraints do not carry it. Global placement and placement run again with
it (run 1) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class (run 1 with the lead)
     - Placed
     - Tree built
     - Global route
     - Final, no fill
   * - P0 from the ready registers
     - +0.623
     - +0.639
     - +0.626
     - +0.416
   * - P2 context SRAM to program store
     - +0.497
     - +0.542
     - +0.623
     -
   * - P3 program-store read
     - +0.674
     - +0.710
     - +0.813
     -

The first placement at 7.5 ns on the updated kit then shows P0 at +0.62 ns.
The fill's loss on the loop was 0.12 to 0.14 ns in the runs below and the
repair margin is 0.15 ns, so P0 held the 0.27 to 0.29 ns that the plan asks of
it before routing. Global route left 36 gcell edges over their adjusted
capacity, all with free tracks, the tightest at (993.6, 590.4) um in the fetch
channel, as in release 1.2. Run 1 reached +0.311 ns with the fill counted
(floating) and +0.416 ns without.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change and reason
     - Result
   * - 1
     - The grade's constraints and synthesis, the SRAM clock lead before the
       tree (above). The router's power test still read the 118 MHz
       workload's port activity.
     - P0 placed +0.623, global route +0.626; final +0.416 ns without fill,
       +0.311 ns with the fill counted, hold +0.080 ns fast.
   * - 2
     - The power test reads the grade's own workload at 7.5 ns
       (``tests/grade_133``), so that the trade of power against area sees
       the grade's activity.
     - P0 placed +0.693, global route +0.624, detailed route +0.220, the
       fill repair's input (fill grounded) +0.099; final +0.219 ns without
       fill and +0.079 ns with it. The loop lost 0.40 ns from the global
       route estimate to extraction, and neither repair after routing took
       it up: the routed repair kept 0.15 ns in hand and the loop stood at
       +0.22, and the fill repair round keeps 0.05 ns and the loop stood at
       +0.10 with the fill grounded. The fill then took 0.12 (grounded) to
       0.14 ns (floating) from it.
   * - 3
     - The routed repair keeps 0.30 ns in hand in the grade
       (``ROUTED_SETUP_MARGIN``, ``flow/route_eco.tcl``): the 0.15 ns margin
       for the extraction's difference from sign-off, plus the fill's loss on
       the loop in run 2. Restarted from the routed database of run 2.
     - The routed repair's first round took its own figure of the loop from
       +0.159 to +0.355 ns and was kept. Final +0.382 ns without fill and
       +0.299 ns with it; hold +0.093 ns fast.
   * - 4
     - The level's settings written into a file that every layout stage
       hashes, so that a change of them redoes the stages; the grade rebuilt
       from the floorplan.
     - The same DEFs and GDS as run 3, byte for byte.

P0 of run 3 at each stage (the stages up to global route are those of run 2):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - P0 slack (ns)
     - Worst endpoint
   * - detailed placement (SRAM lead 1.5 ns)
     - +0.693
     - ``u_arbiter.p1[68]``
   * - clock tree and its repair
     - +0.610
     - ``u_arbiter.p1[72]``
   * - global route and its repair
     - +0.624
     - ``u_arbiter.p1[70]``
   * - routed repair, then fill into the database (fill grounded)
     - +0.320
     - ``u_arbiter.p1[69]``
   * - final, no fill (sign-off's extraction)
     - +0.382
     - ``u_arbiter.p1[72]``
   * - final, fill floating
     - +0.299
     - ``u_arbiter.p1[71]``

In the final P0 path the launching ready register's clock arrives at 3.119 ns
and the capturing ``p1`` register's at 2.859 ns, with 0.114 ns of
reconvergence credit: a launch skew of 0.15 ns against the loop (0.28 ns in
release 1.2). The other classes of the final layout, no fill / fill floating:
P0 from the age matrix +1.498 / +1.442, P2 +0.650 / +0.606, P3 +1.000 /
+0.895, paths into the SRAMs +0.650 / +0.405 (lane SRAM 2 ``B_DIN[6]``),
launch and return inputs +1.380 / +1.172, launch readies and issue outputs
+2.347 / +2.273 ns. No RTL change was needed, so the 118 MHz levels keep the
RTL and rebuild to the DEFs of release 1.2 (closed design and ECO compared
byte for byte after the flow scripts took the level settings).

Closure by class
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Class
     - What closed it
   * - select loop (P0)
     - Its own synthesis at 7.5 ns, placement timed with the SRAM clock lead
       so that global placement and placement's repair worked on it, and a
       routed setup margin that counts the fill's loss on it.
   * - P3 and P2
     - The SRAM branch of the tree, unchanged: it leads the mean register
       arrival by 2.13 to 2.21 ns at slow and 0.80 to 0.87 ns at fast.
   * - paths into the SRAMs
     - The same lead costs them: +0.405 ns with fill on lane SRAM 2's data
       input, the second-closest class.
   * - hold
     - Repair at every stage with 0.05 ns in hand; 1,848 hold buffers,
       13,574 um2, 1.98% of the cell area (0.80% in release 1.2), more
       because the tree's lead on the SRAMs is larger.
   * - shift mode and the 7.0 ns bound
     - Shift mode is repaired before functional mode at every stage; its
       worst setup is +2.106 ns with the fill counted.
   * - data transitions
     - No slew, capacitance or fanout violator with or without fill.

Clock tree
----------

From the final layout without fill (``make grade-clock-tree``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow
     - Fast
   * - buffers and inverters, clock gates
     - 1,352 (24,173 um2), 155
     - same
   * - stages from the port to a register
     - 13 to 15
     - same
   * - register latency, min / max / mean
     - 2.870 / 3.106 / 2.984 ns
     - 1.134 / 1.215 / 1.174 ns
   * - register spread
     - 0.236 ns
     - 0.081 ns
   * - SRAM clock lead on the mean register arrival
     - 2.132 to 2.207 ns
     - 0.802 to 0.870 ns

The tree has no latency goal. Its lead on the SRAMs is well above the 0.67 ns
that SRAM hold at slow needs and gives P3 its room; the paths into the SRAMs
pay for it and keep +0.405 ns with the fill counted.

Own checks of the grade
-----------------------

On the final layout of run 3: floorplan and scan checks against the 118 MHz
floorplan (same outline, pins and SRAM places) pass; the nine chains shift
(``SCAN PASS 9 chains``); the four-state reset check passes on the RTL and the
grade's synthesized netlist; hold buffers 1.98%; no banned cell in any of the
grade's seven netlists; ``make check-fill-timing`` passes (functional setup
+0.299 ns, hold +0.093 ns, shift setup +2.106 ns, shift hold +0.081 ns, the
worse of grounded and floating); the hand-off views pass their checks (largest
model difference 1.6 ps).

Beside release 1.2
------------------

Sign-off figures of release 1.2's clean run (closed design and ECO, commit
``ea74028``) and of the grade's whole sign-off on its dev build (flow of
``d84a00f``); clock tree rows from ``make clock-tree`` and ``make
grade-clock-tree`` on the final layouts without fill (the 1.2 closed design
rebuilt by the flow of ``d84a00f`` to release 1.2's DEF); fill-counted rows
from ``make check-fill-timing``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.2 closed design, 8.474 ns
     - 1.2 ECO, 8.474 ns
     - ``tsq_133``, 7.5 ns
   * - cells after synthesis
     - 30,590
     - 30,590
     - 30,798
   * - placed cells (of which hold buffers)
     - 38,918 (710)
     - 38,918
     - 41,685 (1,848)
   * - standard-cell area
     - 656,450 um2
     - 656,481 um2
     - 684,843 um2
   * - utilization, routed
     - 54.6%
     - 54.6%
     - 55.8%
   * - wire length (vias)
     - 2.960 m (339,113)
     - 2.960 m (339,082)
     - 3.157 m (355,551)
   * - wire capacitance, typical, no fill
     - 515.9 pF
     - 567.4 pF
     - 618.6 pF
   * - power at the workload: total
     - 20.57 mW
     - 20.78 mW
     - 22.67 mW
   * - clock / sequential / combinational / SRAMs / leakage
     - 3.20 / 3.90 / 1.69 / 11.77 / 0.010 mW
     - 3.30 / 3.92 / 1.78 / 11.78 / 0.010 mW
     - 4.34 / 4.19 / 2.05 / 12.08 / 0.010 mW
   * - IR drop per rail
     - 0.083%
     - 0.085%
     - 0.076%
   * - clock tree: buffers, stages to a register
     - 1,137 (18,804 um2), 11 to 13
     - as closed design
     - 1,352 (24,173 um2), 13 to 15
   * - register latency slow / fast (mean)
     - 2.536 / 0.997 ns
     - 2.629 / 1.027 ns (sign-off)
     - 2.984 / 1.174 ns
   * - register spread slow / fast
     - 0.280 / 0.122 ns
     - 0.299 ns slow (sign-off)
     - 0.236 / 0.081 ns
   * - SRAM clock lead slow / fast
     - 1.76 to 1.84 / 0.66 to 0.73 ns
     - as closed design
     - 2.13 to 2.21 / 0.80 to 0.87 ns
   * - ``fab_clk`` mean arrival slow / fast
     - 0.808 / 0.326 ns
     - 0.828 / 0.333 ns
     - 1.147 / 0.454 ns
   * - port skew
     - 0.164 ns
     - 0.172 ns
     - 0.114 ns
   * - setup, sign-off (both modes)
     - +1.475 ns
     - +1.133 ns
     - +0.384 ns
   * - setup with the fill counted
     - +1.322 ns
     - +1.053 ns
     - +0.299 ns
   * - shift-mode setup at slow
     - +1.535 ns
     - +1.259 ns
     - +2.214 ns
   * - hold, sign-off, fast / slow
     - +0.066 / +0.238 ns
     - +0.067 / +0.242 ns
     - +0.075 / +0.271 ns
   * - hold with the fill counted, fast
     - +0.068 ns
     - +0.069 ns
     - +0.093 ns
   * - densities, lowest / highest metal
     - Metal2 45.84%, Metal5 56.43%
     - same
     - Metal2 45.10%, Metal5 56.27%

The grade's power is 10% above the closed design's at 13% more clock
frequency; the clock network takes most of the rise (+1.14 mW), from the
larger tree. The 20 worst setup and hold endpoints of the 118 MHz levels,
without fill, grounded and floating, are those of the area and power recovery
record; the grade's, from ``make fill-endpoints``:

6_final, setup at the slow corner (1049 of 2448 endpoints have less slack with the fill floating)

==================================================================  ============  =============  =============  ========
Endpoint                                                            No fill (ns)  Grounded (ns)  Floating (ns)  Worse
==================================================================  ============  =============  =============  ========
``u_arbiter.p1[71]$_DFF_P_/D`` (core_clk)                           +0.431        +0.337         +0.299         floating
``u_arbiter.p1[69]$_DFF_P_/D`` (core_clk)                           +0.437        +0.320         +0.304         floating
``u_arbiter.p1[72]$_DFF_P_/D`` (core_clk)                           +0.382        +0.327         +0.309         floating
``u_context.u_lane_ram2.u_macro/B_DIN[6]`` (core_clk)               +0.659        +0.332         +0.405         grounded
``u_arbiter.p1[66]$_DFF_P_/D`` (core_clk)                           +0.485        +0.353         +0.362         grounded
``u_context.u_lane_ram2.u_macro/B_DIN[1]`` (core_clk)               +0.680        +0.361         +0.436         grounded
``u_arbiter.p1[73]$_DFF_P_/D`` (core_clk)                           +0.500        +0.398         +0.370         floating
``u_arbiter.p1[70]$_DFF_P_/D`` (core_clk)                           +0.537        +0.372         +0.372         floating
``u_arbiter.p1[68]$_DFF_P_/D`` (core_clk)                           +0.541        +0.392         +0.392         floating
``u_context.u_lane_ram3.u_macro/B_DIN[8]`` (core_clk)               +0.653        +0.400         +0.458         grounded
``u_scoreboard.g_slot[4].u_gate.u_cell/GATE`` (core_clk)            +0.577        +0.466         +0.437         floating
``u_scoreboard.g_slot[44].u_gate.u_cell/GATE`` (core_clk)           +0.657        +0.438         +0.476         grounded
``u_scoreboard.g_slot[55].u_gate.u_cell/GATE`` (core_clk)           +0.626        +0.442         +0.441         floating
``u_scoreboard.g_slot[51].is_ready_fragment$_DFF_P_/D`` (core_clk)  +0.657        +0.488         +0.472         floating
``u_scoreboard.g_slot[43].u_gate.u_cell/GATE`` (core_clk)           +0.662        +0.472         +0.524         grounded
``u_scoreboard.g_slot[51].is_ready_vertex$_DFF_P_/D`` (core_clk)    +0.673        +0.504         +0.490         floating
``u_scoreboard.g_slot[7].is_ready_fragment$_DFF_P_/D`` (core_clk)   +0.614        +0.493         +0.522         grounded
``u_context.u_lane_ram2.u_macro/B_DIN[8]`` (core_clk)               +0.794        +0.493         +0.529         grounded
``u_scoreboard.g_slot[6].u_gate.u_cell/GATE`` (core_clk)            +0.621        +0.507         +0.504         floating
``u_scoreboard.g_slot[7].is_ready_vertex$_DFF_P_/D`` (core_clk)     +0.628        +0.508         +0.538         grounded
==================================================================  ============  =============  =============  ========

6_final, hold at the fast corner (1016 of 2207 endpoints have less slack with the fill floating)

==============================================================  ============  =============  =============  ========
Endpoint                                                        No fill (ns)  Grounded (ns)  Floating (ns)  Worse
==============================================================  ============  =============  =============  ========
``u_launch_frag.g_entry[1].entry[6]$_DFF_P_/D`` (core_clk)      +0.113        +0.093         +0.097         grounded
``u_launch_frag.g_entry[0].entry[6]$_DFF_P_/D`` (core_clk)      +0.118        +0.101         +0.105         grounded
``u_launch_vtx.g_entry[0].entry[10]$_DFF_P_/D`` (core_clk)      +0.123        +0.102         +0.105         grounded
``u_launch_vtx.g_entry[1].entry[53]$_DFF_P_/D`` (core_clk)      +0.124        +0.103         +0.108         grounded
``u_launch_vtx.g_entry[0].entry[32]$_DFF_P_/D`` (core_clk)      +0.121        +0.105         +0.110         grounded
``u_launch_frag.g_entry[0].entry[10]$_DFF_P_/SCD`` (core_clk)   +0.104        +0.106         +0.106         grounded
``u_scoreboard.g_slot[54].mask[1]$_DFFE_PP_/SCD`` (core_clk)    +0.115        +0.106         +0.113         grounded
``u_launch_vtx.g_entry[0].entry[53]$_DFF_P_/D`` (core_clk)      +0.129        +0.107         +0.113         grounded
``u_fabric.u_regs.error_bits[0]$_DFF_PN0_/SCD`` (fab_clk)       +0.106        +0.107         +0.107         grounded
``u_launch_frag.g_entry[0].entry[16]$_DFF_P_/SCD`` (core_clk)   +0.106        +0.109         +0.109         grounded
``u_launch_frag.g_entry[0].entry[27]$_DFF_P_/SCD`` (core_clk)   +0.106        +0.109         +0.109         floating
``u_launch_vtx.g_entry[0].entry[44]$_DFF_P_/D`` (core_clk)      +0.133        +0.110         +0.115         grounded
``u_fabric.u_ahb_slave.address[2]$_DFF_P_/D`` (fab_clk)         +0.105        +0.111         +0.111         floating
``u_fabric.u_ahb_slave.address[8]$_DFF_P_/D`` (fab_clk)         +0.103        +0.111         +0.115         grounded
``u_fabric.u_ahb_slave.address[6]$_DFF_P_/D`` (fab_clk)         +0.100        +0.114         +0.112         floating
``u_launch_vtx.g_entry[1].entry[44]$_DFF_P_/D`` (core_clk)      +0.135        +0.112         +0.117         grounded
``u_access_queue.g_entry[6].entry[25]$_DFF_P_/SCD`` (core_clk)  +0.117        +0.113         +0.116         grounded
``u_launch_frag.g_entry[0].entry[37]$_DFF_P_/SCD`` (core_clk)   +0.110        +0.113         +0.113         grounded
``u_fabric.u_regs.vtx_base[8]$_DFF_PN0_/D`` (fab_clk)           +0.100        +0.115         +0.113         floating
``u_launch_frag.g_entry[0].entry[3]$_DFF_P_/SCD`` (core_clk)    +0.110        +0.114         +0.114         grounded
==============================================================  ============  =============  =============  ========

