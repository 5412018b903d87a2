Clean rebuild and release runs of release 1.5
=============================================

Rebuild
-------

Commit ``a53c8e4`` was cloned into a new checkout with an empty ``build/``,
and ``make signoff`` ran there on eight threads from 11:55 to 13:46 (6,681
s) and ended with exit 0. It rebuilt the four levels to their filled GDS and
databases from the RTL of ``dbcda2a``: the closed design, its ECO at the
updated kit, the 133 MHz grade on the patched RTL, and the metal-only
revision on the ECO level's database; then the ECO's change report, the
metal report, the hand-off views of the four levels with their checks, the
whole sign-off of each level with the kit's density rules, and the project's
own checks of each.

The clean build's final DEFs and netlists of the four levels equal those of
the dev build in ``build/`` byte for byte (``sha256sum``), whose whole
sign-off runs with ``--record`` wrote ``runs/signoff.csv``
(``runs/2026-12-26-reset-edge.rst``). Between the two, commit ``0559d8c``
changed a comment of ``constraints/tsq.sdc``, which the clean build read.

Sign-off
--------

Excerpts of the log, in order (closed design, ECO, grade, revision)::

    nets changed: 6 (bound_2_data_inverted bound_2_value net14602 shared_tie_945_net shared_tie_946_net u_fabric.u_regs.bound\[2\])
    masks to be made again: 8 (Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4)
    hand-off views of every level pass
    PASS  lvs          12 of 12 items passed, 537 s
    PASS  drc          3 of 3 items passed, 1226 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults
    PASS setup: mean difference -0.0009 ns, largest -0.0018 ns, tolerance 0.05 ns
    PASS hold: mean difference +0.0013 ns, largest +0.0013 ns, tolerance 0.05 ns
    floorplan and scan checks: PASS, 0 failures
    spare distance: 5403 registers, mean 65.1 um, worst 143.0 um (... to cluster 8), limit 150 um
    build/flow/6_final.def hold buffers 743 area 5526.7 um2 of 677170.4 um2 standard-cell area, 0.82% (limit under 8%)
    PASS  frozen       5 of 5 items passed, 234 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults
    added 1, removed 0, resized 11: 12 of 40763 standard-cell instances (0.03%, limit under 10%)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_133: 31 passed; not applicable: frozen, levels, faults
    spare distance: 5403 registers, mean 65.9 um, worst 138.8 um (... to cluster 36), limit 150 um
    build/flow_133/6_final.def hold buffers 973 area 7333.8 um2 of 685418.6 um2 standard-cell area, 1.07% (limit under 8%)
    PASS  frozen       9 of 9 items passed, 187 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_metal: 32 passed; not applicable: levels, faults
    chain 8 clock fab_clk length 152 spare 2 inverted 1 ...
    functional setup: worst slack 0.538 ns (6_final 0.538, 6_final_floating 0.563) ok
    functional setup: worst slack 0.184 ns (tsq_eco 0.184, tsq_eco_floating 0.217) ok
    functional setup: worst slack 0.226 ns (6_final 0.226, 6_final_floating 0.237) ok
    functional setup: worst slack 0.184 ns (tsq_metal 0.184, tsq_metal_floating 0.217) ok
    the four levels and their own checks pass

The floorplan and scan check now reads the closed design's final DEF
(``build/flow/6_final.def``): utilization at the floorplan 0.5203, no cell in
the keep-out, 396 pins, 7 macros, nine chains with the 49 spare flops on
them, signal layers Metal2 to Metal5.

Sign-off's typical SPEF of the closed design totals 557.06 pF, equal to the
flow's extraction without fill (557.06 pF), against 598.29 pF with the fill
grounded and 590.94 pF floating: sign-off's extraction still reads no fill
(``signoff/pending``, row ``fill_timing``).

Release runs
------------

Then ``signoff run signoff/LEVEL.toml --release --out
build/signoff/release_LEVEL -j 8`` ran in the same checkout, one level at a
time:

.. list-table::
   :header-rows: 1

   * - Level
     - Release run
     - Time
     - LVS
     - DRC
   * - ``tsq``
     - SIGNOFF PASS, 31
     - 13:45 to 13:56 (632 s)
     - 485 s
     - 627 s
   * - ``tsq_eco``
     - SIGNOFF PASS, 32 (frozen 5 of 5)
     - 13:56 to 14:07 (670 s)
     - 533 s
     - 664 s
   * - ``tsq_133``
     - SIGNOFF PASS, 31
     - 14:07 to 14:17 (613 s)
     - 466 s
     - 609 s
   * - ``tsq_metal``
     - SIGNOFF PASS, 32 (frozen 9 of 9)
     - 14:17 to 14:30 (735 s)
     - 579 s
     - 730 s

The release runs' figures equal those of the whole runs, apart from one
count of mutants: in the grade's whole run sign-off set control mutant 92
aside and drew number 110 in its place, which the bench caught (19 of 20
control mutants caught), while its release run kept 92, which survives as at
the other levels (18 of 20). Both are over the 70% bar; mutant 92 is one of
the two slot clock-gate mutants that ``make proof-clock-gates`` proves
harmless.

Pictures
--------

``doc/layout.png`` and ``doc/fill_detail.png`` are ``make pictures
fill-picture`` of this build (final layout without its wires and fill, and a
60 um window of the filled GDS on Metal2 and Metal3).

CI
--

``.ci/run`` passed on a fresh clone of ``a53c8e4`` with an empty ``HOME`` in
455 s (``make ci``, which now includes ``make reset-edge-fails``).
