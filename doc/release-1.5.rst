Release 1.5
===========

Release 1.5 of ``tsq`` is commit ``a53c8e4``. Its RTL, commit ``dbcda2a``,
holds the launch readies and the issue outputs low in every cycle in which
the core reset synchronizer's output is low. Up to release 1.4 the ready
registers and the issue register drove the ports alone, so in the cycle
whose closing edge gives the core its reset they still showed the state from
before the reset: a word offered on a launch link then was taken at that edge
and lost, and the issue port presented an operation that the same reset
drops. Every level carries the change: ``tsq`` and ``tsq_eco`` on the RTL
itself, ``tsq_metal`` and ``tsq_133`` with the BOUND reset patch applied to
it. The four levels were laid out again from that RTL with no layout script
or setting changed, on the frozen outline.

From a clean checkout of ``a53c8e4`` with an empty ``build/``,
``make signoff`` rebuilt the four levels to their filled GDS and passed the
whole sign-off of each, with the kit's density rules, and the project's own
checks; then ``signoff run --release`` passed on each level, one at a time
(run records ``runs/2026-12-26-reset-edge.rst`` and
``runs/2026-12-26-release-1.5.rst``). The clean build's layouts equal those
of the dev build of the same RTL byte for byte.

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
     - +0.615 / +0.538 ns
     - +0.074 / +0.089 ns
     - 21.05 mW
   * - ECO at the updated kit
     - ``signoff/tsq_eco.toml``
     - SIGNOFF PASS, 32
     - SIGNOFF PASS, 32
     - 8.474 ns
     - +0.278 / +0.184 ns
     - +0.079 / +0.093 ns
     - 21.28 mW
   * - metal-only revision of the ECO level
     - ``signoff/tsq_metal.toml``
     - SIGNOFF PASS, 32
     - SIGNOFF PASS, 32
     - 8.474 ns
     - +0.278 / +0.184 ns
     - +0.079 / +0.093 ns
     - 21.28 mW
   * - 133 MHz grade, updated kit
     - ``signoff/tsq_133.toml``
     - SIGNOFF PASS, 31
     - SIGNOFF PASS, 31
     - 7.5 ns
     - +0.342 / +0.226 ns
     - +0.089 / +0.075 ns
     - 22.14 mW

Sign-off's extraction reads no metal fill, so its slack leaves the fill out.
The "fill counted" figures are the worse of the flow's final reports with the
fill as grounded wiring and as floating metal; ``make check-fill-timing``
holds that figure to zero slack and no violator in both modes of the four
levels, in place of sign-off (``signoff/pending``, row ``fill_timing``, a
tool item).

Against release 1.4
-------------------

Figures of the whole runs of the two clean builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsq`` 1.4
     - ``tsq`` 1.5
     - ``tsq_eco`` 1.4
     - ``tsq_eco`` 1.5
     - ``tsq_metal`` 1.5
     - ``tsq_133`` 1.4
     - ``tsq_133`` 1.5
   * - cells after synthesis
     - 30,590
     - 30,963
     - 30,590
     - 30,963
     - 30,907
     - 30,852
     - 31,190
   * - placed cells
     - 40,677
     - 40,763
     - 40,678
     - 40,764
     - 40,764
     - 41,279
     - 41,729
   * - standard-cell area (um2)
     - 674,099
     - 677,192
     - 674,120
     - 677,223
     - 677,223
     - 688,692
     - 685,424
   * - setup slack at sign-off
     - +1.214 ns
     - +0.615 ns
     - +0.915 ns
     - +0.278 ns
     - +0.278 ns
     - +0.379 ns
     - +0.342 ns
   * - power at the workload (clock network)
     - 21.05 (3.62) mW
     - 21.05 (3.47) mW
     - 21.27 (3.72) mW
     - 21.28 (3.57) mW
     - 21.28 (3.57) mW
     - 22.51 (4.14) mW
     - 22.14 (3.77) mW
   * - hold buffers (share of the area)
     - 1.08%
     - 0.82%
     - 1.08%
     - 0.82%
     - 0.82%
     - 0.84%
     - 1.07%
   * - spares: share, worst register
     - 1.58%, 138.6 um
     - 1.58%, 143.0 um
     - 1.58%, 138.6 um
     - 1.58%, 143.0 um
     - 1.58%, 143.0 um
     - 1.55%, 137.5 um
     - 1.56%, 138.8 um
   * - static IR drop
     - 0.071%
     - 0.071%
     - 0.074%
     - 0.073%
     - 0.073%
     - 0.063%
     - 0.083%
   * - instances changed against the level below
     - n/a
     - n/a
     - 1 added, 6 resized
     - 1 added, 11 resized
     - none; 2 spares rewired
     - n/a
     - n/a

The 133 AND gates are a small part of the change in the cell counts: the
synthesis result moved as a whole (``runs/2026-12-26-reset-edge.rst``). The
closed design and the ECO level lost setup slack in the select loop from the
ready registers at detailed routing; the cause was not found, and the targets
are met.

Changes since release 1.4
-------------------------

- **Core outputs in reset.** ``rtl/launch_unit.sv`` and ``rtl/issue_unit.sv``
  AND the ready registers and the issue register with the synchronized core
  reset. The reference model gives every core output as 0 while its
  synchronizer's output is 0. The locked testbench's generator stops when a
  word meets a ready that is not low, or ``issue_valid`` is not low, at an
  edge that resets the core; ``tests/cases/resets.vec`` and
  ``reset_core_crossing.vec`` come from the mended model, and
  ``make reset-edge-fails`` (in ``make ci``) shows both failing on a copy of
  the RTL without the gates.
- **Checks.** The floorplan and scan check reads the closed design's final
  DEF in ``make signoff``, as it reads the other levels' final DEFs.
- **Documents.** The specification and the interface state that every core
  output is low in each cycle in which the synchronizer's output is low, and
  settle six more cases: errors lost at a core reset, errors that appear after
  a fabric reset, ``ERROR``'s tag when a clear meets a new error,
  ``ahb_hrdata`` of an ERROR response, ``STATUS`` after a core reset, and the
  quads that still launch after ``CTRL.enable`` falls.

Open
----

The open items of release 1.4 stay open, with this release's figures in
``signoff/pending`` and the README: workload power over its recovery target
(21.05 mW against 21.0 mW, 21.28 mW against 21.2 mW), cell count and cell
area over theirs (40,763 cells, 677,192 um2), sign-off's extraction without
fill (a tool item), sign-off's count of 7 rerouted nets for ``tsq_metal``
against the 6 of the metal report, the IR feed at every TopMetal2 pin, the
SRAMs as black boxes, the two surviving control mutants, six rtl points by
random simulation, and the spare flops' clock. New: the lower setup slack of
the 118 MHz levels, whose cause was not found.
