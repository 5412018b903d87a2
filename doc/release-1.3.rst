Release 1.3
===========

Release 1.3 of ``tsq`` is commit ``7b08de2``, with the RTL frozen at
``1c24e1d``. It adds the 133 MHz speed grade ``tsq_133`` of the same block for
the same slot: ``core_clk`` at 7.5 ns, a whole implementation from synthesis
to filled GDS on the kit as changed by the late kit update, with the same RTL,
outline, keep-out, pins, SRAM places, scan chains and grid as the 118 MHz
levels. The closed design and its ECO at the updated kit are rebuilt by the
changed flow to the same DEFs as release 1.2, byte for byte, and keep their
targets. From a clean checkout of ``7b08de2`` with an empty ``build/``,
``make signoff`` rebuilt the three levels to their filled GDS and passed the
whole sign-off of each, with the kit's density rules, and the project's own
checks; then ``signoff run --release`` passed on each level (run record
``runs/2026-12-25-release-1.3.rst``).

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Whole run
     - Release run
     - Period
     - Setup, slow, sign-off / fill counted
     - Hold, fast, sign-off / fill counted
     - Power
   * - closed design
     - ``signoff/tsq.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - 8.474 ns
     - +1.475 / +1.322 ns
     - +0.066 / +0.068 ns
     - 20.57 mW
   * - ECO at the updated kit
     - ``signoff/tsq_eco.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - 8.474 ns
     - +1.133 / +1.053 ns
     - +0.067 / +0.069 ns
     - 20.78 mW
   * - 133 MHz grade, updated kit
     - ``signoff/tsq_133.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - 7.5 ns
     - +0.384 / +0.299 ns
     - +0.075 / +0.093 ns
     - 22.67 mW

Sign-off's extraction reads no metal fill, so its slack leaves the fill out.
The "fill counted" figures are the worse of two final reports of the flow,
one with the fill as grounded wiring and one with the router's extraction,
which counts it as floating metal. ``make check-fill-timing`` holds that worse
figure to zero slack and no slew, capacitance or fanout violator in both
modes of the three levels, in place of sign-off (``signoff/pending``, row
``fill_timing``, a tool item).

The grade against release 1.2
-----------------------------

Figures of the whole sign-off runs of the clean build; the grade's power is
at its own workload at 7.5 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed design, 8.474 ns
     - Grade, 7.5 ns
   * - cells after synthesis
     - 30,590
     - 30,798
   * - placed cells
     - 38,918
     - 41,685
   * - standard-cell area
     - 656,450 um2
     - 684,843 um2
   * - power at the workload (clock network)
     - 20.57 mW (3.20 mW)
     - 22.67 mW (4.34 mW)
   * - wire length
     - 2.96 m
     - 3.16 m
   * - clock-tree buffers
     - 1,167
     - 1,352
   * - register clock latency, slow / fast
     - 2.54 / 1.00 ns
     - 2.98 / 1.17 ns
   * - hold buffers (share of cell area)
     - 710 (0.80%)
     - 1,848 (1.98%)
   * - port skew
     - 0.164 ns
     - 0.114 ns
   * - static IR drop
     - 0.083%
     - 0.076%

Changes since release 1.2
-------------------------

- **The grade.** Configuration ``signoff/tsq_133.toml`` over the locked
  ``signoff/tsq_133.limits.toml``; constraints ``constraints/tsq_133_func.sdc``
  and ``tsq_133_shift.sdc`` with the port budgets derived at 7.5 ns (3.37,
  3.01 and 3.72 ns) and the 7.0 ns crossing bound; its own build folder
  ``build/flow_133`` and make targets (``make grade-STAGE``). Its layout
  settings, each with its reason in the specification's section "Speed grade
  of 133 MHz (level tsq_133)": its own synthesis at 7.5 ns on the updated kit,
  a 1.5 ns SRAM clock lead in placement's timing before the tree is built, and
  a routed setup margin of 0.30 ns that covers the fill's loss on the select
  loop. Run record ``runs/2026-12-25-grade-133.rst``.
- **Constraints and flow.** ``constraints/tsq.sdc`` takes the core ports'
  budgets and the crossing bound from the mode files, and the flow takes a
  level's constraints, kit views and RC values from the environment
  (``flow/setup.tcl``); the 118 MHz levels' values are unchanged, and their
  DEFs equal release 1.2's.
- **Sign-off of three levels.** ``make signoff`` builds and signs off the three
  levels; fill-counted timing, the hand-off views and their checks, and the
  floorplan, scan, reset, hold-buffer and banned-cell checks cover the grade.
- **Tests of the grade's clock ratio.** ``make bench-133`` (in ``make ci``)
  runs the locked harness at 7.5 ns against 20 ns on vectors from the
  reference model: each reset alone and both together, resets in each cycle
  of the transfers between clocks, the first access after each reset, and the
  workload (issue rate 1.0000), with the core reset at the grade's minimum of
  nine cycles (``tests/grade_133``).
- **Reports.** ``make grade-path-classes`` and ``make grade-clock-tree`` (and
  ``path-classes``, ``clock-tree`` for the closed design) give the timing
  budget's path classes at any stage and the clock tree at slow and at fast.
- **Views.** ``views/tsq_133`` holds the grade's abstract, timing models at
  the three corners and SDC by mode. The views of the 118 MHz levels are
  those of release 1.2.
- **Documents.** The specification's grade section and nine-cycle reset, the
  grade's interface and integration notes, and review rows G1 to G6.

Open
----

- The recovery targets of cell count and cell area of the closed design stay
  missed (``signoff/pending``, rows ``recovery_cells`` and
  ``recovery_area``), as in release 1.2.
- Sign-off's extraction reads no fill (tool item above): tried again on the
  grade, sign-off's typical SPEF totals 618.55 pF, equal to the flow's
  extraction without the fill.
- The grade's tree latency (2.98 ns at slow) and hold buffers (1.98% of cell
  area) are higher than at 118 MHz, since its SRAM lead is larger; both are
  within their limits and reported.
- The static IR drop is measured with a feed at every TopMetal2 pin, not at
  the chip's bumps.
- The SRAMs are black boxes to DRC and LVS, and no LVS reads the fill layers.
- Two control mutants, slot clock-gate enables stuck at 1, change no output
  and survive (proved by ``make proof-clock-gates``).
- Sign-off's rtl check settles six compare points by random simulation.
- The three levels share one design description, whose flow constraints and
  first clock are the 118 MHz ones: sign-off's ``sdc`` check of the grade
  passes with a note that the description's flow constraints are not those of
  its main mode, and sign-off's bench runs the grade's RTL at 8.474 ns. The
  grade's runs at 7.5 ns against 20 ns are those of ``make bench-133``.
