Integration notes
=================

The block ``tsq`` is delivered as a hard macro in three versions of one
layout: the closed design, its ECO at the updated kit, which bans four cells
and raises the capacitance of Metal1 to Metal5 by 10%, and the metal-only
revision of that ECO, which resets ``BOUND`` to 4. All three have the same
outline, pins, SRAM places and base layers. The 133 MHz grade is a layout of
its own with the same outline and pins. ``make handoff`` writes the views of
each into its own folder (`Views`_).

Pin map
-------

Signal pins are on Metal3 on the west and east edges and on Metal4 on the
north and south edges. Coordinates count from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Ports
     - Span
   * - west
     - ``vtx_*``, ``frag_*``
     - along the edge
   * - east
     - ``issue_*``
     - y = 562 to 722 um, between the program-store banks and below the
       keep-out
   * - south
     - ``tex_*``, ``cmp_*``, ``core_clk``, ``core_rst_n``
     - along the edge
   * - north
     - ``scan_*``, ``test_mode``
     - x = 20 to 928 um
   * - north
     - ``ahb_*``, ``fab_clk``, ``fab_rst_n``
     - x = 948 to 1,717 um

Supplies and grid
-----------------

The block has one supply, ``VDD`` and ``VSS``, with its pins on TopMetal2 as
horizontal straps of 5 um at a 100 um pitch. Below them run TopMetal1 straps
at the same pitch, Metal1 rails along the rows, and Metal5 straps of 2 um at a
20 um pitch over the SRAMs, whose ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
are joined to ``VDD`` and ``VSS`` inside the block. The chip's grid must
connect to every TopMetal2 strap along its length from above.

The static drop of 0.071% (0.85 mV at 21.0 mW on the workload, 0.074% for the
ECO) assumes a feed at every TopMetal2 pin, which is sign-off's default. It
leaves out the chip's own grid and bumps, so it is a lower bound. The drops of
the levels add, and the block is closed to 3% at its pins.

Clocks and resets
-----------------

