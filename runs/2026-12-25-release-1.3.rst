Clean rebuild of release 1.3's candidate
========================================

Commit ``7b08de2`` was cloned into a new checkout with an empty ``build/``, and
``make signoff`` ran there on eight threads from 09:30. It rebuilt the three
levels to their filled GDS and databases (the closed design, its ECO at the
updated kit and the 133 MHz grade ``tsq_133``), the ECO's change report and
the hand-off views of the three levels with their checks, then ran the whole
sign-off of each level, with the kit's density rules, and the project's own
checks of each.

Rebuild
-------

The stage DEFs of the three levels equal those of the dev builds byte for
byte: the closed design's and the ECO's final DEFs equal release 1.2's clean
build, and the grade's synthesized netlist, placed, routed and final DEFs
equal the dev build of the grade's run record. The hand-off views of every
level passed their checks.

Sign-off
--------

The run took 206 minutes and ended with exit 0. Excerpts of the log, in
order (closed design, ECO, grade)::

    hand-off views of every level pass
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  lvs          12 of 12 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 2546 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults
    PASS setup: mean difference -0.0014 ns, largest -0.0092 ns, tolerance 0.05 ns
    PASS hold: mean difference -0.0016 ns, largest -0.0017 ns, tolerance 0.05 ns
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  lvs          12 of 12 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 2900 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults
    PASS setup: mean difference -0.0006 ns, largest -0.0095 ns, tolerance 0.05 ns
    PASS hold: mean difference -0.0013 ns, largest -0.0014 ns, tolerance 0.05 ns
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  lvs          12 of 12 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 2448 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_133: 31 passed; not applicable: frozen, levels, faults
    PASS setup: mean difference -0.0004 ns, largest -0.0021 ns, tolerance 0.05 ns
    PASS hold: mean difference +0.0249 ns, largest +0.0249 ns, tolerance 0.05 ns
    the three levels and their own checks pass

Each level's flow reports agree with its sign-off within the 0.05 ns
tolerance on the 20 worst setup and hold endpoints; the floorplan and scan,
scan-shift, reset, hold-buffer and banned-cell checks pass on each level, the
ECO's change report passes (nine resized cells, 0.02%), and
``make check-fill-timing`` passes on the three levels (worst setup with the
fill counted +1.322, +1.053 and +0.299 ns; hold +0.068, +0.069 and
+0.093 ns). The grade's densities: Metal2 lowest at 45.10%, Metal5 highest at
56.27%. Its ``record`` check passed against the row recorded from the dev
build, so its figures are those of its run record.

Still to run
------------

The ``--release`` run of each level, each with its own ``--out``, and the
record runs of the 118 MHz levels on this clean build, have not run; release
1.3 is not declared until they pass.
