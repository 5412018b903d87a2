Clean rebuild and release runs of release 1.4
=============================================

First candidate
---------------

Commit ``74b5ac0`` was cloned into a new checkout with an empty ``build/``
and ``make signoff`` started there on eight threads at 23:11. It rebuilt the
four levels, then stopped making the hand-off views of ``tsq_metal``::

    sha256sum: build/metal/metal_report.txt: No such file or directory
    tsq_metal: inputs missing
    make[1]: *** [flow/handoff.mk:65: build/handoff/tsq_metal.inputs] Error 1

The level's hand-off carries the metal report, which the recipe made only at
its end; the dev build had it from an earlier ``make metal-report``. Without
the views, ``tsq_metal``'s ``rebuilt`` check would fail too, so the run was
stopped during the closed design's sign-off. Commit ``59c63ca`` makes the
report with the revision, before the hand-off, and changes no layout input.
In the stopped run's checkout, moved to ``59c63ca``, the fixed steps
(``make metal metal-gds metal-synth metal-report revision``, then
``make handoff handoff-check``) passed on the layouts that it had built, and
its views of all four levels equal the committed ``views/`` files.

Rebuild
-------

Commit ``59c63ca`` was cloned into a new checkout with an empty ``build/``,
and ``make signoff`` ran there on eight threads from 00:11 to 03:15 (11,005
s) and ended with exit 0. It rebuilt the four levels to their filled GDS and
databases: the closed design with its spares, its ECO at the updated kit, the
133 MHz grade with its own spares and the patched RTL, and the metal-only
revision on the ECO level's database; then the ECO's change report, the
metal report, the hand-off views of the four levels with their checks, the
whole sign-off of each level with the kit's density rules, and the project's
own checks of each.

The stage files of the clean build equal the dev builds of ``0d96d79`` (the
builds of ``runs/2026-12-25-spares.rst`` and
``runs/2026-12-25-metal-revision.rst``) byte for byte: the closed design's
final DEF and netlist, the ECO level's DEF and netlist, the grade's
synthesized netlist and final DEF, and the revision's synthesized netlist,
DEF, netlist and metal report. The four final GDS files equal the dev builds'
apart from the dates in their headers (``scripts/gds_compare.py``).

Sign-off
--------

Excerpts of the log, in order (closed design, ECO, grade, revision)::

    hand-off views of every level pass
    PASS  lvs          12 of 12 items passed, 756 s
    PASS  drc          3 of 3 items passed, 1832 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults
    PASS setup: mean difference -0.0008 ns, largest -0.0029 ns, tolerance 0.05 ns
    PASS hold: mean difference +0.0134 ns, largest +0.0300 ns, tolerance 0.05 ns
    spare distance: 5403 registers, mean 63.6 um, worst 138.6 um (... to cluster 40), limit 150 um
    PASS  frozen       5 of 5 items passed, 306 s
    PASS  lvs          12 of 12 items passed, 793 s
    PASS  drc          3 of 3 items passed, 1927 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults
    added 1, removed 0, resized 6: 7 of 40677 standard-cell instances (0.02%, limit under 10%)
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  rtl          7 of 7 items passed, 677 s
    PASS  lvs          12 of 12 items passed, 813 s
    PASS  drc          3 of 3 items passed, 1858 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_133: 31 passed; not applicable: frozen, levels, faults
    spare distance: 5403 registers, mean 65.8 um, worst 137.5 um (... to cluster 13), limit 150 um
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  frozen       9 of 9 items passed, 292 s
    PASS  rtl          7 of 7 items passed, 680 s
    PASS  lvs          12 of 12 items passed, 834 s
    PASS  drc          3 of 3 items passed, 1898 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_metal: 32 passed; not applicable: levels, faults
    chain 8 clock fab_clk length 151 spare 1 inverted 1 ...
    nets changed: 6 (bound_2_data_inverted bound_2_value net18322 shared_tie_860_net shared_tie_979_net u_fabric.u_regs.bound\[2\])
    masks to be made again: 8 (Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4)
    metal report: PASS
    the four levels and their own checks pass

On each level the flow's reports agree with sign-off within the 0.05 ns
tolerance on the 20 worst setup and hold endpoints, and the floorplan and
scan check, the spare distance, the scan shift of the nine chains, the
four-state reset check, the hold buffers (1.08%, 1.08%, 0.84% and 1.08%)
and the banned cells pass. ``make check-fill-timing`` passes on the four
levels: worst setup with the fill counted +1.087, +0.780, +0.230 and
+0.780 ns, worst hold at fast +0.087, +0.089, +0.086 and +0.089 ns.

The ``record`` check passed on every level against ``runs/signoff.csv``,
which was recorded from the dev builds, so the file holds the figures of the
clean build. No record run was made on it.

The ``fill_timing`` tool item was tried again: the closed design's typical
SPEF in this run totals 529.51 pF, equal to the flow's extraction without the
fill; sign-off is at version 1.6d.

Release runs
------------

In the same checkout, ``signoff run --release`` ran once for each level, one
at a time, each with its own ``--out``::

    signoff run signoff/tsq.toml --release --out build/signoff/release_tsq -j 8              (03:15 to 03:33)
    PASS  lvs          12 of 12 items passed, 805 s
    PASS  drc          3 of 3 items passed, 1080 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/tsq_eco.toml --release --out build/signoff/release_tsq_eco -j 8      (03:33 to 03:55)
    PASS  lvs          12 of 12 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1328 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults
    signoff run signoff/tsq_133.toml --release --out build/signoff/release_tsq_133 -j 8      (03:55 to 04:16)
    PASS  lvs          12 of 12 items passed, 975 s
    PASS  drc          3 of 3 items passed, 1232 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_133: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/tsq_metal.toml --release --out build/signoff/release_tsq_metal -j 8  (04:16 to 04:36)
    PASS  frozen       9 of 9 items passed, 335 s
    PASS  lvs          12 of 12 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_metal: 32 passed; not applicable: levels, faults

The release runs' figures equal those of the whole runs: setup +1.214,
+0.915, +0.379 and +0.915 ns, hold at fast +0.078, +0.079, +0.080 and
+0.079 ns, power 21.05, 21.27, 22.51 and 21.27 mW, and ``nets_rerouted`` 7
for ``tsq_metal``. Their DRC notes that the kit's extra rules were not run,
as for every release of over 10,000 cells.

Commit ``59c63ca`` is release 1.4 (``doc/release-1.4.rst``).
