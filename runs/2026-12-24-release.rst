Clean rebuild and release run
=============================

Commit ``b28a748`` was cloned into a new checkout beside this one, with an
empty ``build/``, and ``make signoff`` ran there once (05:40 to 07:18, 98
minutes on eight threads). It synthesized and laid out the main level to GDS,
applied the kit update and ran both ECO rounds, built the ECO's change report
and the hand-off views of both levels with their checks, then ran the whole
sign-off and the project's own checks of each level::

    hand-off views of both levels pass
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults
    PASS setup: mean difference -0.0023 ns, largest -0.0084 ns, tolerance 0.05 ns
    PASS hold: mean difference +0.0002 ns, largest +0.0003 ns, tolerance 0.05 ns
    floorplan and scan checks: PASS, 0 failures
    SCAN PASS 9 chains
    RESET X PASS 8 control outputs known at 1473 edges
    hold buffers: PASS
    banned cells: PASS
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults
    PASS setup: mean difference -0.0009 ns, largest -0.0087 ns, tolerance 0.05 ns
    PASS hold: mean difference +0.0001 ns, largest +0.0002 ns, tolerance 0.05 ns
    change report: PASS
    both levels and their own checks pass

The rebuilt layouts were the same as those of the recorded runs: every
recorded figure matched (``record`` passed on both levels), the committed
views equalled the rebuilt ones byte for byte (``rebuilt`` passed, 6 of 6 on
each level), and the ECO again resized the same two buffers.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Closed design
     - ECO, updated kit
   * - Setup slack, func, slow
     - +1.139 ns
     - +0.872 ns
   * - Hold slack, fast / slow
     - +0.081 / +0.296 ns
     - +0.085 / +0.307 ns
   * - Clock skew / port skew
     - 0.225 / 0.110 ns
     - 0.241 / 0.118 ns
   * - Power, workload
     - 21.57 mW
     - 21.79 mW
   * - Static IR drop
     - 0.054%
     - 0.057%
   * - Standard cells, area, utilization
     - 41,000, 687,251 um2, 55.9%
     - 41,000, 687,255 um2, 55.9%
   * - Coverage, lines / branches
     - 100% / 98.3%
     - 100% / 98.3%
   * - Mutants caught, drawn / control
     - 100% / 90%
     - 100% / 90%
   * - DRC, LVS
     - clean (drc 2,545 s, lvs 1,044 s)
     - clean (drc 2,329 s, lvs 1,134 s)

``make handoff`` in the same checkout then found every view up to date.

Release runs
------------

In the same checkout, ``signoff run --release`` ran once for each level, each
with its own ``--out``. A release of over 10,000 cells leaves out the kit's
extra DRC rules, which the whole runs above had included::

    signoff run signoff/tsq.toml --release --out build/signoff/release_tsq -j 12      (07:23 to 07:46)
    PASS  drc          3 of 3 items passed, 982 s
    PASS  lvs          12 of 12 items passed, 977 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/tsq_eco.toml --release --out build/signoff/release_tsq_eco -j 12   (07:47 to 08:01)
    PASS  drc          3 of 3 items passed, 873 s
    PASS  lvs          12 of 12 items passed, 872 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults

Both levels pass the release bars, so commit ``b28a748`` is declared release
1.0 (``doc/release-1.0.rst``). The metal fill (``make fill``) came after that
commit and is not part of the release.
