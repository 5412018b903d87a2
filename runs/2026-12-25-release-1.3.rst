Clean rebuild and release runs of release 1.3
=============================================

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

Release runs
------------

In the same checkout, ``signoff run --release`` ran once for each level, one
at a time, each with its own ``--out``::

    signoff run signoff/tsq.toml --release --out build/signoff/release_tsq -j 8          (13:10 to 13:30)
    PASS  lvs          12 of 12 items passed, 881 s
    PASS  drc          3 of 3 items passed, 1180 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/tsq_eco.toml --release --out build/signoff/release_tsq_eco -j 8  (13:30 to 13:53)
    PASS  lvs          12 of 12 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 1392 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults
    signoff run signoff/tsq_133.toml --release --out build/signoff/release_tsq_133 -j 8  (13:53 to 14:19)
    PASS  lvs          12 of 12 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 1544 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_133: 31 passed; not applicable: frozen, levels, faults

The release runs' figures equal those of the whole runs above: setup
+1.475, +1.133 and +0.384 ns, hold at fast +0.066, +0.067 and +0.075 ns,
power 20.57, 20.78 and 22.67 mW. Their DRC notes that the kit's extra rules
were not run, as for every release of over 10,000 cells.

The ``fill_timing`` tool item was tried again on these runs: the closed
design's typical SPEF from its release run totals 515.89 pF, the figure of
release 1.2 and of the flow's extraction without the fill; sign-off is at
version 1.6d, as in the earlier trials.

Record
------

Then ``runs/signoff.csv`` was recorded anew for the three levels on the same
clean build, one level at a time (14:23 to 14:48)::

    signoff run signoff/NAME.toml --only bench,placement,exceptions,slack,constrained,sdc,power,size,routing --record --out build/signoff/record_NAME -j 8
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Sign-off refuses ``--release`` together with ``--record``, so the record has
runs of its own. The file came out byte for byte as committed, for all three
levels: the rows of the 118 MHz levels (recorded on release 1.2's dev build)
and the grade's (recorded on its dev build) hold the clean build's figures.

The grade's ``sdc`` check, here and in the whole and release runs, passes
with a note: "the design's flow.sdc names constraints/tsq_func.sdc, which the
main [[mode]] does not list". The three levels share the design description,
whose flow constraints and first clock are those of the 118 MHz levels; the
grade's configuration lists its own constraints for both modes, and those are
what its flow read. Sign-off's bench therefore runs the grade's RTL at
8.474 ns, the locked bench's period; the runs at 7.5 ns are those of
``make bench-133``.

Commit ``7b08de2`` is release 1.3 (``doc/release-1.3.rst``).
