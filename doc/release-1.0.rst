Release 1.0
===========

Release 1.0 of ``tsq`` is commit ``b28a748``, with the RTL frozen at
``1c24e1d``. From a clean checkout of that commit with an empty ``build/``,
``make signoff`` rebuilt both levels to GDS and passed the whole sign-off of
each and the project's own checks, ``make handoff`` built the views, and
``signoff run --release`` passed on both levels (run record
``runs/2026-12-24-release.rst``).

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power
   * - closed design
     - ``signoff/tsq.toml``
     - SIGNOFF PASS
     - +1.139 ns
     - +0.081 ns
     - 21.57 mW
   * - ECO at the updated kit
     - ``signoff/tsq_eco.toml``
     - SIGNOFF PASS
     - +0.872 ns
     - +0.085 ns
     - 21.79 mW

Views
-----

``make handoff`` writes the views of each level into ``build/handoff/tsq`` and
``build/handoff/tsq_eco``: GDS, LEF abstract, final netlist, the resolved
constraints of both modes, timing models at the slow, typical and fast
corners, SPEF at the maximum, typical and minimum RC corners, the ECO's
instance-change report and a manifest with checksums. The abstract, the
constraints and the models are also committed in ``views/``. The integration
notes describe each file and how to read it.

Open
----

- Metal and active density: the released GDS has filler cells but no metal
  fill, and the kit's density rules fail on Activ, Metal1 to Metal5,
  TopMetal1 and TopMetal2 (run record "Hand-off views of both levels").
  Density is not part of either sign-off configuration. ``make fill``, added
  after the release commit, fills a copy of the main level's GDS so that it
  passes the density rules, the DRC and LVS in runs of its own (run record
  "Metal and active fill"); that copy is not signed off and no timing counts
  the fill.
- The static IR drop is measured with a feed at every TopMetal2 pin, not at
  the chip's bumps.
- The SRAMs are black boxes to DRC and LVS.
- Two control mutants, slot clock-gate enables stuck at 1, change no output
  and survive (run record "Mutant check with the compare run").
