Flow timing at sign-off's corners, and the re-closure
=====================================================

The first signed-off layout (commit ``e108a6e``) met setup at sign-off by
+0.371 ns only because the flow kept 0.5 ns of setup margin after the clock
tree and at global route and 0.8 ns on the routed database. The flow read its
routed timing with the router's own extraction at nominal RC and the kit's
newer cell Liberty; sign-off reads the flow platform's Liberty and the kit's
nominal rules with wire capacitance scaled by 1.12 at the slow corner and by
0.88 at the fast one.

Cause
-----

The gap was taken apart on that layout, one change at a time, against the
slack of sign-off's second whole run (``build/signoff/full2``). Each row is
the worst setup slack at the slow corner in a timing session of the router
with the functional constraints::

    flow as it was (kit Liberty 0.1.4, router extraction, nominal RC)   +0.844 ns
    platform Liberty 0.1.3, as sign-off reads                           +0.958 ns
    and capacitance scaled by 1.12                                      +0.493 ns
    and sign-off's own SPEF in place of the router's extraction         +0.371 ns
    sign-off                                                            +0.371 ns

The corner capacitance explains 0.47 ns and the extractor 0.12 ns, while the
newer Liberty read 0.11 ns pessimistic. The router's extraction with the
technology LEF's resistance (``-lef_res``) and the slow corner's rules came
to 0.05 ns of sign-off on average over the 20 worst setup endpoints and
0.09 ns at most, and to 0.03 ns on hold. Its total wire capacitance agreed
within 1%; the extractors differ in resistance.

Fix
---

- The routed stages and the ECO are extracted with the same open extractor,
  rules and cut resistances as sign-off (``flow/extract.tcl``), written as one
  nominal SPEF and read at each corner with its capacitance unit scaled
  (``flow/rc_spef.py``).
- Placement, tree and global-route estimates take the platform's fitted
  values with the same spread (``flow/rc_corners.tcl``).
- Synthesis and every layout stage read the platform's cell Liberty.
- Repair on the routed database keeps the router's own extraction, with the
  slow corner's rules and the LEF's resistance. The setup margin is its
  residual plus a guard band, 0.15 ns, and hold keeps 0.05 ns. The
  specification derives both (Timing closure).
- Data transitions are limited to 0.75 ns in the SDC.
- The outline stays as frozen: the new netlist would have given a core 0.96 um
  narrower, and the floorplan keeps the frozen one.

Agreement
---------

``scripts/timing_agreement.py`` compares the final stage's endpoint reports
with a sign-off timing run of the same layout, on sign-off's 20 worst setup
endpoints at slow and 20 worst hold endpoints at fast (flow minus sign-off,
tolerance 0.05 ns). Before, with the flow's own reading of ``e108a6e`` against
``build/signoff/full2``; after, with ``make gds`` of commit ``caf20ea`` against
``signoff run --only slack --out build/signoff/slack_new``::

    before  FAIL setup: mean difference +0.4098 ns, largest +0.4771 ns, tolerance 0.05 ns
            PASS hold: mean difference -0.0066 ns, largest -0.0194 ns, tolerance 0.05 ns
    after   PASS setup: mean difference -0.0023 ns, largest -0.0084 ns, tolerance 0.05 ns
            PASS hold: mean difference +0.0002 ns, largest +0.0003 ns, tolerance 0.05 ns

The failing "before" comparison is also the check's own failing case.

Re-closure
----------

With the new settings the main level was rebuilt from synthesis and passed a
whole sign-off (``signoff run signoff/tsq.toml --record --out
build/signoff/tsq_rec``, 03:25 to 04:06)::

    PASS  slack        42 of 42 items passed, 239 s
    PASS  power        4 of 4 items passed, 576 s
    PASS  drc          3 of 3 items passed, 2143 s
    figures: ... cell_area_um2=6.8725e+05 wire_length_um=3.2502e+06 power_mw=21.568 period_ns=8.474 setup_slack_ns=1.1395 hold_slack_ns=0.08137 ...
    SIGNOFF PASS tsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``e108a6e``, old margins
     - Re-closure
   * - Setup margins: tree, global route, routed
     - 0.5, 0.5, 0.8 ns
     - 0.15, 0.15, 0.15 ns
   * - Setup slack, func, slow
     - +0.371 ns
     - +1.139 ns
   * - Hold slack, fast / slow
     - +0.100 / +0.339 ns
     - +0.081 / +0.296 ns
   * - Worst data transition, slow
     - 2.18 ns
     - 0.71 ns
   * - Standard cells after synthesis
     - 30,727
     - 30,590
   * - Standard cells placed, final
     - 39,451
     - 41,000
   * - Standard-cell area
     - 664,306 um2
     - 687,251 um2
   * - Utilization, routed
     - 55.0%
     - 55.9%
   * - Hold buffers
     - 1,634, 1.80% of cell area
     - 809, 0.88%
   * - Power, workload
     - 21.83 mW
     - 21.57 mW

The margins no longer bind. The detailed route already read +1.138 ns before
the routed repair, which then had nothing to mend, and the tree stage read
+1.157 ns. The cells rose by 1,549. The placement stage, whose repair first
applies the transition limit, ends with 2,606 more cells than before (38,261
against 35,655); hold buffers fell by 825. No run was made with the
transition limit alone, so its share of the new setup slack is not measured.