``core_clk`` (118 MHz) and ``fab_clk`` (50 MHz) are independent. Each must run
whenever its reset is asserted or released, because both resets are taken by
the clocks. The mean clock arrival at the registers, from which the port
budgets count, is 2.52 ns for ``core_clk`` and 0.97 ns for ``fab_clk`` at the
slow corner, and 0.99 and 0.39 ns at the fast one (sign-off of the closed
design, at its port registers; the ECO's is up to 0.09 ns later). The SRAM
clock pins hang on a branch of their own, one buffer beside each SRAM driven
by a trunk buffer off the root of ``core_clk``, so that they are clocked 1.68
to 1.76 ns before the registers at the slow corner and 0.63 to 0.69 ns at the
fast one (clock tree stage report, on placement estimates). This holds the SRAMs' long input hold and shortens the program-store
read. The chip must time the block with propagated clocks, since its timing
models count from the clock ports.

``core_rst_n`` may be asserted and released at any time; it must stay low for
at least eight ``core_clk`` cycles. ``fab_rst_n`` is the AHB reset, released on
a ``fab_clk`` edge, and must stay low for at least four ``fab_clk`` cycles. The
SIMD and the texture path must be reset by the same ``core_rst_n``, so that no
response to an operation issued before a core reset arrives after it.

Interfaces
----------

Every input is registered at the boundary, and every output comes from a
register, except ``ahb_hrdata``, which passes a multiplexer of registers, and
the launch readies and issue outputs, which pass one AND gate with the
synchronized core reset so that they are low while the core is in reset. The
launch links take 3.8 ns of each cycle outside the block in both directions,
the issue outputs 3.4 ns, texture returns and compare results 4.2 ns, and
AHB-Lite 9 ns of the 20 ns fabric cycle, counted from the mean clock arrival
at the block's port registers. Drivers outside are taken as ``sg13g2_buf_4``
and loads as 20 fF.

The SIMD must send exactly one texture return for each ``TEX`` and one
compare result for each ``CMP`` issued with a nonzero lane mask, and nothing
for an operation whose mask is zero. Responses may come in any order and at
any later cycle, at most one a cycle on each interface.

Keep-out
--------

The north-east corner holds a 150 x 150 um keep-out for the SoC's process
monitor. The block has no cells there and no wires below Metal4. The chip may
route the monitor's sense wiring there on Metal4 and above, where the block's
grid leaves room.

The block's fill stays out of the keep-out on every layer, Metal4 and above
included, so that the monitor's wiring meets no floating metal of the block's
and can take any free track. The chip must fill the keep-out itself once the
monitor is placed and routed: Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, to the SG13G2 Layout Rules (sections Activ:filler,
Metal(n=1-5):filler, TopMetal1:filler and TopMetal2:filler). The keep-out is
150 x 150 um of any 800 x 800 um density window, so even left empty it lowers
a window's coverage by at most 3.5 points. The block's fill check fails on any
fill shape in the keep-out, and on any shape of the block below Metal4 there.

Test
----

Scan is full and muxed-D in nine chains: ``scan_in[7:0]`` to
``scan_out[7:0]`` on ``core_clk`` and ``scan_in[8]`` to ``scan_out[8]`` on
``fab_clk``. The core chains hold 662 or 663 registers each and the fabric
chain 151, stitched by placement, spare flops included. In ``tsq_metal`` the
fabric chain passes through the spare inverter on the Q of
``u_fabric.u_regs.bound[2]``, so pattern generation must take the chain from
that level's netlist, which carries the inversion. In shift mode ``scan_en`` and ``test_mode`` are high and both
clocks run at 25 MHz. ``test_mode`` hands ``core_rst_n`` straight to the core
registers. The SRAMs' built-in self-test inputs are tied off.

ECO at the updated kit
----------------------

The ECO keeps the closed design's outline, pins, SRAM places, grid, logic
and spare cells, and differs in one added buffer (``load_slew19566``,
``sg13g2_buf_4``) and eleven resized cells, for six transition and four
capacitance violations at the updated kit and one net into an SRAM that
needed a sharper edge, and in their wires: ``input14910``, ``input14916``,
``input14983``, ``input14988``, ``load_slew15265``, ``rebuffer1751``,
``rebuffer1752`` and ``rebuffer1779`` to ``sg13g2_buf_2``,
``load_slew12742`` to ``sg13g2_buf_4``, ``rebuffer2363`` to
``sg13g2_inv_2``, and ``rebuffer16531`` down to ``sg13g2_inv_1``. Its views
are timed with the updated kit's Liberty and wire capacitance. Setup slack
at the slow corner falls from +0.538 to +0.184 ns with the fill counted (from
+0.615 to +0.278 ns without it), and the mean clock arrival at the port
registers rises by 0.09 ns (2.515 to 2.608 ns at slow), so a chip that moves
to the updated kit must take the ECO's views as a whole.

The ECO level's GDS is merged and filled again after the ECO, with the same
fill rules, so its fill differs from the closed design's near the changed
nets. Each level's database holds the fill of its own GDS. The
instance-change report counts standard-cell instances only and leaves the
fill out.

Spare cells
-----------

Every level holds 49 clusters of 17 spare cells (specification, section
Spare cells), named ``spare_<cluster>_<cell>_<n>``, with their inputs on the
layout's tie cells and their outputs open. Every register lies within 150 um
of a cluster. A later metal-only change takes spares near the logic that it
changes, rewires them in metal and via layers and leaves the base layers as
they are, as ``tsq_metal`` does. The spare flops are scan flops on the
chains, clocked from the branch of a nearby register, so they run only while
that register's clock gate is open.

The metal-only revision
-----------------------

``tsq_metal`` is ``tsq_eco`` with ``BOUND`` reset to 4 instead of 0. Two
spare inverters store bit 2 of the register inverted: one between the write
data and the flop's D, one between its Q and its former loads. No instance
is added, removed, moved or resized, and only Metal2 to Metal5 and Via1 to
Via4 change, with their fill near the new wires. A chip that already holds
``tsq_eco`` needs those eight masks again, and its base layers, Metal1 and
the top metals stay. The views, the netlist and the SPEF of ``tsq_metal``
replace those of ``tsq_eco`` as a whole. Software that enables launches
without writing ``BOUND`` now gets fragment-first order with at most four
fragment picks ahead of a ready vertex quad. ``tsq_133`` carries the same
change, so both parts for the SoC slot reset alike.

The 133 MHz grade
-----------------

The grade ``tsq_133`` is the same block for the same slot at ``core_clk``
133.3 MHz (7.5 ns), laid out anew on the updated kit (its own synthesis,
placement, tree and routing). Its outline, pins, pin order, keep-out, grid,
SRAM places, scan chains and fabric side are those of the 118 MHz levels, so
the chip's floorplan and pin map need no change; its GDS, netlist, extraction
and views are its own (``build/handoff/tsq_133``, ``views/tsq_133``). What the
chip must change with the grade:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 118 MHz levels
     - ``tsq_133``
   * - ``core_clk`` period
     - 8.474 ns
     - 7.5 ns
   * - launch links, in and out, outside the block
     - 3.8 ns
     - 3.37 ns
   * - issue outputs, outside the block
     - 3.4 ns
     - 3.01 ns
   * - texture and compare inputs, outside the block
     - 4.2 ns
     - 3.72 ns
   * - AHB-Lite, fabric cycle of 20 ns
     - 9 ns
     - 9 ns
   * - minimum ``core_rst_n``
     - 8 core cycles
     - 9 core cycles (67.5 ns)
   * - crossings and ``core_rst_n`` inside the block
     - bounded at 8.0 ns
     - bounded at 7.0 ns

The port budgets count from the mean clock arrival at the block's registers,
as at 118 MHz. The grade's tree has 10 to 11 stages from the port, and the
registers' mean ``core_clk`` arrival is 2.34 ns at the slow corner and
0.92 ns at the fast one (``make grade-clock-tree`` on the grade's final
layout without fill, against 2.52 and 1.00 ns at 118 MHz, ``make
clock-tree``), with a spread of 0.39 and 0.15 ns; ``fab_clk`` arrives at
its port registers at 1.24 and 0.49 ns (0.97 and 0.39 ns at 118 MHz;
sign-off of each level in the clean build of release 1.5). The SRAM clock
pins keep their own early branch and lead that mean by 1.49 to 1.53 ns at
slow and 0.55 to 0.59 ns at fast. The chip must balance its own
``core_clk`` registers against the grade's timing views, not against the
118 MHz ones. The grade's workload power is 22.14 mW at 7.5 ns (21.05 mW for
the closed design at 118 MHz), and its IR drop is 0.083% at that power, fed
at every TopMetal2 pin.

