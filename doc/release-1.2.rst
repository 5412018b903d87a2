Release 1.2
===========

Release 1.2 of ``tsq`` is commit ``ea74028``, with the RTL frozen at
``1c24e1d``. It is release 1.1 with less area and power, at the same targets,
outline, SRAM places and pins. From a clean checkout of that commit with an
empty ``build/``, ``make signoff`` rebuilt both levels to their filled GDS and
passed the whole sign-off of each, with the kit's density rules, and the
project's own checks; then ``signoff run --release`` passed on both levels
(run record ``runs/2026-12-25-release-1.2.rst``).

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Whole run
     - Release run
     - Setup, slow, sign-off / fill counted
     - Hold, fast, sign-off / fill counted
     - Power
   * - closed design
     - ``signoff/tsq.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +1.475 / +1.322 ns
     - +0.066 / +0.068 ns
     - 20.57 mW
   * - ECO at the updated kit
     - ``signoff/tsq_eco.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +1.133 / +1.053 ns
     - +0.067 / +0.069 ns
     - 20.78 mW

Sign-off's extraction reads no metal fill, so its slack leaves the fill out.
The "fill counted" figures are the worse of two final reports of the flow,
one with the fill as grounded wiring and one with the router's extraction,
which counts it as floating metal. ``make check-fill-timing`` holds that worse
figure to zero slack and no slew, capacitance or fanout violator in both
modes, in place of sign-off (``signoff/pending``, row ``fill_timing``, a tool
item).

Changes since release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure, closed design
     - Release 1.1
     - Release 1.2
     - Recovery target
   * - placed cells
     - 41,000
     - 38,918
     - at most 36,000, open
   * - standard-cell area
     - 687,257 um2
     - 656,450 um2
     - at most 620,000 um2, open
   * - power at the workload
     - 21.57 mW
     - 20.57 mW
     - at most 21.0 mW
   * - power at the workload, ECO level
     - 21.79 mW
     - 20.78 mW
     - at most 21.2 mW
   * - wire length
     - 3.25 m
     - 2.96 m
     -
   * - clock-tree buffers
     - 1,310
     - 1,167
     -

- **Placement.** Global placement aims at a local density of 0.85 in place of
  0.65, which shortens the wires of the select logic and the buffers that
  the transition limit needs on them.
- **Tie cells.** One tie cell serves up to eight nearby constant loads, in
  place of one for each tied SRAM pin and a tree of 947 buffers and inverters
  to the reset pins of the registers without reset (``flow/share_ties.tcl``).
- **Clock tree.** Roots are drive-4 buffers, and the tree aims at 0.2 ns at the
  registers at the slow corner (90 ps at typical against sign-off's 150 ps),
  which cut the clock network's power from 4.03 to 3.20 mW. Register latency
  rose from 2.07 to 2.54 ns at the slow corner, and the port budgets follow it.
- **Power test.** Placement and repair price the power of the workload's port
  activity (``tools/trade.tcl``).
- **Fill timing.** The final reports also count the fill as floating metal,
  and the own check holds the worse of grounded and floating.
- **Accounting.** ``make accounting`` breaks a build's cells, area, power and
  clock tree down against the synthesized netlist.

The ECO at the updated kit sized up nine repair buffers and inverters (0.02%
of instances), against five in release 1.1. The views in ``views/`` are
rebuilt from the new layout.

Open
----

- The recovery targets of cell count and cell area are missed
  (``signoff/pending``, rows ``recovery_cells`` and ``recovery_area``). The
  kit's fanout limit of 8 and the 0.75 ns transition limit set the floor of the
  buffering, and the scan registers alone take 343,789 um2.
- Sign-off's extraction reads no fill (tool item above).
- The static IR drop (0.083%) is measured with a feed at every TopMetal2 pin,
  not at the chip's bumps.
- The SRAMs are black boxes to DRC and LVS, and no LVS reads the fill layers.
- Two control mutants, slot clock-gate enables stuck at 1, change no output
  and survive (proved by ``make proof-clock-gates``).
- Sign-off's rtl check settles six compare points by random simulation.
