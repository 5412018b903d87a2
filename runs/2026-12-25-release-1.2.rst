Clean rebuild and release runs of release 1.2
=============================================

Each candidate commit was cloned into a new checkout beside this one, with an
empty ``build/``, and ``make signoff`` ran there on eight threads. It rebuilds
both levels to their filled GDS and databases, the ECO's change report and the
hand-off views with their checks, then runs the whole sign-off of each level,
with the kit's density rules, and the project's own checks.

First candidates
----------------

The run of ``7a2601e`` was stopped in its flow stages, because its committed
views were those of release 1.1 and sign-off's ``rebuilt`` check holds them
to the fresh build. The views were rebuilt (``f4104b9``). Sign-off's
``record`` check then had to be renewed too, since the recovery moved cell
area, power and setup slack by more than its 2%: ``--only ... --record`` on
the dev build of ``f4104b9`` (identical stage DEFs) wrote ``runs/signoff.csv``
(``c83e2fa``).

The run of ``c83e2fa`` (00:40 to 02:00 for the closed design) passed 30 of
sign-off's checks on the closed design, ``rebuilt`` and ``record`` among them,
and failed one::

    FAIL  drc          3 of 4 items passed, 2546 s
            fail rule/M5Fil.b: 2 of 'Min. Metal5:filler space = 0.42' at (1148.09, 337.65) in tsq
    SIGNOFF FAIL tsq (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults

Two Metal5 fill boxes stood 0.32 um apart in x and 0.26 um in y, 0.41 um
corner to corner: a 1 x 1 um box of the last fill pattern had been placed in
the cut corner of the margin that the fill tool leaves round a 5 x 2 um box of
the first. The fill checked spaces within each pattern only. The ECO level's
GDS had the same pair. The fill now checks the space over all patterns of a
layer and drops one box of each close pair, and the fill check holds every
fill layer to its fill space, with such a pair in its failing case
(``ea74028``). The run was stopped before the ECO level's sign-off.

Release candidate
-----------------

The run of ``ea74028`` started at 02:05. Its flow stages repeated those of the
dev build to the byte up to the final unfilled DEF (``5_3_route_eco``,
``5_5_fill_repair`` and ``6_0_unfilled`` compared), so every figure of the
layout but the fill is that of the recovery record. The fill check, now with
the fill spaces, passed at every fill stage. Excerpt of its log for the closed
design::

    hand-off views of both levels pass
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  lvs          12 of 12 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 2335 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults
    PASS setup: mean difference -0.0014 ns, largest -0.0092 ns, tolerance 0.05 ns
    PASS hold: mean difference -0.0016 ns, largest -0.0017 ns, tolerance 0.05 ns

Densities of the closed design's filled GDS, from sign-off's density run:

=========  ==============  =========
Layer      Closed design   Bounds
=========  ==============  =========
Activ      39.24%          35 to 55%
Metal1     48.34%          35 to 60%
Metal2     45.84%          35 to 60%
Metal3     46.01%          35 to 60%
Metal4     50.47%          35 to 60%
Metal5     56.43%          35 to 60%
TopMetal1  45.49%          25 to 70%
TopMetal2  47.55%          25 to 70%
=========  ==============  =========

Metal2 to Metal5 are 2 to 4 points denser than in release 1.1, where the
placement was spread over more of the core.

The ECO level and the own checks followed; ``make signoff`` ended at 04:04
(7,184 s) with exit 0::

    PASS  frozen       5 of 5 items passed, 459 s
    PASS  lvs          12 of 12 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 2311 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults
    functional setup: worst slack 1.322 ns (6_final 1.322, 6_final_floating 1.399) ok
    functional hold: worst slack 0.068 ns (6_final 0.070, 6_final_floating 0.068) ok
    functional setup: worst slack 1.053 ns (tsq_eco 1.069, tsq_eco_floating 1.053) ok
    functional hold: worst slack 0.069 ns (tsq_eco 0.071, tsq_eco_floating 0.069) ok
    build/eco/tsq_eco.def hold buffers 710 area 5229.1 um2 of 656459.0 um2 standard-cell area, 0.80% (limit under 8%)
    added 0, removed 0, resized 9: 9 of 38918 standard-cell instances (0.02%, limit under 10%)
    change report: PASS
    both levels and their own checks pass

The ECO level's densities equal the closed design's but Metal4 (50.46%).
Sign-off's figures of both levels equal those of the dev build in the recovery
record: 38,918 cells, 656,450 and 656,481 um2, 20.57 and 20.78 mW, setup
+1.475 and +1.133 ns, hold at fast +0.066 and +0.067 ns, IR drop 0.083% and
0.085%.

Release runs
------------

In the same checkout, ``signoff run --release`` ran once for each level, each
with its own ``--out``::

    signoff run signoff/tsq.toml --release --out build/signoff/release_tsq -j 8         (04:05 to 04:25)
    PASS  lvs          12 of 12 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1226 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/tsq_eco.toml --release --out build/signoff/release_tsq_eco -j 8 (04:25 to 04:52)
    PASS  lvs          12 of 12 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 1604 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults

Commit ``ea74028`` is release 1.2 (``doc/release-1.2.rst``). ``runs/signoff.csv``
holds the figures recorded on the dev build of ``f4104b9``, which the whole
runs' ``record`` check found within its 2% on both levels. The same
``--only ... --record`` runs on the clean build afterwards (16 and 15 min)
left the file byte for byte as committed.
