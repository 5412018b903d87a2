Timing with metal fill
======================

Sign-off extracts a level from its DEF, which holds no fill, so the
capacitance that fill adds beside, above and below signal wires is in no
slack figure. In this run both levels were extracted with their metal fill
tied to ground and timed against the same levels without it. Every endpoint
keeps positive setup slack at the slow corner and positive hold slack at the
fast corner, at both levels and in both modes. The largest setup loss is
0.504 ns at the main level and 0.540 ns at the ECO level, more than three
times the setup margin of 0.15 ns that the specification's Timing closure
section derives. The largest hold loss is 0.046 ns at the main level and
0.050 ns at the ECO level, against a hold margin of 0.05 ns.

Inputs
------

The main level's figures come from ``build/fill_try/tsq_fill.gds``, and the
ECO level's from ``build/fill_timing/tsq_eco_fill.gds``. Both were written by
``flow/metal_fill.py`` as committed in ``67ee6ae``, the ECO level's here from
``build/eco/tsq_eco.gds`` in 178 s. ``scripts/check_fill.py`` passes on both
against the merged GDS of their level, so their drawn layout is that of the
unfilled ``build/flow/6_final.gds`` and ``build/eco/tsq_eco.gds`` now in the
build folder. The fill stage, run later on the same routed databases in a build of
``67ee6ae``, wrote each level's final GDS with the same number of fill boxes
on every layer as these copies (below), from the same script and inputs.
Their shapes were not compared box by box.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill boxes, main level
     - Fill boxes, ECO level
   * - Metal1
     - 87,461
     - 87,463
   * - Metal2
     - 113,985
     - 113,986
   * - Metal3
     - 78,016
     - 78,022
   * - Metal4
     - 102,692
     - 102,683
   * - Metal5
     - 131,416
     - 131,419
   * - TopMetal1
     - 18,083
     - 18,083
   * - TopMetal2
     - 18,145
     - 18,145

Each level has 13,571 Activ fill boxes as well. Activ does not enter RC
extraction, so they are left out.

Method
------

``scripts/fill_boxes.py`` reads the fill boxes of the seven routing layers
from the top cell of the filled GDS, with the fill datatype of each layer
taken from the platform's layer map. It stops when a layer has no fill, when
a fill shape is not a box, or when a cell below the top holds fill.
``flow/fill_layout.tcl`` reads the level's DEF with the LEFs that
``flow/extract.tcl`` reads, adds every box as special wiring of ``VSS``, and
writes one DEF with the fill of all seven layers and one with each layer's
fill alone. Each of these DEFs is then extracted by ``flow/extract.tcl``
unchanged, with the level's rules, technology LEF and cut resistances, and
``flow/rc_spef.py`` writes the corner copies of the DEF with all layers.

Three checks showed that the extractor reads the fill as intended. A
one-off script read the written DEF back and found all 549,798 boxes of the
main level at their coordinates. The level's DEF, read and written again
without fill, extracted to a SPEF that equals ``build/flow/6_final.spef``
line for line after the header, so rewriting the DEF changes nothing. With
fill, the extractor took 549,798 more wires, and the capacitance of 40,187 of
the 41,428 extracted nets rose (main level)::

    [INFO RCX-0442] 100% of 922412 wires extracted
    [INFO RCX-0045] Extract 41539 nets, 285671 rsegs, 285671 caps, 379474 ccs

Without fill the same design gives 372,614 wires and 420,276 coupling
capacitors.

``flow/fill_timing.tcl`` opens the timing session of the level's routed
report (the flow's setup at the main level, the updated kit's Liberty at the
ECO level) and reads the functional and then the shift constraints, each
with the slow and fast SPEF, in that order. It reports every endpoint, not
only the first 2,000 of each path group. The session without fill gives the
worst slacks of each level's own routed report again (1.139 and 0.082 ns at
the main level, 0.871 and 0.085 ns at the ECO level, setup and hold in
functional mode). ``scripts/fill_timing.py`` then compares the endpoints of
both sessions and the capacitance of every net in the SPEFs.

What the figures leave out
--------------------------

* Fill is grounded here, but on the chip it floats. A wire coupled by c to a
  floating fill box of total capacitance C sees c(C - c)/C while its other
  neighbours are quiet, which is never more than c, so grounded fill bounds
  the added load from above. No floating figure was obtained. Each fill box
  was made a net of its own in a trial on the 200 x 200 um corner at the
  origin (16,002 boxes). The signal nets there gained capacitance, but the
  extractor wrote every coupling capacitor to the fill nets as zero, even
  with a coupling threshold of 0, so the series reduction could not be
  computed.
* Floating fill also couples neighbouring signal wires to each other.
  Grounded fill hides that, and sign-off's timing does not model crosstalk.
* The extraction rules hold one thickness for each metal layer, so any
  change of metal thickness with local density after polishing is not
  modelled.
* Activ fill, as above.

