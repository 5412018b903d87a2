Release 1.4
===========

Release 1.4 of ``tsq`` is commit ``59c63ca``. It puts spare cells into every
level and adds a fourth level, ``tsq_metal``: the ECO level with ``BOUND``
resetting to 4 instead of 0, made on the ECO level's signed-off database by
metal and via layers alone, with two spare inverters. The closed design and
the ECO level stay on the RTL frozen at ``1c24e1d``; ``tsq_metal`` and the
133 MHz grade ``tsq_133`` carry the revision's patch
(``eco/bound_reset.patch``), which make applies to a copy. From a clean
checkout of ``59c63ca`` with an empty ``build/``, ``make signoff`` rebuilt the
four levels to their filled GDS and passed the whole sign-off of each, with
the kit's density rules, and the project's own checks; then
``signoff run --release`` passed on each level, one at a time (run record
``runs/2026-12-26-release-1.4.rst``). Its layouts equal those of the dev
builds of ``0d96d79`` byte for byte. The first candidate, ``74b5ac0``,
stopped in its clean run at ``tsq_metal``'s hand-off views, whose inputs
include the metal report that only the dev build had made; ``59c63ca`` makes
the report first and changes no layout input.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Whole run (checks passed)
     - Release run
     - Period
     - Setup, slow, sign-off / fill counted
     - Hold, fast, sign-off / fill counted
     - Power
   * - closed design
     - ``signoff/tsq.toml``
     - SIGNOFF PASS, 31
     - SIGNOFF PASS, 31
     - 8.474 ns
     - +1.214 / +1.087 ns
     - +0.078 / +0.087 ns
     - 21.05 mW
   * - ECO at the updated kit
     - ``signoff/tsq_eco.toml``
     - SIGNOFF PASS, 32
     - SIGNOFF PASS, 32
     - 8.474 ns
     - +0.915 / +0.780 ns
     - +0.079 / +0.089 ns
     - 21.27 mW
   * - metal-only revision of the ECO level
     - ``signoff/tsq_metal.toml``
     - SIGNOFF PASS, 32
     - SIGNOFF PASS, 32
     - 8.474 ns
     - +0.915 / +0.780 ns
     - +0.079 / +0.089 ns
     - 21.27 mW
   * - 133 MHz grade, updated kit
     - ``signoff/tsq_133.toml``
     - SIGNOFF PASS, 31
     - SIGNOFF PASS, 31
     - 7.5 ns
     - +0.379 / +0.230 ns
     - +0.080 / +0.086 ns
     - 22.51 mW

Sign-off's extraction reads no metal fill, so its slack leaves the fill out.
The "fill counted" figures are the worse of two final reports of the flow,
one with the fill as grounded wiring and one with the router's extraction,
which counts it as floating metal. ``make check-fill-timing`` holds that worse
figure to zero slack and no slew, capacitance or fanout violator in both
modes of the four levels, in place of sign-off (``signoff/pending``, row
``fill_timing``, a tool item).

Which levels carry the change
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - ``BOUND`` after a fabric reset
     - Spares
   * - ``tsq``
     - frozen
     - 0
     - 49 clusters, 833 cells, 1.58% of the cell area
   * - ``tsq_eco``
     - frozen
     - 0
     - the closed design's, through the kit ECO
   * - ``tsq_metal``
     - patched
     - 4
     - the ECO level's; ``spare_34_inv_2_1`` and ``spare_22_inv_2_0`` in use
   * - ``tsq_133``
     - patched
     - 4
     - 49 clusters of its own, 1.55% of the cell area

Against release 1.3
-------------------

Figures of the whole runs of the clean build against release 1.3's release
runs. ``tsq_eco`` and ``tsq_metal`` share the closed design's spares; the
grade has its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsq`` 1.3
     - ``tsq`` 1.4
     - ``tsq_eco`` 1.3
     - ``tsq_eco`` 1.4
     - ``tsq_metal`` 1.4
     - ``tsq_133`` 1.3
     - ``tsq_133`` 1.4
   * - placed cells
     - 38,918
     - 40,677
     - 38,918
     - 40,678
     - 40,678
     - 41,685
     - 41,279
   * - standard-cell area (um2)
     - 656,450
     - 674,099
     - 656,481
     - 674,120
     - 674,120
     - 684,843
     - 688,692
   * - spare cells (share of the area)
     - none
     - 833 (1.58%)
     - none
     - 833 (1.58%)
     - 833 (1.58%), 2 in use
     - none
     - 833 (1.55%)
   * - worst register to its nearest cluster
     - n/a
     - 138.6 um
     - n/a
     - 138.6 um
     - 138.6 um
     - n/a
     - 137.5 um
   * - power at the workload (clock network)
     - 20.57 (3.20) mW
     - 21.05 (3.62) mW
     - 20.78 (3.30) mW
     - 21.27 (3.72) mW
     - 21.27 (3.72) mW
     - 22.67 (4.34) mW
     - 22.51 (4.14) mW
   * - hold buffers (share of the area)
     - 0.80%
     - 1.08%
     - 0.80%
     - 1.08%
     - 1.08%
     - 1.98%
     - 0.84%
   * - static IR drop
     - 0.083%
     - 0.071%
     - 0.085%
     - 0.074%
     - 0.074%
     - 0.076%
     - 0.063%
   * - instances changed against the level below
     - n/a
     - n/a
     - n/a
     - 1 added, 6 resized
     - none; 2 spares rewired
     - n/a
     - n/a

