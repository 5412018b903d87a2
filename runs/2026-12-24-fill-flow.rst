Fill in the flow of both levels
===============================

Fill is now the last stage of each level's GDS. The merged layout is written
to ``build/flow/6_1_merged.gds`` (closed design) or
``build/eco/tsq_eco_merged.gds`` (ECO level, merged after the ECO), and
``flow/metal_fill.py`` fills it into ``build/flow/6_final.gds`` or
``build/eco/tsq_eco.gds``. Those are the files that both sign-off
configurations read and that the hand-off copies. The stage is redone when
the merged GDS, the level's database, the fill script or the fill check
changes in content (``flow/fill.mk``). The locked limits of both levels now
run the kit's density rules.

Fill sizes and spaces
---------------------

The earlier fill (Metal and active fill record) took its smallest metal fill
width (2.0 um) and fill space (0.6 um) from the kit's rule table and inferred
what they bound. The script now takes them from the SG13G2 Layout Rules
(Rev. 0.4), sections 5.6 Activ:filler, 5.18 Metal(n=1-5):filler,
5.23 TopMetal1:filler and 5.26 TopMetal2:filler:

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill width
     - Fill space
     - Space to drawn shapes
   * - Activ
     - 1.0 to 5.0 um (AFil.a1, AFil.a)
     - 0.42 um (AFil.b)
     - 0.42 um to Activ, 1.1 um to GatPoly and Cont, 1.0 um to NWell and
       TRANS (AFil.c1, AFil.c, AFil.d, AFil.e)
   * - Metal1 to Metal5
     - 1.0 to 5.0 um (MFil.a1, MFil.a2)
     - 0.42 um (MFil.b)
     - 0.42 um (MFil.c), 1.0 um to TRANS (MFil.d)
   * - TopMetal1, TopMetal2
     - 5.0 to 10.0 um (TM1Fil.a, TM1Fil.a1)
     - 3.0 um (TM1Fil.b)
     - 3.0 um (TM1Fil.c), 4.9 um to TRANS (TM1Fil.d)

The rule table's 2.0 and 0.6 um are larger than the document's values, which
are used. Metal now takes 5 x 2 um boxes along the layer's direction, then
down to 1 x 1 um, and Activ 5 x 5 um down to 1 x 1 um.

Keep-out
--------

Fill stays out of the north-east keep-out on every layer. The chip routes the
process monitor's sense wiring there on Metal4 and above, and fill of the
block's there would take its tracks, so the chip fills the keep-out on all
layers once the monitor is in (integration notes, Keep-out). The 150 x 150 um
keep-out is at most 3.5% of a density window.

``scripts/check_fill.py`` runs inside the stage and refuses a filled GDS in
which the top cell's drawn shapes or instances differ from the merged GDS,
fill lies in another cell, outside the die or in the keep-out on any layer,
or any shape of the block below Metal4 lies in the keep-out.
``make check-fill-fails`` writes a small layout that breaks each rule once
(``tests/cases/fill_bad``) and requires each finding::

    FAIL drawn shapes changed on 10/0: 6.000 um2
    FAIL 1 fill shapes in the keep-out on Metal2
    FAIL 1 fill shapes in the keep-out on Metal4
    FAIL 1 fill shapes outside the die on Metal5
    FAIL 1.000 um2 of Activ below Metal4 in the keep-out
    bad fill refused

Abstract
--------

The fill leaves no free track inside the block, so the abstract of each level
is now closed across the die on every routing layer, less the keep-out, a
1 um band at the die's edge and 0.42 um round each pin of the layer
(``flow/abstract_fill.py``, run by ``make handoff`` on the abstract as
written). The LEF check gained one rule: every fill shape of the delivered
GDS on a routing layer lies inside an obstruction. The abstract as written
before, which followed the metal within 160 um of the edge, fails it on every
layer (``make handoff-check-fails``)::

    FAIL Metal5: 45598 fill shapes outside the obstructions (first at 944.08 1.00 to 949.08 3.00 um)
    FAIL TopMetal2: 18145 fill shapes outside the obstructions (first at 939.00 3.00 to 949.00 8.00 um)
    LEF that leaves fill open refused

Both levels' abstracts pass with the new rule, and the committed abstracts
under ``views/`` were rewritten from them. The timing models and resolved
constraints did not change.

Results
-------

The stage ran on the routed databases of ``b28a748`` (the layout of
release 1.0, unchanged since) in ``/var/cache`` builds of ``67ee6ae``. The
closed design's fill took 181 s and the ECO's 157 s on one thread, and the
GDS grew from 55 to 91 MB. The two levels' fill differs by a few shapes near
the ECO's two nets.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shapes
     - Fill, of the die
     - Density with fill
   * - Activ
     - 13,571
     - 7.88%
     - 39.42%
   * - Metal1
     - 87,461
     - 22.24%
     - 47.97%
   * - Metal2
     - 113,985
     - 26.75%
     - 42.56%
   * - Metal3
     - 78,016
     - 21.44%
     - 42.23%
   * - Metal4
     - 102,692
     - 30.88%
     - 48.91%
   * - Metal5
     - 131,416
     - 41.43%
     - 54.14%
   * - TopMetal1
     - 18,083
     - 37.65%
     - 45.49%
   * - TopMetal2
     - 18,145
     - 37.78%
     - 47.55%

Densities are the kit's deck's, from ``signoff run signoff/tsq.toml --only
drc`` on the closed design with density on (12:06 to 12:41)::

    PASS  drc          3 of 3 items passed, 2089 s

Metal2, the lowest, now clears its minimum by 7.6 points (1.96 before).
Metal5 lies 5.9 points under its maximum of 60%. The DRC took 2089 s with
density, against 1352 s for the earlier filled copy.

Not done
--------

* Timing does not count the fill (timing with fill record). Sign-off's
  extraction reads the DEF, which holds no fill.
* The density and DRC of the ECO level's filled GDS ran only in its whole
  sign-off, recorded in the release 1.1 record.
* No LVS reads the fill layers. That fill touches no drawn shape rests on the
  DRC's fill spacing rules.