Capacitance
-----------

Nominal capacitance over all nets, from the level's SPEF without fill and
the extracted SPEFs with fill:

.. list-table::
   :header-rows: 1

   * - Fill
     - Main level (fF)
     - Change
     - ECO level (fF)
     - Change
   * - none
     - 544,186
     -
     - 598,668
     -
   * - all layers
     - 594,066
     - +9.17%
     - 653,538
     - +9.17%
   * - Metal1 alone
     - 548,852
     - +0.86%
     - 603,801
     - +0.86%
   * - Metal2 alone
     - 550,724
     - +1.20%
     - 605,861
     - +1.20%
   * - Metal3 alone
     - 551,137
     - +1.28%
     - 606,318
     - +1.28%
   * - Metal4 alone
     - 558,639
     - +2.66%
     - 614,561
     - +2.65%
   * - Metal5 alone
     - 557,346
     - +2.42%
     - 613,149
     - +2.42%
   * - TopMetal1 alone
     - 551,740
     - +1.39%
     - 606,979
     - +1.39%
   * - TopMetal2 alone
     - 545,896
     - +0.31%
     - 600,549
     - +0.31%

With all layers filled, the capacitance to ground rises by 14.33% and the
coupling between nets falls by 0.40%, as the fill shields some wires from
each other. The layers' rises add up to 10.12%, more than the 9.17% of all
layers together, so their effects do not simply add. For 98% of the nets
over 1 fF, the ECO level's capacitance is 1.100 times the main level's, with
fill and without, so the ECO level repeats the main level's net figures
scaled by 1.10. The tables below are of the main level. Each gives a net's
total capacitance without and with fill in fF, its change, and the change
that each layer's fill gives alone.

The worst setup path without fill ends at
``u_store.u_prog_ram_lo.u_macro/A_MEN`` (1.1388 ns):

============  =======  ======  ======  ======  ======  ======  ======  ======  =========  =========
Net           Without    With  Change  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
============  =======  ======  ======  ======  ======  ======  ======  ======  =========  =========
``_00013_``      2.57    3.42   +0.85   +0.44   +0.00   +0.15   +0.04   +0.00      +0.00      +0.00
``net13982``    86.70  107.65  +20.95   +0.81   +1.06   +1.53   +7.19   +7.45      +4.13      +0.48
``_05167_``     31.10   31.71   +0.61   +0.01   +0.07   +0.00   +0.13   +0.00      +0.34      +0.18
``_05170_``     17.71   23.77   +6.06   +0.10   +0.17   +1.29   +3.44   +1.47      +0.00      +0.00
============  =======  ======  ======  ======  ======  ======  ======  ======  =========  =========

The worst setup path with fill ends at ``u_arbiter.p1[66]$_DFF_P_/D``. Its 26
nets gained 35.3 fF together, from 531.4 fF. The nets that gained 1 fF or
more:

============  =======  =====  ======  ======  ======  ======  ======  ======  =========  =========
Net           Without   With  Change  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
============  =======  =====  ======  ======  ======  ======  ======  ======  =========  =========
``net4668``     30.05  32.49   +2.44   +0.12   +0.74   +0.29   +0.61   +0.67      +0.10      +0.03
``net4675``     64.19  65.95   +1.76   +0.16   +0.54   +0.41   +0.31   +0.36      +0.14      +0.02
``net13525``    28.30  29.70   +1.41   +0.00   +0.00   +0.00   +0.07   +0.00      +1.24      +0.39
``net7190``     61.54  66.29   +4.76   +0.25   +1.12   +0.16   +2.22   +0.38      +0.66      +0.04
``_11979_``     54.66  60.88   +6.21   +0.02   +0.02   +0.05   +0.52   +1.72      +4.20      +1.09
``net11712``    58.90  62.83   +3.94   +0.75   +1.26   +0.69   +1.06   +0.03      +0.11      +0.11
``_13923_``     21.68  24.33   +2.64   +0.03   +0.39   +0.43   +0.24   +1.40      +0.23      +0.04
``_14081_``      4.84   6.84   +2.01   +0.01   +0.03   +0.21   +1.37   +0.63      +0.00      +0.01
``_15691_``     46.44  52.18   +5.74   +0.04   +0.42   +1.07   +0.22   +3.67      +0.31      +0.04
============  =======  =====  ======  ======  ======  ======  ======  ======  =========  =========

The worst hold path, from the input ``ahb_haddr[3]`` to
``u_fabric.u_ahb_slave.address[3]$_DFF_P_/D``, is the same with and without
fill:

================  =======  =====  ======  ======  ======  ======  ======  ======  =========  =========
Net               Without   With  Change  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
================  =======  =====  ======  ======  ======  ======  ======  ======  =========  =========
``ahb_haddr[3]``     2.18   2.64   +0.46   +0.01   +0.03   +0.07   +0.01   +0.27      +0.01      +0.00
``net15242``        18.80  20.83   +2.04   +0.06   +0.39   +0.31   +0.91   +0.16      +0.11      +0.10
================  =======  =====  ======  ======  ======  ======  ======  ======  =========  =========