Views
-----

``make handoff`` builds what integration receives of each level: the closed
design in ``build/handoff/tsq``, its ECO at the updated kit in
``build/handoff/tsq_eco``, the 133 MHz grade in ``build/handoff/tsq_133``
and the metal-only revision in ``build/handoff/tsq_metal``. Each folder holds the same views of one macro
named ``tsq``, so a chip can take any one as it is. Each level's views are
written from its final layout, its cell Liberty and its extracted wires, and
for the ECO, the grade and the revision those are the updated kit's.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - File
     - Content
     - Committed
   * - ``tsq.gds``
     - the level's filled GDS, as signed off
     - no
   * - ``tsq.lef``
     - abstract with the pins as placed and the obstructions below
     - yes
   * - ``tsq.v``
     - final netlist with the scan chains
     - no
   * - ``tsq_func.sdc``, ``tsq_shift.sdc``
     - constraints of the two modes, resolved
     - yes
   * - ``tsq_slow.lib``, ``tsq_typ.lib``, ``tsq_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
     - yes
   * - ``tsq_slow.spef``, ``tsq.spef``, ``tsq_fast.spef``
     - parasitics at the maximum, typical and minimum RC corner
     - no
   * - ``change_report.txt``
     - instances that the ECO changed against the closed design (ECO only)
     - no
   * - ``metal_report.txt``
     - spares used, nets changed, instances changed (none) and the GDS
       layers that differ from the ECO level's (``tsq_metal`` only)
     - no
   * - ``manifest.txt``
     - checksums of the other files, the commit they were built at, whether
       the tree was clean, and the tool versions
     - no

