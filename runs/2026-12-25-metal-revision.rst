The metal-only revision (level tsq_metal)
=========================================

The revision resets ``BOUND`` to 4 (specification, section Resets; the
patch ``eco/bound_reset.patch``) by metal and via layers alone, on the ECO
level's final database ``build/eco/tsq_eco``. ``make metal`` runs it as a
script (``eco/metal.mk``) in five steps, and ``make metal-report`` writes
the instance-change report of the hand-off. Figures are from the dev build
of this record's commit, at the slow corner with 5% OCV and 0.25 ns setup
uncertainty for setup and at the fast corner for hold.

Steps
-----

1. Connection edits (``eco/metal_eco.tcl``). The flop
   ``u_fabric.u_regs.bound[2]`` is found by name and the two nearest free
   spare ``sg13g2_inv_2`` by place: ``spare_34_inv_2_1`` (94 um away) takes
   the write data to the flop's D, and ``spare_22_inv_2_0`` (89 um away)
   takes Q to Q's former loads. Their inputs leave the shared tie nets.
   Six nets change: ``net18322`` (the write data), the new
   ``bound_2_data_inverted`` and ``bound_2_value``, the Q net
   ``u_fabric.u_regs.bound[2]`` and the two tie nets.
2. Route (``eco/metal_route.tcl``). In a session read from the DEF, the
   40,426 other nets are made special with their wiring as it stands, and
   the six nets are routed around them: 523 um, mostly on Metal4 and
   Metal5, 72 vias, no violation. The antenna check found nothing, so no
   jumper was needed.
3. Splice (``eco/metal_splice.py``). The six nets' wiring goes into the
   patched DEF, and the splice refuses any other change of connection.
4. GDS (``eco/metal_gds.py``). The start GDS keeps every shape but the six
   nets' old wiring (40 shapes and 33 vias out, 83 shapes and 72 vias in).
   Metal fill within the spacing of a new wire is taken out, and the space
   around it is filled again with the flow's fill rules; the fill check
   passes on the result.
5. Database and timing: the GDS's fill goes into the database, which is
   extracted with the updated kit's rules with the fill grounded, left out
   and floating.

.. list-table:: Metal fill taken out and drawn again (um2)
   :header-rows: 1

   * - Layer
     - Out
     - In
   * - Metal2
     - 28
     - 24
   * - Metal3
     - 15
     - 22
   * - Metal4
     - 235
     - 79
   * - Metal5
     - 719
     - 370

Instance-change report
----------------------

From ``make metal-report``::

    instances      count
    added              0
    removed            0
    moved              0
    resized            0
    spare instances used: 2
    nets changed: 6 (bound_2_data_inverted bound_2_value net18322 shared_tie_860_net shared_tie_979_net u_fabric.u_regs.bound\[2\])
      new 2, removed 0, reconnected 4, rerouted with the same pins 0
    masks to be made again: 8 (Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4)
    metal report: PASS

Every other GDS layer, Activ, GatPoly, the implants, wells, Cont, Metal1,
TopVia1, TopMetal1, TopVia2 and TopMetal2, with their fill, is the same as
the start GDS by XOR. A repeat of ``make metal`` on the same start gave the
same DEF, byte for byte.

The scan chain of ``fab_clk`` now passes through the inverter on Q, so that
chain carries one inversion. ``scripts/scan_chains.py`` traces it and
``make check-scan`` shifts through every chain with it.

Before and after
----------------

.. list-table:: Whole sign-off of the ECO level and of the revision (dev builds)
   :header-rows: 1

   * - Figure
     - ``tsq_eco``
     - ``tsq_metal``
   * - setup, sign-off (ns)
     - +0.915
     - +0.915
   * - hold, fast (ns)
     - +0.079
     - +0.079
   * - power (mW)
     - 21.27
     - 21.27
   * - placed cells
     - 40,678
     - 40,678
   * - cell area (um2)
     - 674,120
     - 674,120
   * - wire length (um)
     - 3,011,987
     - 3,012,367
   * - IR drop (%)
     - 0.0735
     - 0.0735
   * - mean clock latency, slow (ns)
     - 2.680
     - 2.680
   * - cells after synthesis
     - 30,590
     - 30,712
   * - setup and hold with the fill counted (ns)
     - +0.780, +0.089
     - +0.780, +0.089
   * - instances added, removed, resized, moved
     - 1, 0, 6, 0 against the closed design
     - 0, 0, 0, 0 against ``tsq_eco``

The revision's cells after synthesis are the patched RTL's, resynthesized on
the updated kit for sign-off's equiv check; the layout keeps the ECO level's
netlist with the two spares rewired. Sign-off's ``frozen`` check passed all
nine items (base layers with their fill, pins, pin order, outline, ports and
TopVia1 to TopMetal2) with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 7, one
more than the six changed nets of the report. ``scripts/def_net_diff.py`` on
the start and final DEFs that sign-off wrote in its ``frozen`` folder finds
the same six nets and no more: ``bound_2_value`` and
``bound_2_data_inverted`` new, ``u_fabric.u_regs.bound[2]``, ``net18322``
and the two shared tie nets that the spares' inputs left changed, and no
special net changed. The seventh net of sign-off's count is not identified. Equivalence passed both ways: ``equiv`` against the patched
RTL's resynthesis and ``rtl`` against the patched RTL, with six compare
points of ``rtl`` on random simulation as on every level. Sign-off passed 31
checks; ``record`` had no row for the new level until its first record run.

What was not checked
--------------------

No LVS reads the fill layers, as for the other levels. The spare inverters'
new input and output pins are the only pins that changed, and sign-off's
LVS reads every pin of the level.