The five nets that gained most, mainly from the fill on Metal3 to Metal5:

=========================  =======  ======  =======  ======  ======  ======  ======  ======  =========  =========
Net                        Without    With   Change  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
=========================  =======  ======  =======  ======  ======  ======  ======  ======  =========  =========
``net13742``                 93.36  195.13  +101.77   +4.49  +20.97  +60.83  +37.50   +7.33      +0.06      -0.28
``net13978``                 99.47  189.22   +89.74   +3.65  +18.79  +41.12  +36.62  +10.78      +0.87      -0.07
``net8481``                 115.68  189.42   +73.74   +0.95   +3.25  +10.19  +22.05  +30.02     +18.10      +0.60
``sram_clock_trunk15619``   263.25  333.90   +70.65   +5.65  +11.16  +13.60  +27.82   +6.71      +2.76      +1.62
``net1284``                 202.92  272.55   +69.63   +1.06   +3.13   +6.64  +17.27  +45.76     +11.71      +1.34
=========================  =======  ======  =======  ======  ======  ======  ======  ======  =========  =========

Timing
------

Worst slacks and the largest loss over every endpoint that both sessions
report (11,727 setup and 11,635 hold endpoints in functional mode, 11,726
and 11,604 in shift mode), in ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Worst slack without fill
     - Worst slack with fill
     - Largest loss
     - Largest loss among the 20 worst
   * - main
     - functional
     - setup
     - 1.1388
     - 0.9830
     - 0.5041
     - 0.4820
   * - main
     - functional
     - hold
     - 0.0816
     - 0.0833
     - 0.0459
     - 0.0042
   * - main
     - shift
     - setup
     - 3.6434
     - 3.5249
     - 0.5040
     - 0.2717
   * - main
     - shift
     - hold
     - 0.0814
     - 0.0847
     - 0.0459
     - none
   * - ECO
     - functional
     - setup
     - 0.8708
     - 0.6669
     - 0.5403
     - 0.5282
   * - ECO
     - functional
     - hold
     - 0.0848
     - 0.0867
     - 0.0504
     - 0.0047
   * - ECO
     - shift
     - setup
     - 3.4752
     - 3.3140
     - 0.5401
     - 0.2993
   * - ECO
     - shift
     - hold
     - 0.0848
     - 0.0879
     - 0.0504
     - 0.0035

The largest setup loss is at ``u_context.u_lane_ram0.u_macro/B_DIN[6]`` in
both modes and at both levels (main level, functional mode, 2.0732 to
1.5691 ns). A separate report of that path in the same session, which the
target does not run, shows where the loss arises. The launch clock arrives
0.153 ns later (2.185 to 2.338 ns) and the 27 stages of the data path take
0.418 ns longer, while the capture clock arrives 0.096 ns later and the
memory's setup time falls by 0.029 ns. Fill slows the clock trees as well as
the data paths, and on a deep path with long wires the two do not cancel.

The largest hold loss is at ``u_launch_frag.g_entry[0].entry[46]$_DFF_P_/SCD``,
whose hold slack falls from 0.2854 to 0.2395 ns (main level). At the hold
endpoints with the least slack, fill delays the data more than the clock,
and the worst hold slack rises at both levels. Hold slack changes by up to
+0.102 ns (main level) and +0.113 ns (ECO level).

The 20 worst endpoints with fill, for each level, mode and check, follow.

Main level
~~~~~~~~~~

Setup in functional mode at the slow corner, in ns:

=======================================================  ========  ========  ========
Endpoint                                                  Without      With    Change
=======================================================  ========  ========  ========
``u_arbiter.p1[66]$_DFF_P_/D``                             1.2178    0.9830   -0.2348
``u_store.u_prog_ram_lo.u_macro/A_MEN``                    1.1388    1.0152   -0.1236
``u_arbiter.p1[72]$_DFF_P_/D``                             1.2194    1.0388   -0.1806
``u_scoreboard.g_slot[52].u_gate.u_cell/GATE``             1.1693    1.0390   -0.1303
``u_arbiter.p1[71]$_DFF_P_/D``                             1.2263    1.0537   -0.1726
``u_scoreboard.g_slot[63].u_gate.u_cell/GATE``             1.2254    1.0910   -0.1344
``u_arbiter.p1[73]$_DFF_P_/D``                             1.2344    1.1022   -0.1322
``u_arbiter.p1[68]$_DFF_P_/D``                             1.2523    1.1024   -0.1499
``u_context.u_lane_ram2.u_macro/B_DIN[2]``                 1.5912    1.1092   -0.4820
``u_context.u_lane_ram2.u_macro/B_DIN[0]``                 1.5950    1.1314   -0.4636
``u_arbiter.p1[69]$_DFF_P_/D``                             1.3047    1.1458   -0.1589
``u_fabric.u_cfg_crossing.ack_data[7]$_DFF_P_/D``          1.1526    1.1471   -0.0055
``u_scoreboard.g_slot[20].is_ready_vertex$_DFF_P_/D``      1.4085    1.1559   -0.2526
``u_store.u_prog_ram_hi.u_macro/A_MEN``                    1.2723    1.1565   -0.1158
``u_context.u_lane_ram1.u_macro/B_ADDR[5]``                1.3979    1.1630   -0.2349
``u_context.u_lane_ram0.u_macro/B_ADDR[5]``                1.3988    1.1635   -0.2353
``u_scoreboard.g_slot[20].is_ready_fragment$_DFF_P_/D``    1.4197    1.1691   -0.2506
``u_age.g_row[20].g_stored.bits[28]$_DFF_P_/D``            1.3622    1.1712   -0.1910
``u_age.g_row[20].g_stored.bits[30]$_DFF_P_/D``            1.3728    1.1776   -0.1952
``u_context.u_lane_ram1.u_macro/B_ADDR[2]``                1.3923    1.1801   -0.2122
=======================================================  ========  ========  ========

