Release 1.1
===========

Release 1.1 of ``tsq`` is commit ``22b10e7``, with the RTL frozen at
``1c24e1d``. From a clean checkout of that commit with an empty ``build/``,
``make signoff`` rebuilt both levels to their filled GDS and passed the whole
sign-off of each, with the kit's density rules, and the project's own checks;
then ``signoff run --release`` passed on both levels (run record ``runs/2026-12-24-release-1.1.rst``).

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Whole run
     - Release run
     - Setup, slow, sign-off / fill counted
     - Hold, fast, sign-off / fill counted
     - Power
   * - closed design
     - ``signoff/tsq.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +1.139 / +0.983 ns
     - +0.081 / +0.083 ns
     - 21.57 mW
   * - ECO at the updated kit
     - ``signoff/tsq_eco.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.872 / +0.667 ns
     - +0.082 / +0.087 ns
     - 21.79 mW

Sign-off's extraction reads no metal fill, so its slack leaves the fill out.
The "fill counted" figures are the flow's final reports, which count the fill
as grounded wiring; ``make check-fill-timing`` holds them to zero slack and no
slew, capacitance or fanout violator in both modes, in place of sign-off
(``signoff/pending``, row ``fill_timing``, a tool item).

Changes since release 1.0
-------------------------

- **Fill.** Metal and active fill is the last stage of each level's GDS,
  with sizes and spaces from the SG13G2 Layout Rules (sections 5.6, 5.18,
  5.23 and 5.26), kept out of the north-east keep-out on every layer. The
  kit's density rules pass on both levels (Metal2 lowest at 42.56%, Metal5
  highest at 54.15%). The chip fills the keep-out (integration notes).
- **Fill in the database.** Each level's final database holds the fill of its
  GDS, box for box, as the DEF's fill shapes.
- **Timing with fill.** Grounded as a bound, the fill cost up to 0.50 ns of
  setup, over the 0.15 ns margin, so it is counted: a last repair round on
  the closed design and both ECO rounds read an extraction with the fill and
  route their changes without it, and the layout is filled again after each.
  The closed design's round resized three input buffers, the ECO five buffers
  (against two in 1.0), each for a data transition over 0.75 ns with fill.
- **Views.** The abstract is closed over the fill outside the keep-out; the
  SPEF and the timing models count the fill as grounded wiring, so they are
  up to about 0.5 ns slower at the slow corner than sign-off's figures.
- **Proof.** ``make proof-clock-gates`` proves from the RTL that opening any
  slot clock gate changes no scoreboard output (the two surviving mutants).

Open
----

- Sign-off's extraction reads no fill (tool item above); floating fill, and
  the coupling it adds between neighbouring wires, is not modelled.
- The static IR drop is measured with a feed at every TopMetal2 pin, not at
  the chip's bumps.
- The SRAMs are black boxes to DRC and LVS, and no LVS reads the fill layers.
- Two control mutants, slot clock-gate enables stuck at 1, change no output
  and survive (proved above).
- Sign-off's rtl check settles six compare points by random simulation.
