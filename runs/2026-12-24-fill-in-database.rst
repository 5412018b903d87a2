Metal fill in the database
==========================

With the fill grounded as a bound, setup at the slow corner lost up to 0.504 ns
on the closed design and 0.540 ns on the ECO (timing with fill record,
2026-12-24), more than the 0.15 ns setup margin of the specification's Timing
closure section. The fill therefore moved into the database: each level is now
repaired against an extraction that counts its fill, and each level's final
database holds the fill of its GDS. This record gives the build that tried the
change, from commit ``54071dc``.

The run
-------

The build reused the routed database ``5_2_route`` of the release 1.0 build
(the stages up to detailed routing have not changed since) and ran
``make build/flow/6_final.odb build/flow/6_final.gds -o build/flow/5_2_route.odb``
(17 min), then ``make eco eco-gds`` (22 min), ``make eco-report``,
``make fill-timing`` for both levels and ``make handoff-views handoff-check``.
The first hand-off check failed on both levels: the abstract, written from the
filled database, took the TopMetal1 and TopMetal2 fill for busy metal and
closed those layers over 2,100.8 and 6,196.8 um2 of the keep-out. The abstract
is now written from the database without its fill (``flow/views.tcl``), and
``flow/abstract_fill.py`` closes it over the GDS's fill outside the keep-out as
before; the second check passed on both levels. Sign-off's placement, macros,
grid, routing, antenna, lvs, parasitics, slack, electrical and clocks groups
(and frozen at the ECO level) were run on both levels of this build
(``--only``); every one passed, so sign-off reads a DEF with fill shapes and
traces them without a short. The clean rebuild and the whole sign-off runs of
release 1.1 are in their own record.

Flow
----

Main level:

1. ``5_3_route_eco``, the routed repair, unchanged.
2. ``5_3_merged.gds`` and ``5_3_fill.gds``: the repaired layout merged and
   filled by the fill stage (``flow/fill.mk``), and ``5_4_filled``: the
   database with those boxes as the DEF's fill shapes (``flow/fill_db.tcl``).
   Its report extracts with the fill counted as grounded wiring
   (``flow/extract.tcl``).
3. ``5_5_fill_repair``: one round of ``eco/eco.tcl`` at the main level. It
   reads the SPEF of ``5_4_filled``, sizes and buffers against it, takes the
   fill out, and routes only the nets it changed.
4. ``6_0_unfilled``, the final checks; ``6_1_merged.gds`` and ``6_final.gds``,
   merged and filled again; ``6_final``, the database with the final GDS's fill.
   The report ``6_final`` counts that fill, ``6_final_nofill`` leaves it out as
   sign-off does, and the agreement check compares the latter with sign-off.

ECO level: ``0_start`` reports the closed design's filled database at the
updated kit, fill counted. Round 1 repairs against it and routes without fill;
``1_eco_filled`` is its layout filled again, and round 2 repairs against that.
``tsq_eco`` is round 2's layout filled again, with the reports ``tsq_eco`` and
``tsq_eco_nofill``.

Why the repair routes without fill: with the fill in the database, every round
of the router's own routed repair lost pin access for the cells it added or
resized and was undone (``tools/README.rst``; log excerpt in
``tools/logs/fill_in_routed_repair.txt``), so the three slew violations that
the fill brings stayed.

Fill shapes in each database, the same boxes as in the GDS it was taken from:

==========  ===========  =========  ==============  =========
Layer       5_4_filled   6_final    1_eco_filled    tsq_eco
==========  ===========  =========  ==============  =========
Metal1           87,461     87,463          87,461     87,461
Metal2          113,985    113,992         113,984    113,984
Metal3           78,016     78,105          78,080     78,080
Metal4          102,692    102,700         102,693    102,693
Metal5          131,416    131,393         131,558    131,558
TopMetal1        18,083     18,083          18,083     18,083
TopMetal2        18,145     18,145          18,145     18,145
total           549,798    549,881         550,004    550,004
==========  ===========  =========  ==============  =========

Timing
------

Worst slack in ns, setup at the slow corner and hold at the fast one, from
the flow's reports. "Fill" counts the fill as grounded wiring; "no fill" is
the extraction that sign-off runs.

==================  =======  ===========  =========  ==========  ===============================
Report              Fill     Setup, func  Hold, func  Setup/hold  Slew, capacitance, fanout
                                                      shift
==================  =======  ===========  =========  ==========  ===============================
5_4_filled          counted  +0.983       +0.083     +3.525 /    3 slew violators, 0.76 to 0.80
                                                     +0.085      ns against 0.75 ns
6_final             counted  +0.983       +0.083     +3.525 /    none
                                                     +0.085
6_final_nofill      no       +1.139       +0.082     +3.643 /    none
                                                     +0.081
0_start (ECO kit)   counted  +0.667       +0.087     +3.314 /    10 slew violators, 0.77 to
                                                     +0.088      0.81 ns
1_eco_filled        counted  +0.667       +0.087     +3.314 /    none
                                                     +0.088
tsq_eco             counted  +0.667       +0.087     +3.314 /    none
                                                     +0.088
tsq_eco_nofill      no       +0.871       +0.085     +3.475 /    none
                                                     +0.080
==================  =======  ===========  =========  ==========  ===============================

The fill repair round of the main level found the three slew violations and
resized three drive-1 buffers to drive 2; it found no setup or hold miss and
rerouted six nets. ECO round 1 resized five buffers (three input buffers and
two slew buffers, each one drive up, ``make eco-report``: 5 of 41,000 instances,
0.01%), and round 2 found nothing. Hold at the fast corner rises slightly with
fill, since the fill loads the data more than the clock at the ends with the
least hold slack.

``make fill-timing`` on the new main level, which extracts the GDS's fill
boxes as ground wiring apart from the database, gave the same worst slacks
as the ``6_final`` report (+0.9830 and +0.0833 ns) and a total capacitance of
594,227 fF against 544,346 fF without fill (+9.16%). On the ECO level it gave
the same worst slacks as the ``tsq_eco`` report (+0.6669 and +0.0867 ns) and
653,905 fF against 599,042 fF (+9.16%). Its comparison still fails on both
levels, as designed, on a setup loss of 0.504 and 0.540 ns against the
0.15 ns margin (and, on the ECO level, a hold loss of 0.0504 ns against
0.05 ns): that loss is the reason the fill is now counted.

What this leaves out
--------------------

* Sign-off's extraction reads no fill shapes from the database, so sign-off's
  slack is the ``_nofill`` figure. ``make check-fill-timing`` holds the
  reports that count the fill to zero slack and no violator in both modes
  (failing case: ``make check-fill-timing-fails``), and stands in for
  sign-off there; ``signoff/pending`` lists it with reason ``tool:``.
* The fill counts as grounded, an upper bound on its load; floating fill
  loads less, and couples neighbouring wires, which no check here models.
* The fill that the fill repair round counted is the fill of its input; the
  final fill differs from it by 83 boxes around the six rerouted nets.
* The hand-off SPEF and timing models come from the reports that count the
  fill.

Picture
-------

``doc/fill_detail.png`` (``make fill-picture``, ``scripts/fill_picture.py``)
shows a 60 um square of the closed design's final GDS at (900, 300) um, on
Metal2 and Metal3 alone: Metal3 wires in red, Metal2 in grey, and the fill of
both layers hatched in the tracks that the wires leave free.

.. image:: ../doc/fill_detail.png
   :width: 450