Hold in functional mode at the fast corner, in ns:

==============================================  ========  ========  ========
Endpoint                                         Without      With    Change
==============================================  ========  ========  ========
``u_fabric.u_ahb_slave.address[3]$_DFF_P_/D``     0.0816    0.0833   +0.0017
``u_fabric.u_ahb_slave.address[2]$_DFF_P_/D``     0.0855    0.0853   -0.0002
``u_fabric.u_regs.bound[2]$_DFF_PN0_/D``          0.0873    0.0908   +0.0035
``u_fabric.u_regs.bound[5]$_DFF_PN0_/D``          0.0849    0.0914   +0.0065
``u_fabric.u_ahb_slave.address[4]$_DFF_P_/D``     0.0915    0.0930   +0.0015
``u_fabric.u_regs.bound[6]$_DFF_PN0_/D``          0.0878    0.0938   +0.0060
``u_fabric.u_ahb_slave.address[10]$_DFF_P_/D``    0.0957    0.0978   +0.0021
``u_fabric.u_regs.vtx_base[8]$_DFF_PN0_/D``       0.0941    0.1004   +0.0063
``issue_op[35]``                                  0.1050    0.1008   -0.0042
``u_fabric.u_regs.vtx_base[4]$_DFF_PN0_/D``       0.0933    0.1016   +0.0083
``u_fabric.u_ahb_slave.address[12]$_DFF_P_/D``    0.1005    0.1019   +0.0014
``u_fabric.u_ahb_slave.address[8]$_DFF_P_/D``     0.0982    0.1026   +0.0044
``u_fabric.u_regs.bound[1]$_DFF_PN0_/D``          0.0959    0.1029   +0.0070
``u_fabric.u_regs.vtx_base[2]$_DFF_PN0_/D``       0.0986    0.1030   +0.0044
``u_fabric.u_regs.vtx_base[5]$_DFF_PN0_/D``       0.0961    0.1038   +0.0077
``u_fabric.u_regs.bound[0]$_DFF_PN0_/D``          0.0955    0.1044   +0.0089
``issue_op[66]``                                  0.1087    0.1047   -0.0040
``u_fabric.u_ahb_slave.address[13]$_DFF_P_/D``    0.1015    0.1048   +0.0033
``u_fabric.u_regs.frag_base[8]$_DFF_PN0_/D``      0.0988    0.1053   +0.0065
``u_fabric.u_ahb_slave.address[9]$_DFF_P_/D``     0.0991    0.1055   +0.0064
==============================================  ========  ========  ========

Setup in shift mode at the slow corner, in ns:

