Clean rebuild and release runs of release 1.1
=============================================

Commit ``22b10e7`` was cloned into a new checkout beside this one, with an
empty ``build/``, and ``make signoff`` ran there once (17:27 to 19:41, 134
minutes on eight threads). It synthesized and laid out the main level, filled
the repaired layout and ran the fill repair round, filled the final layout
into its GDS and database, applied the kit update and ran both ECO rounds with
the layout filled again between and after them, built the ECO's change report
and the hand-off views of both levels with their checks, then ran the whole
sign-off, with the kit's density rules, and the project's own checks of each
level. Excerpt of its log::

    hand-off views of both levels pass
    PASS  lvs          12 of 12 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 2604 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults
    PASS setup: mean difference -0.0023 ns, largest -0.0084 ns, tolerance 0.05 ns
    PASS hold: mean difference +0.0002 ns, largest +0.0003 ns, tolerance 0.05 ns
    floorplan and scan checks: PASS, 0 failures
    SCAN PASS 9 chains
    RESET X PASS 8 control outputs known at 1473 edges
    build/flow/6_final.def hold buffers 809 area 6042.0 um2 of 687251.2 um2 standard-cell area, 0.88% (limit under 8%)
    banned cells: PASS
    PASS  lvs          12 of 12 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 2627 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults
    PASS setup: mean difference -0.0009 ns, largest -0.0087 ns, tolerance 0.05 ns
    PASS hold: mean difference +0.0008 ns, largest +0.0147 ns, tolerance 0.05 ns
    6_final functional setup: worst slack 0.983 ns ok
    6_final functional hold: worst slack 0.083 ns ok
    6_final shift setup: worst slack 3.525 ns ok
    6_final shift hold: worst slack 0.085 ns ok
    tsq_eco functional setup: worst slack 0.667 ns ok
    tsq_eco functional hold: worst slack 0.087 ns ok
    tsq_eco shift setup: worst slack 3.314 ns ok
    tsq_eco shift hold: worst slack 0.088 ns ok
    added 0, removed 0, resized 5: 5 of 41000 standard-cell instances (0.01%, limit under 10%)
    change report: PASS
    both levels and their own checks pass

The agreement lines compare the flow's reports without fill with sign-off, and
the ``6_final`` and ``tsq_eco`` lines are ``make check-fill-timing``, on the
reports that count the fill. The rebuilt layouts equal those of the build in
the fill-in-database record: its stage reports and the fill repair round's
DEF were compared and are identical, and the committed views equalled the
rebuilt ones (``rebuilt`` passed, 6 of 6 on each level). ``record`` passed on
both levels against the figures of release 1.0, all within its 2%.

Figures
-------

Sign-off's figures leave the fill out, since its extraction reads no fill
shapes; the rows marked "fill counted" are the flow's final reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed design
     - ECO, updated kit
   * - Setup slack, func, slow (sign-off)
     - +1.139 ns
     - +0.872 ns
   * - Setup slack, func, slow, fill counted
     - +0.983 ns
     - +0.667 ns
   * - Hold slack, fast / slow (sign-off)
     - +0.081 / +0.296 ns
     - +0.082 / +0.282 ns
   * - Hold slack, fast, fill counted
     - +0.083 ns
     - +0.087 ns
   * - Clock skew / port skew
     - 0.224 / 0.110 ns
     - 0.237 / 0.118 ns
   * - Power, workload
     - 21.57 mW
     - 21.79 mW
   * - Static IR drop
     - 0.054%
     - 0.057%
   * - Standard cells, area, utilization
     - 41,000, 687,257 um2, 55.9%
     - 41,000, 687,269 um2, 55.9%
   * - Coverage, lines / branches
     - 100% / 98.3%
     - 100% / 98.3%
   * - Mutants caught, drawn / control
     - 100% / 90%
     - 100% / 90%
   * - DRC with density, LVS
     - clean (drc 2,604 s, lvs 1,179 s)
     - clean (drc 2,627 s, lvs 1,294 s)

Densities of the filled GDS, from sign-off's density run:

=========  ==============  =========  =========
Layer      Closed design   ECO        Bounds
=========  ==============  =========  =========
Activ      39.42%          39.42%     35 to 55%
Metal1     47.97%          47.97%     35 to 60%
Metal2     42.56%          42.56%     35 to 60%
Metal3     42.25%          42.28%     35 to 60%
Metal4     48.91%          48.90%     35 to 60%
Metal5     54.15%          54.12%     35 to 60%
TopMetal1  45.49%          45.49%     25 to 70%
TopMetal2  47.55%          47.55%     25 to 70%
=========  ==============  =========  =========

Release runs
------------

In the same checkout, ``signoff run --release`` ran once for each level, each with its own
``--out``. A release of over 10,000 cells leaves out the kit's extra DRC
rules, which the whole runs above had included; the density rules ran::

    signoff run signoff/tsq.toml --release --out build/signoff/release_tsq -j 8       (19:47 to 20:11)
    PASS  lvs          12 of 12 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/tsq_eco.toml --release --out build/signoff/release_tsq_eco -j 8   (20:11 to 20:37)
    PASS  frozen       5 of 5 items passed, 459 s
    PASS  lvs          12 of 12 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults

A first attempt with ``--release --record`` was refused at once ("CI and
releases compare figures with the record; write it in a run of your own").
The figures were then recorded in runs of their own, beside the first release
run: ``signoff run NAME.toml --only
bench,placement,exceptions,slack,constrained,sdc,power,size,routing --record``
for each level (9 checks passed on each, 897 and 867 s). They moved the
recorded cell area, power, setup slack and wire length by under 0.01% from
release 1.0's, and ``runs/signoff.csv`` is that file.

Both levels pass the release bars, so commit ``22b10e7`` is declared release
1.1 (``doc/release-1.1.rst``). The pending list holds one row, ``fill_timing``,
a tool item: sign-off's extraction reads no fill shapes, and
``make check-fill-timing`` (passed above) stands in for sign-off's slack with
the fill counted. Commits after ``22b10e7`` add records, documents, these figures
and a make target for the fill picture, and change no stage of the build.
