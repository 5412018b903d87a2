Clock tree and route
====================

These runs took the placed design through the clock tree, global and detailed
route and the GDS. Setup is at the slow corner and hold at the fast corner, on
the flow's own estimates or on its extraction with the platform's nominal rules,
except where sign-off's figures are named.

Clock tree
----------

The first tree was built with every buffer of the library allowed. It took 20
to 24 levels and 2,202 buffers, with a latency of 2.72 to 3.37 ns at the slow
corner. With the drive-1 and drive-2 buffers left out it took 11 to 14 levels
and 1,451 buffers (2.13 to 2.74 ns). The skew of that tree (612 ps) came from
the select region described below, and fell to about 100 ps once the region was
gone.

The SRAM clock pins are taken off ``core_clk`` before the tree is built and
are driven afterwards by a buffer beside each SRAM, fed by one trunk buffer from
the clock port. Figures of the final tree::

    core_clk  Latency 1858.8 - 1965.3 ps, skew 106.6 ps, largest slew at a register 100.1 ps
    fab_clk   Latency 702.8 - 733.1 ps, skew 30.3 ps, largest slew at a register 49.3 ps
    slow: mean register latency of core_clk 2.126 ns, SRAM clock pins ahead by 1.292 to 1.360 ns
    fast: mean register latency of core_clk 0.961 ns, SRAM clock pins ahead by 0.510 to 0.579 ns

The offset is more than the 0.67 ns that SRAM hold at slow asks for. The paths
into the SRAMs still meet setup with it, so no delay was added to the branch.
Sign-off's clocks check passes, with a port skew of 74 ps.

Global route: the select region
-------------------------------

The first global route failed with 303,000 tracks of overflow, 45% of the die
over capacity and 8.65 m of wire::

    [WARNING GRT-1285] 9086 nets must cross the edge of the area from (0.0, 0.0) to
    (964.8, 626.4) um, but at these settings the router counts 2503 tracks across it
    [INFO GRT-9011] Tightest area (964.8, 619.2) (993.6, 648.0) um: 3147% of what
    detailed routing can fill; 45.2% of the die is above 100%.

The select region held only the instances whose names carry the unit prefix,
which after flat synthesis are the registers and clock gates (4,584). The placer
treats the region as a fence, so every other cell, including the combinational
logic of the select loop, was kept out of it and placed around its east edge.
A region of the soft type behaved the same, and an empty region left its
557,000 um2 without cells. Without the region the wire fell to 4.21 m and the
overflow to 1,991 tracks, and setup after the tree rose from +0.28 to +1.16 ns.
The region was removed from the floorplan.

Global route: the context SRAM gap
----------------------------------

The remaining overflow sat in the 40 um gap between the context SRAM and the
banks, which is the only way north for the wires east of the context SRAM
(Metal2 and Metal4, vertical). The context SRAM was moved 100 um west. With
the capacity cuts lowered from 0.65, 0.5 and 0.15 to 0.4, 0.3 and 0.1 on Metal2,
Metal3 and the upper layers, the overflow fell to 66 tracks on 48 gcell edges,
none of them short of real tracks. The issue pins were then moved into the span
of the fetch channel, as the specification now places them. That raised the
overflow to 207 to 220 tracks on about 135 edges, still none short of real
tracks, and the detailed route stayed free of violations.

Detailed route and the sign-off gap
-----------------------------------

The detailed route ended with no violation after 12 iterations and no antenna
violation. The first check with sign-off's timing (``--only slack,electrical``)
found two faults::

    fail setup/func/slow_1p08V_125C: -0.2308 ns, u_scoreboard.g_slot[42].is_ready_vertex
         to u_arbiter.p1[70]; 4 of 11497 endpoints miss, by 0.4701 ns in all
    fail port_buffers: 136 ports meet logic with no buffer or pad between

The flow's own extraction had read that path at +0.21 ns, so sign-off read it
0.44 ns slower. The router's sign-off estimate mode was tried as a cure. It read
the same routed design at -4.0 ns and its repairs overflowed the global route,
so it was dropped. The setup margin of repair is now 0.3 ns after the tree and at
global route, and 0.5 ns on the routed database. Every switching port now gets a
buffer before the tree.

The second check passed functional setup and the electrical limits, and failed
shift-mode setup by 0.065 ns on ``core_rst_n``, which ``test_mode`` hands to
every reset pin within its 8 ns bound. Its buffer tree was built from drive-1
buffers because shift mode had been repaired for hold only. Shift mode now gets
setup repair at every step.

The third check, on the layout with the issue pins in the channel, missed
functional setup by 0.031 ns at a clock gate's enable, on a path that the flow
had read at +0.54 ns::

    fail setup/func/slow_1p08V_125C: -0.030847 ns, u_scoreboard.g_slot[50].is_ready_vertex
         to u_scoreboard.g_slot[50].u_gate.u_cell/GATE; 1 of 11497 endpoints miss

Its drivers were drive-1 cells with 84 to 187 fF of load and slews over 1 ns,
which sign-off's extraction at the slow corner reads heavier than the flow's
nominal one. The setup margin is now 0.5 ns after the tree and at global route,
and 0.8 ns on the routed database. Shift mode is also repaired before functional
mode at every step: repaired after it, shift mode had left lane SRAM address
paths 2.25 ns short after the tree, which global route then had to win back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Region, first tree
     - No region
     - Final flow, issue pins in the channel
   * - Setup WNS after the tree
     - +0.28 ns
     - +1.16 ns
     - +1.14 ns (0.5 ns margin)
   * - Global route overflow (tracks)
     - 303,094
     - 1,991
     - 207
   * - Wire at global route
     - 8.65 m
     - 4.21 m
     - 4.19 m
   * - Detailed route violations
     - not run
     - not run
     - 0
   * - Setup WNS routed, flow's extraction
     - not run
     - not run
     - +0.84 ns
   * - Hold WNS routed, both modes
     - not run
     - not run
     - +0.091 ns
   * - Hold buffers, share of cell area
     - 350 (not measured)
     - not measured
     - 1,634, 1.80%

Not run in these records: the scan shift and reset checks on the routed
netlist, and DRC and LVS, which belong to the whole sign-off run.
