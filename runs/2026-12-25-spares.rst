Spare cells in every level
==========================

Every level now carries clusters of spare cells (specification, section
Spare cells). The closed design's flow places them after global placement
(``flow/spare_points.py``, ``flow/spares.tcl``), the ECO level inherits them
through the kit ECO, the metal-only revision uses two of its inverters, and
the grade's flow places its own. Figures are at the slow corner with 5% OCV
and 0.25 ns setup uncertainty unless they say otherwise, from the dev builds
of this record's commit. All layouts ran on eight threads.

Closed design, final layout with wires and fill hidden, clusters marked with
their number and a 150 um ruler (``make spare-picture``):

.. image:: 2026-12-25-spares-tsq.png

The grade:

.. image:: 2026-12-25-spares-tsq_133.png

The ECO level and the revision have the closed design's placement, so their
pictures are the same.

First run: flops on the clock port's net
----------------------------------------

The first trial connected each spare flop's ``CLK`` to the net of the clock
port of its region, in a folder of its own, through routing and the routed
repair. The tree builder then had 46 scattered sinks on the root net to
balance against the gated branches, and took 249 more tree cells (1,408
against 1,159), 143 more hold buffers (853 against 710) and 0.30 ns of
routed setup slack (+1.153 against +1.454 ns after the routed repair). Every
other check passed: all 46 spare flops were tree sinks and chained, and the
stitched netlist stayed equivalent to the RTL.

Fix: each flop takes the clock branch of its nearest register of the same
clock. The tree then grew by 18 cells, not 249.

Second run: the share of the area
---------------------------------

The second run, the first in ``build/flow``, counted the clusters against
1.5% of the cell area at global placement, rounded to the nearest. It placed
46 clusters in the closed design (the cover alone needs 46) and 44 in the
grade, which the later repair diluted to 1.49% and 1.38% of the final cell
area, under the 1.5% that every level must keep. The closed design kept
+1.335 ns of setup without fill and +1.204 ns with it, and its whole sign-off
passed every check but the record of figures.

Fix: the count is the next whole number above 1.65% of the cell area at
global placement, since the repair after it adds 5 to 8% to the area, and
``make spare-distance`` now also refuses a share under 1.5%.

Third run
---------

The third run placed 49 clusters in each layout: in the closed design 4 in
the fetch channel, 4 in the lane channel, 38 by the cover and 3 for the
area, and in the grade 4, 4, 36 and 5. The grade's first placement keeps
the select loop (P0) from the ready registers at +0.530 ns (+0.693 ns in
release 1.3), above the 0.30 ns that the routed repair holds in hand for the
fill and for the extraction's difference from sign-off, so it was routed.

.. list-table:: Spares on each level's final DEF (``make spare-distance``)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of the cell area
     - Register to nearest cluster, worst
     - Mean
   * - ``tsq``
     - 49
     - 833, 10,669 um2
     - 1.58% of 674,099 um2
     - 138.6 um
     - 63.6 um
   * - ``tsq_eco``
     - 49
     - 833
     - 1.58%
     - 138.6 um
     - 63.6 um
   * - ``tsq_133``
     - 49
     - 833
     - 1.55% of 688,692 um2
     - 137.5 um
     - 65.8 um
   * - ``tsq_metal``
     - 49
     - 833 (two inverters in use)
     - 1.58%
     - 138.6 um
     - 63.6 um

The spare flops are on the chains of their clocks: 48 on ``core_clk`` and
1 on ``fab_clk`` in each level, 5,452 registers on the nine chains, and
``make check-scan`` shifts through every chain of each level's final
netlist. The gates keep their names and masters from global placement to
the final database, since they are dont_touch. Their 1,911 constant inputs
sit on the layout's shared tie cells.

Levels beside release 1.3
-------------------------

Release 1.3's figures come from its release runs, the new ones from the
whole sign-off of each dev build. The grade now also carries the patched
RTL and its own vectors at 7.5 ns, so its power and its bench differ for
that reason too.

.. list-table:: Sign-off figures of the whole runs, release 1.3 against the dev builds with spares
   :header-rows: 1

   * - Figure
     - ``tsq`` 1.3
     - ``tsq`` now
     - ``tsq_eco`` 1.3
     - ``tsq_eco`` now
     - ``tsq_133`` 1.3
     - ``tsq_133`` now
   * - placed cells
     - 38,918
     - 40,677
     - 38,918
     - 40,678
     - 41,685
     - 41,279
   * - cell area (um2)
     - 656,450
     - 674,099
     - 656,481
     - 674,120
     - 684,843
     - 688,692
   * - power (mW)
     - 20.57
     - 21.05
     - 20.78
     - 21.27
     - 22.67
     - 22.51
   * - clock power (mW)
     - 3.20
     - 3.62
     - 3.30
     - 3.72
     - 4.34
     - 4.14
   * - mean clock latency, slow (ns)
     - 2.54
     - 2.58
     - 2.63
     - 2.68
     - 2.98
     - 2.43
   * - setup, sign-off (ns)
     - +1.475
     - +1.214
     - +1.133
     - +0.915
     - +0.384
     - +0.379
   * - hold, fast (ns)
     - +0.066
     - +0.078
     - +0.067
     - +0.079
     - +0.075
     - +0.080
   * - IR drop (%)
     - 0.083
     - 0.071
     - 0.085
     - 0.074
     - 0.076
     - 0.063
   * - hold buffers (% of cell area)
     - 0.80
     - 1.08
     - 0.80
     - 1.08
     - 1.98
     - 0.84
   * - spare cells (% of cell area)
     - none
     - 1.58
     - none
     - 1.58
     - none
     - 1.55

Power of the closed design
--------------------------

The closed design's workload power rose from 20.57 to 21.05 mW, over its
recovery target of 21.0 mW. The spare flops take 0.04 mW and the spare
gates nothing, since their inputs are tied. The clock tree takes the rest:
its buffers draw 3.16 mW against 2.73 mW in release 1.3, with 1,207 tree
cells against 1,159 (60 more ``sg13g2_buf_8`` and 9 more ``sg13g2_buf_16``),
and the ``fab_clk`` tree, which gained one spare flop, grew from 9 to 26
cells. The second run's layout with 46 clusters drew 20.80 mW.

One fix was tried and not taken: every spare flop of a clock on one clock
gate with its enable tied low, opened by ``scan_en``, so that the spares'
branch would not toggle in functional mode. Sign-off's early check of that
placement failed: with the enable constant, the flops are unclocked in both
modes and the 46 scan inputs that they feed are unconstrained endpoints,
the fault of design review row M1. The item stays open.

What was not checked
--------------------

The spare gates were not simulated, since their outputs are open. No later
ECO was tried on a spare flop; each runs only while its neighbour's clock
gate is open, which the specification states.