=======================================================  ========  ========  ========
Endpoint                                                  Without      With    Change
=======================================================  ========  ========  ========
``u_fabric.u_status_crossing.error_tag[5]$_DFFE_PP_/D``    3.6434    3.5249   -0.1185
``u_issue.issue_op[109]$_DFF_P_/D``                        3.7256    3.5980   -0.1276
``u_context.p3[97]$_DFF_P_/D``                             3.8395    3.7080   -0.1315
``u_arbiter.p1[39]$_DFF_P_/D``                             3.8452    3.7454   -0.0998
``u_launch_vtx.link_ready$_DFF_P_/D``                      4.0231    3.7514   -0.2717
``u_arbiter.p1[22]$_DFF_P_/D``                             3.8595    3.7670   -0.0925
``u_arbiter.p1[68]$_DFF_P_/D``                             3.9254    3.7942   -0.1312
``u_context.p3[21]$_DFF_P_/D``                             3.9172    3.7963   -0.1209
``u_arbiter.p1[27]$_DFF_P_/D``                             3.8955    3.8044   -0.0911
``u_arbiter.p1[26]$_DFF_P_/D``                             3.8967    3.8075   -0.0892
``u_arbiter.p1[42]$_DFF_P_/D``                             3.9066    3.8137   -0.0929
``u_arbiter.p1[25]$_DFF_P_/D``                             3.9107    3.8200   -0.0907
``u_arbiter.p1[20]$_DFF_P_/D``                             3.9062    3.8416   -0.0646
``u_issue.issue_op[108]$_DFF_P_/D``                        3.9472    3.8465   -0.1007
``u_arbiter.p1[23]$_DFF_P_/D``                             3.9679    3.8502   -0.1177
``u_scoreboard.g_slot[43].pred[0]$_DFFE_PP_/D``            4.0398    3.8612   -0.1786
``u_scoreboard.g_slot[31].pred[0]$_DFFE_PP_/D``            4.0420    3.8630   -0.1790
``u_scoreboard.g_slot[51].pred[0]$_DFFE_PP_/D``            4.0475    3.8700   -0.1775
``u_scoreboard.g_slot[54].pred[0]$_DFFE_PP_/D``            4.0487    3.8716   -0.1771
``u_scoreboard.g_slot[46].pred[0]$_DFFE_PP_/D``            4.0493    3.8720   -0.1773
=======================================================  ========  ========  ========

Hold in shift mode at the fast corner, in ns:

==============================================  ========  ========  ========
Endpoint                                         Without      With    Change
==============================================  ========  ========  ========
``u_fabric.u_ahb_slave.address[3]$_DFF_P_/D``     0.0814    0.0847   +0.0033
``u_fabric.u_ahb_slave.address[2]$_DFF_P_/D``     0.0853    0.0867   +0.0014
``u_fabric.u_regs.bound[2]$_DFF_PN0_/D``          0.0872    0.0922   +0.0050
``u_fabric.u_regs.bound[5]$_DFF_PN0_/D``          0.0847    0.0928   +0.0081
``u_fabric.u_ahb_slave.address[4]$_DFF_P_/D``     0.0913    0.0944   +0.0031
``u_fabric.u_regs.bound[6]$_DFF_PN0_/D``          0.0877    0.0952   +0.0075
``u_fabric.u_ahb_slave.address[10]$_DFF_P_/D``    0.0955    0.0992   +0.0037
``u_fabric.u_regs.vtx_base[8]$_DFF_PN0_/D``       0.0940    0.1018   +0.0078
``u_fabric.u_regs.vtx_base[4]$_DFF_PN0_/D``       0.0931    0.1030   +0.0099
``u_fabric.u_ahb_slave.address[12]$_DFF_P_/D``    0.1004    0.1033   +0.0029
``u_fabric.u_ahb_slave.address[8]$_DFF_P_/D``     0.0980    0.1040   +0.0060
``u_fabric.u_regs.bound[1]$_DFF_PN0_/D``          0.0957    0.1043   +0.0086
``u_fabric.u_regs.vtx_base[2]$_DFF_PN0_/D``       0.0984    0.1044   +0.0060
``u_fabric.u_regs.vtx_base[5]$_DFF_PN0_/D``       0.0959    0.1052   +0.0093
``u_fabric.u_regs.bound[0]$_DFF_PN0_/D``          0.0954    0.1058   +0.0104
``u_fabric.u_ahb_slave.address[13]$_DFF_P_/D``    0.1013    0.1062   +0.0049
``u_fabric.u_regs.frag_base[8]$_DFF_PN0_/D``      0.0987    0.1067   +0.0080
``u_fabric.u_ahb_slave.address[9]$_DFF_P_/D``     0.0989    0.1069   +0.0080
``u_fabric.u_ahb_slave.write$_DFF_P_/D``          0.0998    0.1074   +0.0076
``u_fabric.u_regs.frag_base[4]$_DFF_PN0_/D``      0.0975    0.1076   +0.0101
==============================================  ========  ========  ========

ECO level
~~~~~~~~~

Setup in functional mode at the slow corner, in ns:

=======================================================  ========  ========  ========
Endpoint                                                  Without      With    Change
=======================================================  ========  ========  ========
``u_arbiter.p1[66]$_DFF_P_/D``                             0.9248    0.6669   -0.2579
``u_scoreboard.g_slot[52].u_gate.u_cell/GATE``             0.8708    0.7293   -0.1415
``u_arbiter.p1[72]$_DFF_P_/D``                             0.9506    0.7632   -0.1874
``u_scoreboard.g_slot[63].u_gate.u_cell/GATE``             0.9134    0.7652   -0.1482
``u_arbiter.p1[71]$_DFF_P_/D``                             0.9697    0.7819   -0.1878
``u_arbiter.p1[73]$_DFF_P_/D``                             0.9283    0.7855   -0.1428
``u_arbiter.p1[68]$_DFF_P_/D``                             0.9599    0.8042   -0.1557
``u_context.u_lane_ram2.u_macro/B_DIN[2]``                 1.3499    0.8217   -0.5282
``u_arbiter.p1[69]$_DFF_P_/D``                             1.0071    0.8343   -0.1728
``u_scoreboard.g_slot[20].is_ready_vertex$_DFF_P_/D``      1.1123    0.8401   -0.2722
``u_scoreboard.g_slot[20].is_ready_fragment$_DFF_P_/D``    1.1250    0.8550   -0.2700
``u_context.u_lane_ram2.u_macro/B_DIN[0]``                 1.3824    0.8794   -0.5030
``u_scoreboard.g_slot[62].u_gate.u_cell/GATE``             1.0346    0.8967   -0.1379
``u_context.u_lane_ram3.u_macro/B_BM[11]``                 1.3441    0.9350   -0.4091
``u_context.u_lane_ram1.u_macro/B_ADDR[2]``                1.1567    0.9355   -0.2212
``u_context.u_lane_ram0.u_macro/B_ADDR[2]``                1.1573    0.9356   -0.2217
``u_context.u_lane_ram1.u_macro/B_ADDR[5]``                1.1896    0.9357   -0.2539
``u_context.u_lane_ram0.u_macro/B_ADDR[5]``                1.1907    0.9363   -0.2544
``u_store.u_prog_ram_lo.u_macro/A_MEN``                    1.0784    0.9378   -0.1406
``u_context.u_lane_ram3.u_macro/B_BM[9]``                  1.3603    0.9465   -0.4138
=======================================================  ========  ========  ========

Hold in functional mode at the fast corner, in ns:

==============================================  ========  ========  ========
Endpoint                                         Without      With    Change
==============================================  ========  ========  ========
``u_fabric.u_ahb_slave.address[3]$_DFF_P_/D``     0.0848    0.0867   +0.0019
``u_fabric.u_ahb_slave.address[2]$_DFF_P_/D``     0.0888    0.0889   +0.0001
``u_fabric.u_regs.bound[2]$_DFF_PN0_/D``          0.0903    0.0944   +0.0041
``u_fabric.u_regs.bound[5]$_DFF_PN0_/D``          0.0878    0.0950   +0.0072
``u_fabric.u_ahb_slave.address[4]$_DFF_P_/D``     0.0954    0.0972   +0.0018
``u_fabric.u_regs.bound[6]$_DFF_PN0_/D``          0.0908    0.0975   +0.0067
``issue_op[35]``                                  0.1056    0.1009   -0.0047
``u_fabric.u_ahb_slave.address[10]$_DFF_P_/D``    0.0996    0.1021   +0.0025
``u_fabric.u_regs.vtx_base[8]$_DFF_PN0_/D``       0.0974    0.1045   +0.0071
``issue_op[66]``                                  0.1096    0.1051   -0.0045
``u_fabric.u_regs.vtx_base[4]$_DFF_PN0_/D``       0.0962    0.1055   +0.0093
``u_fabric.u_ahb_slave.address[12]$_DFF_P_/D``    0.1050    0.1067   +0.0017
``u_fabric.u_regs.bound[1]$_DFF_PN0_/D``          0.0995    0.1069   +0.0074
``u_fabric.u_regs.vtx_base[2]$_DFF_PN0_/D``       0.1016    0.1071   +0.0055
``u_fabric.u_ahb_slave.address[8]$_DFF_P_/D``     0.1024    0.1075   +0.0051
``u_fabric.u_regs.vtx_base[5]$_DFF_PN0_/D``       0.0992    0.1079   +0.0087
``u_fabric.u_regs.bound[0]$_DFF_PN0_/D``          0.0989    0.1083   +0.0094
``u_fabric.u_ahb_slave.address[13]$_DFF_P_/D``    0.1047    0.1085   +0.0038
``u_fabric.u_regs.frag_base[8]$_DFF_PN0_/D``      0.1016    0.1087   +0.0071
``u_fabric.u_regs.frag_base[4]$_DFF_PN0_/D``      0.1002    0.1094   +0.0092
==============================================  ========  ========  ========

Setup in shift mode at the slow corner, in ns:

