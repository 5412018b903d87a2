Runs
====

Each row is one run of the flow that decided something. Setup figures are at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns uncertainty on
``core_clk``; hold figures at the fast corner. Before the clock tree the clocks
are ideal. Records of the runs are in the files named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 8 8 8 6 12 8 16

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells (area um2)
     - Util.
     - Record
   * - placement 1, RTL before ``1c24e1d``
     - detailed placement
     - -2.20
     - n/a
     - n/a
     - n/a
     - n/a
     - 38,948
     - 52.0%
     - 2026-12-23-placement.rst
   * - placement 2, ``1c24e1d``
     - detailed placement
     - +0.48
     - 0
     - -0.08
     - n/a
     - n/a
     - 38,009 (632,611)
     - 52.0%
     - 2026-12-23-placement.rst
   * - global route 1, with the select region
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - 300,632
     - n/a
     - n/a
     - 52.0%
     - 2026-12-23-select-region.rst
   * - trial without the region, ``1c24e1d``
     - global route of the placement
     - +0.45
     - 0
     - n/a
     - 1,087
     - n/a
     - n/a
     - 52.0%
     - 2026-12-23-select-region.rst
   * - route 1, select region, before ``0953c1c``
     - global route (failed)
     - +0.28
     - 0
     - +0.05
     - 303,094
     - n/a
     - 40,156
     - 55.0%
     - 2026-12-23-clock-tree-and-route.rst
   * - route 2, no region, before ``c640b79``
     - GDS
     - -0.23 (sign-off)
     - -0.47 (sign-off)
     - +0.077
     - 79
     - 0
     - 38,607
     - 55.5%
     - 2026-12-23-clock-tree-and-route.rst
   * - route 3, ``05ac581``
     - GDS
     - +0.18 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 66
     - 0
     - not recorded
     - 55.4%
     - 2026-12-23-clock-tree-and-route.rst
   * - route 4, issue pins in the channel, ``fbfb8f1``
     - GDS
     - -0.031 (sign-off)
     - -0.031 (sign-off)
     - +0.058
     - 220
     - 0
     - 39,210 (661,741)
     - 55.2%
     - 2026-12-23-clock-tree-and-route.rst
   * - route 5, ``e108a6e``, whole sign-off
     - GDS, sign-off
     - +0.371 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 207
     - 0
     - 39,449 (664,295)
     - 55.3%
     - 2026-12-24-signoff.rst
   * - sign-off 2, layout of ``e108a6e``, bench of ``95825bc``
     - whole sign-off, PASS
     - +0.371 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 207
     - 0
     - 39,451 (664,306)
     - 55.0%
     - 2026-12-24-signoff-pass.rst
   * - mutant check, bench run ``compare`` of ``7dbd32c``
     - mutants, design, bench, coverage, gatesim PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-24-mutants.rst
   * - re-closure at sign-off's corners, ``3a05413``, whole sign-off
     - GDS, sign-off PASS
     - +1.139 (sign-off)
     - 0
     - +0.081 (sign-off)
     - n/a
     - 0
     - 41,000 (687,251)
     - 55.9%
     - 2026-12-24-timing-agreement.rst
   * - ECO at the updated kit, two rounds, whole sign-off
     - GDS, sign-off PASS
     - +0.872 (sign-off)
     - 0
     - +0.085 (sign-off)
     - n/a
     - 0
     - 41,000 (687,255), 2 resized
     - 55.9%
     - 2026-12-24-eco.rst
   * - hand-off views of both levels, ``3a05413`` and its ECO
     - views, hand-off check PASS once the view constraints leave ``core_rst_n`` untimed, density FAIL (no fill)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-24-views.rst
   * - fill of the main level, ``bf71823``
     - filled GDS, density and DRC PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 2026-12-24-fill.rst
   * - clean rebuild and release runs, ``b28a748``
     - both levels, whole sign-off and release PASS
     - +1.139, +0.872 (sign-off)
     - 0
     - +0.081, +0.085 (sign-off)
     - n/a
     - 0
     - 41,000 (687,251)
     - 55.9%
     - 2026-12-24-release.rst
   * - fill stage of both levels, ``67ee6ae``
     - filled GDS, density and DRC PASS (closed design)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 2026-12-24-fill-flow.rst
   * - timing with fill grounded, both levels
     - extraction with fill, STA
     - +0.983, +0.667 (loss 0.504, 0.540)
     - 0
     - +0.083, +0.087
     - n/a
     - n/a
     - 41,000 (687,251)
     - 55.9%
     - 2026-12-24-fill-timing.rst
   * - slot clock-gate proof
     - k-induction PASS, failing case found
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-24-clock-gate-proof.rst
   * - whole sign-off with fill and density, ``fd425f1``
     - both levels SIGNOFF PASS, fill timing pending
     - +1.139, +0.872 (sign-off)
     - 0
     - +0.081, +0.085 (sign-off)
     - n/a
     - 0
     - 41,000 (687,251)
     - 55.9%
     - 2026-12-24-signoff-fill.rst
   * - metal fill in the database, ``54071dc``, both levels
     - fill repair round, final databases filled
     - +0.983, +0.667 (fill counted); +1.139, +0.871 (no fill)
     - 0
     - +0.083, +0.087 (fill counted)
     - n/a
     - 0
     - 41,000 (687,257)
     - 55.9%
     - 2026-12-24-fill-in-database.rst
   * - clean rebuild and release runs of ``22b10e7``, release 1.1
     - both levels SIGNOFF PASS, whole and release runs, own checks pass
     - +1.139, +0.872 (sign-off); +0.983, +0.667 (fill counted)
     - 0
     - +0.081, +0.082 (sign-off); +0.083, +0.087 (fill counted)
     - n/a
     - 0
     - 41,000 (687,257)
     - 55.9%
     - 2026-12-24-release-1.1.rst
   * - area and power recovery, runs 1 to 9 from the release 1.1 floorplan
     - global route, detailed route for power
     - +0.240 to +1.350 (global route)
     - 0
     - n/a
     - 20 to 28 tracks, none short
     - n/a
     - 38,687 to 41,489 at global route
     - n/a
     - 2026-12-24-recovery.rst
   * - recovered flow, ``7a2601e``, dev build, both levels
     - final databases, sign-off without drc and lvs
     - +1.475 (sign-off, closed design); +1.322, +1.053 (fill counted, worse of grounded and floating)
     - 0
     - +0.066 (sign-off, closed design); +0.068, +0.069 (fill counted)
     - 24 tracks, none short
     - 0
     - 38,918 (656,450)
     - 54.6%
     - 2026-12-24-recovery.rst
   * - clean rebuild and release runs of ``ea74028``, release 1.2
     - both levels SIGNOFF PASS, whole and release runs, own checks pass
     - +1.475, +1.133 (sign-off); +1.322, +1.053 (fill counted, worse of grounded and floating)
     - 0
     - +0.066, +0.067 (sign-off); +0.068, +0.069 (fill counted)
     - n/a
     - 0
     - 38,918 (656,450)
     - 54.6%
     - 2026-12-25-release-1.2.rst
   * - 133 MHz grade, first placement without the SRAM clock lead
     - detailed placement
     - -0.421 (P3; P0 -0.023)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-25-grade-133.rst
   * - 133 MHz grade, run 1 (SRAM clock lead in placement)
     - final database
     - +0.416 (no fill), +0.311 (fill counted)
     - 0
     - +0.080 (fill counted)
     - 36 tracks, none short
     - 0
     - n/a
     - n/a
     - 2026-12-25-grade-133.rst
   * - 133 MHz grade, run 2 (power test at the grade's workload)
     - final database
     - +0.219 (no fill), +0.079 (fill counted)
     - 0
     - +0.093 (fill counted)
     - n/a
     - 0
     - n/a
     - n/a
     - 2026-12-25-grade-133.rst
   * - 133 MHz grade, runs 3 and 4 (routed setup margin 0.30 ns), ``d84a00f`` dev build
     - whole sign-off of ``tsq_133``: 30 checks pass, ``record`` then recorded
     - +0.384 (sign-off); +0.299 (fill counted, worse of grounded and floating)
     - 0
     - +0.075 fast, +0.271 slow (sign-off); +0.093 (fill counted)
     - n/a
     - 0
     - 41,685 (684,843)
     - 55.8%
     - 2026-12-25-grade-133.rst
   * - clean rebuild and release runs of ``7b08de2``, release 1.3
     - three levels SIGNOFF PASS, whole and release runs, own checks pass
     - +1.475, +1.133, +0.384 (sign-off); +1.322, +1.053, +0.299 (fill counted)
     - 0
     - +0.066, +0.067, +0.075 (sign-off); +0.068, +0.069, +0.093 (fill counted)
     - n/a
     - 0
     - 38,918 (656,450); grade 41,685 (684,843)
     - 54.6%; grade 55.8%
     - 2026-12-25-release-1.3.rst
   * - spares, first trial (flops on the clock port's net), own folder
     - routed repair
     - +1.153 (routed repair)
     - 0
     - +0.084
     - n/a
     - 0
     - tree 1,408 cells (1,159 before)
     - n/a
     - 2026-12-25-spares.rst
   * - spares, run 2 (46 clusters, flops on their neighbour's branch)
     - whole sign-off of ``tsq``: 30 checks pass, ``record`` differs
     - +1.257 (sign-off); +1.204 (fill grounded)
     - 0
     - +0.072 (sign-off)
     - n/a
     - 0
     - 39,872 (670,976); spares 1.49%, under 1.5%
     - 55.2%
     - 2026-12-25-spares.rst
   * - spares, run 3 (49 clusters), ``0d96d79`` dev builds of the four levels
     - whole sign-off of each level: 30 or more checks pass, ``record`` differs
     - +1.214, +0.915, +0.915, +0.379 (sign-off); +1.087, +0.780, +0.780, +0.230 (fill counted)
     - 0
     - +0.078, +0.079, +0.079, +0.080 (sign-off); +0.087, +0.089, +0.089, +0.086 (fill counted)
     - n/a
     - 0
     - 40,677 (674,099); grade 41,279 (688,692)
     - 55.4%; grade 56.0%
     - 2026-12-25-spares.rst, 2026-12-25-metal-revision.rst
   * - tree power trial (spare flops kept off the tree builder), from the dev placement of ``0d96d79``
     - tree stage only; not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tree 1,360 and 41 cells (1,159 and 48 in the flow's); clock estimate 6.56 mW (5.74)
     - n/a
     - 2026-12-26-tree-power.rst
   * - release 1.4, clean build of ``59c63ca`` (four levels)
     - whole sign-off of each level: 31, 32, 31 and 32 checks pass, ``record`` included
     - +1.214, +0.915, +0.379, +0.915 (sign-off); +1.087, +0.780, +0.230, +0.780 (fill counted)
     - 0
     - +0.078, +0.079, +0.080, +0.079 (sign-off); +0.087, +0.089, +0.086, +0.089 (fill counted)
     - n/a
     - 0
     - 40,677 (674,099); grade 41,279 (688,692)
     - 55.4%; grade 56.0%
     - 2026-12-26-release-1.4.rst
   * - reset-gated core outputs (``dbcda2a``), dev build of the four levels
     - whole sign-off of each level with ``--record``: 30, 31, 30 and 31 checks pass
     - +0.615, +0.278, +0.342, +0.278 (sign-off)
     - 0
     - +0.074, +0.079, +0.089, +0.079 (sign-off)
     - n/a
     - 0
     - 40,763 (677,192); grade 41,729 (685,424)
     - 55.5%; grade 55.9%
     - 2026-12-26-reset-edge.rst
   * - release 1.5, clean build of ``a53c8e4`` (four levels)
     - whole sign-off of each level: 31, 32, 31 and 32 checks pass, ``record`` included
     - +0.615, +0.278, +0.342, +0.278 (sign-off); +0.538, +0.184, +0.226, +0.184 (fill counted)
     - 0
     - +0.074, +0.079, +0.089, +0.079 (sign-off); +0.089, +0.093, +0.075, +0.093 (fill counted)
     - n/a
     - 0
     - 40,763 (677,192); grade 41,729 (685,424)
     - 55.5%; grade 55.9%
     - 2026-12-26-release-1.5.rst