The closed design's and ECO level's power rose with a larger clock tree; its
growth is traced in ``runs/2026-12-25-spares.rst`` and
``runs/2026-12-26-tree-power.rst``. The grade's hold buffers fell from 1,848
to 784 and its clock network's power from 4.34 to 4.14 mW; its layout was
rebuilt with the spares and its power is now taken at the patched RTL's
workload, and the cause of these two changes was not traced.

Changes since release 1.3
-------------------------

- **Spare cells.** 49 clusters of 17 cells in the closed design and in the
  grade: the plan's cluster plus ``a221oi_1``, chosen from the gate types of
  the synthesized netlist (specification, section "Spare cells"). They are
  placed after global placement at points chosen from the register
  positions, with the fetch channel and the lane channels covered on purpose,
  and legalized by detailed placement (``flow/spare_points.py``,
  ``flow/spares.tcl``). Gates are dont_touch with their inputs on the shared
  tie cells; flops are ordinary scan flops with D tied low, on the clock
  branch of their nearest register of the same clock, stitched by location.
  ``make spare-distance`` reports each register's distance to its nearest
  cluster and the spares' share of the area, in ``make signoff`` for every
  level; ``make spare-picture`` draws the clusters. Run record
  ``runs/2026-12-25-spares.rst``.
- **The revision.** ``eco/bound_reset.patch`` changes the RTL (bit 2 of
  ``bound`` stored as its complement in a flop that resets to zero), the
  reference model and the vector generator; ``make revision`` applies it to
  ``build/revision/`` and regenerates the twelve runs' vectors at 8.474 ns
  and at 7.5 ns. The ``resets`` run shows ``BOUND`` reading 4 after each
  fabric reset and exactly four fragment picks passing a ready vertex quad;
  the same vectors fail on the frozen RTL (``make revision-fails``, in
  ``make ci``).
- **The metal-only revision.** ``eco/metal.mk`` edits the connections of two
  spare inverters found by query, routes only the six changed nets, splices
  the new wiring into the DEF, patches the start GDS with fill redrawn only
  near the new wires, and writes the instance-change and mask report
  (``make metal-report``): no instance added, removed, moved or resized;
  eight masks to make again, Metal2 to Metal5 and Via1 to Via4.
  ``signoff/tsq_metal.toml`` holds the base layers, pins, pin order, outline,
  ports and TopVia1 to TopMetal2 to the ECO level's final database under
  sign-off's ``frozen`` check. Run record
  ``runs/2026-12-25-metal-revision.rst``.
- **Each level judged at its own clock.** ``design_133.json`` (7.5 ns, the
  grade's constraints, the twelve runs on its own vectors) and
  ``design_metal.json`` (the patched RTL and its vectors at 8.474 ns). The
  grade's power workload override is gone. CI runs sign-off's early check on
  every level: the closed design's placed DEF and the other three levels'
  synthesized netlists.
- **Views and documents.** Hand-off views of the four levels in ``views/``;
  the specification's spare section, the reset behaviour and ``BOUND`` per
  level; interface and integration notes; review rows M1 to M9.

Open
----

- The recovery targets of workload power are missed with the spares:
  21.05 mW on the closed design against 21.0 mW, and 21.27 mW on the ECO
  level (and ``tsq_metal``) against 21.2 mW (``signoff/pending``, row
  ``recovery_power``). The ungated parts of the clock tree grew; three
  attempts missed (``runs/2026-12-25-spares.rst``,
  ``runs/2026-12-26-tree-power.rst``).
- The recovery targets of cell count and cell area of the closed design stay
  missed (rows ``recovery_cells`` and ``recovery_area``), now 40,677 cells and
  674,099 um2 with the 833 spare cells.
- Sign-off's extraction reads no fill (tool item above).
- Sign-off's ``frozen`` figure counts 7 rerouted nets for ``tsq_metal``; the
  DEFs that it compares differ in the six nets of the metal report, and the
  seventh is not identified.
- The static IR drop is measured with a feed at every TopMetal2 pin, not at
  the chip's bumps.
- The SRAMs are black boxes to DRC and LVS, and no LVS reads the fill layers.
- Two control mutants, slot clock-gate enables stuck at 1, change no output
  and survive (proved by ``make proof-clock-gates``).
- Sign-off's rtl check settles six compare points by random simulation.
- A spare flop runs only while the clock gate of its neighbouring register is
  open; a change that needs a free-running flop must also move its clock pin
  in metal.