=======================================================  ========  ========  ========
Endpoint                                                  Without      With    Change
=======================================================  ========  ========  ========
``u_fabric.u_status_crossing.error_tag[5]$_DFFE_PP_/D``    3.4752    3.3140   -0.1612
``u_issue.issue_op[109]$_DFF_P_/D``                        3.5680    3.4292   -0.1388
``u_context.p3[97]$_DFF_P_/D``                             3.6634    3.5023   -0.1611
``u_launch_vtx.link_ready$_DFF_P_/D``                      3.8711    3.5718   -0.2993
``u_context.p3[21]$_DFF_P_/D``                             3.7067    3.5749   -0.1318
``u_arbiter.p1[68]$_DFF_P_/D``                             3.7376    3.5904   -0.1472
``u_arbiter.p1[39]$_DFF_P_/D``                             3.7365    3.6272   -0.1093
``u_arbiter.p1[22]$_DFF_P_/D``                             3.7519    3.6501   -0.1018
``u_scoreboard.g_slot[43].pred[0]$_DFFE_PP_/D``            3.8878    3.6901   -0.1977
``u_scoreboard.g_slot[31].pred[0]$_DFFE_PP_/D``            3.8900    3.6919   -0.1981
``u_arbiter.p1[27]$_DFF_P_/D``                             3.7927    3.6926   -0.1001
``u_arbiter.p1[26]$_DFF_P_/D``                             3.7936    3.6955   -0.0981
``u_issue.issue_op[108]$_DFF_P_/D``                        3.8065    3.6983   -0.1082
``u_scoreboard.g_slot[51].pred[0]$_DFFE_PP_/D``            3.8962    3.6997   -0.1965
``u_scoreboard.g_slot[54].pred[0]$_DFFE_PP_/D``            3.8971    3.7011   -0.1960
``u_arbiter.p1[42]$_DFF_P_/D``                             3.8039    3.7019   -0.1020
``u_scoreboard.g_slot[46].pred[0]$_DFFE_PP_/D``            3.8981    3.7019   -0.1962
``u_scoreboard.g_slot[53].pred[0]$_DFFE_PP_/D``            3.8988    3.7025   -0.1963
``u_scoreboard.g_slot[45].pred[0]$_DFFE_PP_/D``            3.9031    3.7069   -0.1962
``u_arbiter.p1[25]$_DFF_P_/D``                             3.8084    3.7088   -0.0996
=======================================================  ========  ========  ========

Hold in shift mode at the fast corner, in ns:

===================================================  ========  ========  ========
Endpoint                                              Without      With    Change
===================================================  ========  ========  ========
``u_fabric.u_ahb_slave.address[3]$_DFF_P_/D``          0.0848    0.0879   +0.0031
``u_fabric.u_ahb_slave.address[2]$_DFF_P_/D``          0.0888    0.0901   +0.0013
``u_fabric.u_regs.bound[2]$_DFF_PN0_/D``               0.0903    0.0956   +0.0053
``u_fabric.u_regs.bound[5]$_DFF_PN0_/D``               0.0878    0.0962   +0.0084
``u_fabric.u_ahb_slave.address[4]$_DFF_P_/D``          0.0954    0.0984   +0.0030
``u_fabric.u_regs.bound[6]$_DFF_PN0_/D``               0.0908    0.0987   +0.0079
``u_fabric.u_ahb_slave.address[10]$_DFF_P_/D``         0.0996    0.1033   +0.0037
``u_fabric.u_regs.vtx_base[8]$_DFF_PN0_/D``            0.0974    0.1056   +0.0082
``u_fabric.u_regs.vtx_base[4]$_DFF_PN0_/D``            0.0962    0.1067   +0.0105
``u_fabric.u_ahb_slave.address[12]$_DFF_P_/D``         0.1050    0.1079   +0.0029
``u_fabric.u_regs.bound[1]$_DFF_PN0_/D``               0.0995    0.1081   +0.0086
``u_fabric.u_regs.vtx_base[2]$_DFF_PN0_/D``            0.1016    0.1083   +0.0067
``u_fabric.u_ahb_slave.address[8]$_DFF_P_/D``          0.1024    0.1087   +0.0063
``u_fabric.u_regs.vtx_base[5]$_DFF_PN0_/D``            0.0992    0.1091   +0.0099
``u_fabric.u_regs.bound[0]$_DFF_PN0_/D``               0.0989    0.1094   +0.0105
``u_fabric.u_ahb_slave.address[13]$_DFF_P_/D``         0.1047    0.1097   +0.0050
``u_fabric.u_regs.frag_base[8]$_DFF_PN0_/D``           0.1016    0.1099   +0.0083
``u_fabric.u_regs.frag_base[4]$_DFF_PN0_/D``           0.1002    0.1106   +0.0104
``issue_op[35]``                                       0.1148    0.1113   -0.0035
``u_access_queue.g_entry[1].entry[11]$_DFF_P_/SCD``    0.1071    0.1114   +0.0043
===================================================  ========  ========  ========

Against the margins
-------------------

``scripts/fill_timing.py`` holds the largest loss over all endpoints to the
setup margin of 0.15 ns and the hold margin of 0.05 ns, and every worst slack
with fill to zero.

.. list-table::
   :header-rows: 1

   * - Level
     - Largest setup loss
     - Within 0.15 ns
     - Largest hold loss
     - Within 0.05 ns
   * - main
     - 0.504 ns
     - no
     - 0.046 ns
     - yes
   * - ECO
     - 0.540 ns
     - no
     - 0.050 ns (0.0504)
     - no, by 0.4 ps