**Timing models.** Each model is written in a session that loads its own
corner alone, with that corner's parasitics, because with several corners
loaded the fast model takes the slow clock-to-output. The constraints are
those of the functional mode without input drivers, since the chip times its
own drivers. The setup and hold arcs leave out the clock uncertainty, and the
clock-to-output arcs leave out the 5% derates, so that the chip adds its own
of both. An output arc's load axis counts the block's own wire on that pin,
which the model gives as the pin's capacitance. OpenSTA adds that capacitance
to the load of the net outside, which reads the arc right, and another timer
must do the same. The arcs count from the clock ports and the models carry the
clock tree's latency, so the chip must time the block with propagated clocks.

The models carry no arc for ``core_rst_n``. The block bounds that input inside
by a maximum delay of 8 ns that ignores the clock latency, which a model can
only express as a setup arc against the clock, and that arc read 2.10 ns too
optimistic at the slow corner. The reset is asynchronous, so the view
constraints leave it untimed and the chip need not time it against
``core_clk``.

**Constraints.** The constraints of each mode are read with the typical
corner's parasitics and the clock tree built, and written out again. Every
port delay then counts from a named register clock pin, and the files read no
other file. Both modes of both levels read in OpenSTA, from the netlist and
the typical Liberty, without a warning. The reasons for their exceptions
stand beside them in the block's own constraints.

**Abstract.** The abstract is written with obstructions that follow the
block's metal within 160 um of its edge, a band that takes in the keep-out
(150 um of core plus the core margins of 9.6 and 7.56 um), and that close each
busy layer further in. Fill then takes every free track of the block, so each
routing layer is closed across the die as well, less the keep-out, a 1 um band
at the die's edge and 0.42 um round each pin of that layer, which the fill
also keeps clear. The chip can thus route over the keep-out on Metal4 and
above where the grid leaves room, and reach every pin from the block's edge.
The pins lie under the obstructions of their own layer where the written
abstract put them there. No chip has routed to it yet.

**Parasitics.** The SPEF files come from the extractor and nominal rules
that sign-off uses, with the capacitance unit scaled by 1.12 for the maximum
RC corner and by 0.88 for the minimum one, and with the block's metal fill
counted as grounded wiring, an upper bound on floating fill. Sign-off's own
extraction leaves the fill out, so the SPEF files and the timing models built
from them are up to 0.5 ns slower on the worst paths than sign-off's figures.

**Committed views.** The abstract, the resolved constraints and the timing
models are committed under ``views/tsq`` and ``views/tsq_eco``, where
``make handoff-views`` copies them from ``build/handoff``. They are what a
chip team reads and compares between deliveries, they are text of 0.2 to
1.4 MB each, and they change only with the layout. Sign-off holds each copy
to a fresh build (its ``[[rebuilt]]`` entries). The GDS (55 MB), the SPEF
files (49 MB each) and the netlist (7.7 MB) stay in the build folder, and the
manifest's checksums name the set that was handed over.

**Checks.** ``make handoff-check`` holds the views of both levels to their
layouts. At each corner, every setup, hold and clock-to-output arc of the
model is compared with STA of the routed block, within the tolerance of the
specification (Timing budgets, Timing model accuracy). The abstract is
compared with the final DEF, read with the cells' and SRAMs' LEF geometry:

* the macro's name, size and origin are the design's,
* it has the same pins, each with the same direction, use, layers and
  rectangles,
* every metal shape on a routing layer lies inside an obstruction or a pin of
  its layer,
* inside each placement blockage, no obstruction reaches farther than 5 um
  from the layout's own metal or routing blockage on its layer,
* every fill shape of the delivered GDS on a routing layer lies inside an
  obstruction of its layer.

Cut layers are not compared. ``make handoff-check-fails`` shows that a copy of
the abstract with one pin moved by 10 um, the abstract as written before it
was closed over the fill, a copy of the slow model with one
setup arc raised by 0.1 ns and a functional SDC that sources the sign-off
helper are each refused with that finding. The hand-off of a level can be
built from a copy of an earlier run by pointing ``HANDOFF_MAIN_IN`` or
``HANDOFF_ECO_IN`` at it, with ``HANDOFF`` set to another folder.
