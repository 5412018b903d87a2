Integration notes
=================

The block ``tsq`` is delivered as a hard macro with its GDS, LEF abstract,
Liberty timing views for the slow, typical and fast corners, the final
netlist, extracted parasitics and the constraints of both modes. ``make
handoff`` writes them into ``build/handoff``.

Supplies and grid
-----------------

The block has one supply, ``VDD`` and ``VSS``, with its pins on TopMetal2 as
horizontal straps at a 100 um pitch. The SRAMs' ``VDDARRAY!`` is joined to
``VDD`` inside the block. The chip's grid connects to the TopMetal2 straps from
above. The block's own static drop takes part of the chip's drop budget, since
the drops of the levels add: the block is closed to 3% at its pins.

Clocks and resets
-----------------

``core_clk`` (118 MHz) and ``fab_clk`` (50 MHz) are independent. Each must run
whenever its reset is asserted or released, because both resets are taken by
the clocks. ``core_rst_n`` may be asserted and released at any time; it must
stay low for at least eight ``core_clk`` cycles. ``fab_rst_n`` is the AHB
reset, released on a ``fab_clk`` edge, and must stay low for at least four
``fab_clk`` cycles. The SIMD and the texture path must be reset by the same
``core_rst_n``, so that no response to an operation issued before a core reset
arrives after it.

Interfaces
----------

Every input is registered at the boundary, and every output comes from a
register, except ``ahb_hrdata``, which passes a multiplexer of registers. The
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

Test
----

Scan is full and muxed-D in nine chains: ``scan_in[7:0]`` to
``scan_out[7:0]`` on ``core_clk`` and ``scan_in[8]`` to ``scan_out[8]`` on
``fab_clk``. In shift mode ``scan_en`` and ``test_mode`` are high and both
clocks run at 25 MHz. ``test_mode`` hands ``core_rst_n`` straight to the core
registers. The SRAMs' built-in self-test inputs are tied off.

Views
-----

``make handoff`` builds what integration receives of both levels: the closed
design in ``build/handoff/tsq`` and its ECO at the updated kit in
``build/handoff/tsq_eco``. Both folders hold the same views of one macro named
``tsq``, so a chip can take either one as it is. Each level's views are
written from its final layout, its cell Liberty and its extracted wires, and
for the ECO those are the updated kit's.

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

The setup arc of ``core_rst_n`` is wrong and must not be used. The block
bounds that input by a maximum delay that ignores the clock latency, but the
model times it as a clocked input, which makes it 2.10 ns too optimistic at
the slow corner (hand-off check of the closed design, run record "Hand-off
views of both levels"). Since ``core_rst_n`` may change at any time, the chip
need not time it against ``core_clk``.

**Constraints.** The constraints of each mode are read with the typical
corner's parasitics and the clock tree built, and written out again. Every
port delay then counts from a named register clock pin, and the files read no
other file. Both modes of both levels read in OpenSTA, from the netlist and
the typical Liberty, without a warning. The reasons for their exceptions
stand beside them in the block's own constraints.

**Abstract.** Within 160 um of the block's edge the obstructions follow the
block's metal, merged where shapes lie close. That band takes in the keep-out
(150 um of core plus the core margins of 9.6 and 7.56 um), so the chip can
route over the keep-out on Metal4 and above where the grid leaves room, and
can reach every pin. Further in, each layer that the block fills is closed.
The pins lie under the obstructions of their own layer, as the abstract is
written. No chip has routed to it yet.

**Parasitics.** The SPEF files are the extraction that sign-off times. They
come from the level's nominal rules, with the capacitance unit scaled by 1.12
for the maximum RC corner and by 0.88 for the minimum one.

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
  from the layout's own metal or routing blockage on its layer.

Cut layers are not compared. ``make handoff-check-fails`` shows that a copy of
the abstract with one pin moved by 10 um, a copy of the slow model with one
setup arc raised by 0.1 ns and a functional SDC that sources the sign-off
helper are each refused with that finding. The hand-off of a level can be
built from a copy of an earlier run by pointing ``HANDOFF_MAIN_IN`` or
``HANDOFF_ECO_IN`` at it, with ``HANDOFF`` set to another folder.