With grounded fill the setup loss is more than three times the margin at
both levels, and the loss at the worst endpoints alone (0.48 ns main, 0.53 ns
ECO) is too. The slack left with fill is still positive, 0.98 ns at the main
level and 0.67 ns at the ECO level in functional mode. The margins were
derived for the difference between the router's extraction and sign-off's,
and the loss from fill adds to that difference. Fill that floats costs no
more than these figures, but how much less is not known from this run.
Keeping fill farther from signal wires than the rule's 0.42 um should reduce
the loss at some cost in density, and that was not tried.

``make fill-timing`` therefore exits 1 at both levels. Its report stays in
``build/fill_timing/LEVEL/fill_timing.txt.new``::

    FAIL setup in func mode: largest loss 0.5041 ns against a margin of 0.15 ns, worst slack with fill +0.9830 ns
    PASS hold in func mode: largest loss 0.0459 ns against a margin of 0.05 ns, worst slack with fill +0.0833 ns
    FAIL setup in shift mode: largest loss 0.5040 ns against a margin of 0.15 ns, worst slack with fill +3.5249 ns
    PASS hold in shift mode: largest loss 0.0459 ns against a margin of 0.05 ns, worst slack with fill +0.0847 ns

Failing inputs
--------------

``make fill-timing-fails`` damages copies of a finished run's files one at
a time, and each step must stop with its own message. All eleven cases were
refused at both levels (76 s at the main level):

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - empty fill box file
     - the first line is not 'units N'
   * - fill box file cut mid-line
     - the last line is not 'end N', so the file is cut short
   * - a box outside the die
     - a Metal1 box lies outside the die
   * - a box on a cut layer
     - Via1 is not a routing layer of the technology
   * - extraction with a missing rules file
     - FAIL extraction of ... (the extractor crashed, with exit 134 in this
       run)
   * - endpoint report cut mid-line
     - with_func_setup.end:32: cannot read ...
   * - summary without its worst hold slack
     - no 'worst slack min' line
   * - endpoint report without its worst endpoint
     - lowest endpoint slack 1.0152 is not the worst slack 0.9830, so the
       report is incomplete
   * - endpoint report one endpoint short
     - path groups or endpoint counts differ between the runs
   * - the SPEF without fill given as the one with fill
     - the fill raised no capacitance, so the extractor did not count it
   * - SPEF cut at a line end
     - 23463 \*D_NET lines but 23462 \*END lines, so the file is cut short

A one-off script, not kept, gave each other refusal of the three scripts a
hand-made bad input once, and each was refused with its message. These were
a missing report, summary or SPEF, a path group twice or empty, an empty
report, two worst slack lines, bad lines in the list of path nets, a worst
endpoint missing from the run without fill, bad ``*D_NET``, ``*C_UNIT`` and
``*CAP`` lines, a SPEF without a ``*C_UNIT`` or ``*D_NET`` line, SPEFs of
different nets, path nets that are in no SPEF, fill box files with units that
do not divide the DEF's, an empty box, a wrong count and a short line, a DEF
without ``VSS``, and GDS files with a fill polygon, with fill in a subcell,
with no such top cell, with an empty layer map, and without fill (the ECO
level's unfilled ``build/eco/tsq_eco.gds``, ``no Metal1 fill on 8/22 in
tsq``). The first try of a SPEF without ``*C_UNIT`` crashed the comparison,
which still failed it, and the script now names the missing line instead.
The make include also stopped on a level without its database and on an
unknown ``FILL_LEVEL``.

Reproducing
-----------

The Makefile does not include ``flow/fill_timing.mk`` yet, so the runs used
a make file that includes the Makefile and then it. The ECO level's filled
GDS was written first::

    $PYTHON_EXE flow/metal_fill.py --gds build/eco/tsq_eco.gds --def build/eco/tsq_eco.def \
        --top tsq --macro 'RM_IHPSG13_*' --out build/fill_timing/tsq_eco_fill.gds
    make fill-timing FILLED_GDS=build/fill_try/tsq_fill.gds
    make fill-timing FILL_LEVEL=eco FILLED_GDS=build/fill_timing/tsq_eco_fill.gds
    make fill-timing-fails FILLED_GDS=build/fill_try/tsq_fill.gds

Without ``FILLED_GDS`` the target reads the level's final GDS
(``build/flow/6_final.gds`` or ``build/eco/tsq_eco.gds``). A whole run from
an empty folder took 278 s at the main level and 282 s at the ECO level,
with the eight extractions on one thread each, four at a time, and timing on
four threads, while other jobs loaded the machine. Both runs gave the
figures above again.

Open
----

* The figures must be taken again from the final filled GDS of each level.
* Floating fill was not modelled, as above, so the real loss is known only
  to lie at or below these figures.
* The setup loss exceeds the setup margin at both levels, and the ECO
  level's hold loss exceeds the hold margin by 0.4 ps. Whether the margin or
  the fill changes is still open.
* Sign-off still times both levels without fill.
