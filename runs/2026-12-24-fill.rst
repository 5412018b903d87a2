Metal and active fill
=====================

The merged GDS holds filler cells but no fill shapes, so the kit's density
rules failed on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (Hand-off
views of both levels, section Metal density). ``flow/metal_fill.py`` now
adds fill to a copy of a level's GDS, and ``make fill`` and ``make fill-eco``
(``flow/fill.mk``) write ``build/fill/tsq_fill.gds`` and
``build/fill/tsq_eco_fill.gds``. The main level's filled GDS passes the
density rules and the DRC. LVS passes too, but its extraction left the fill
out. The level's own GDS is left as merged, and the hand-off and sign-off
still read it.

Rules
-----

The kit's deck reads fill on datatype 22 of each layer and counts it towards
density. It checks the space from fill to drawn shapes of the same layer, the
largest fill width, and the density over the whole die and in 800 x 800 um
windows at a 400 um step.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global minimum
     - Window minimum
     - Space to drawn shapes
     - Largest fill width
   * - Activ
     - 35%
     - 25%
     - 0.42 um to Activ, 1.1 um to GatPoly and Cont, 1.0 um to NWell
     - 5 um
   * - Metal1 to Metal5
     - 35%
     - 25%
     - 0.42 um
     - 5 um
   * - TopMetal1, TopMetal2
     - 25%
     - none
     - 3.0 um
     - 10 um

The upper limits are 55% (Activ), 60% (Metal1 to Metal5) and 70% (TopMetal1
and TopMetal2) over the die, and 65% and 75% in a window. Note that the deck
checks neither a smallest fill width nor the space between fill shapes. The
script takes them from the kit's rule table, ``MFil_a1`` (2.0 um) as the
smallest metal fill width, ``MFil_b`` (0.6 um) as the metal fill space and
``AFil_b`` (1.0 um) as the Activ fill space. What these entries bound was
inferred from their place among the fill rules, since the layout rules
document was not read for them.

Method
------

The script reads the GDS, the die and the blockages from the level's DEF,
and works flat on the top cell, one layer at a time. The free area of a layer
is the die, less a margin at its edge, less every drawn shape of the layer
grown by its space. The keep-out in the north-east corner is taken out on
every layer, because the chip may route there on Metal4 and above and the
abstract shows no fill. On Metal1 to Metal4 the SRAMs are also taken out,
grown by 1 um, since their own metal already covers 38% to 48% of their area
on those layers (measured on the macros' layouts). Activ fill stays 1.2 um
outside every cell outline, so no device layer lies over a cell.

KLayout's ``fill_region`` then places boxes in the free area, largest first,
and each next size fills what the last left. Metal takes 5 x 2 um boxes with
the long side along the layer's routing direction, then the same turned, then
2 x 2 um, all 0.6 um apart. Activ takes 5 x 5 um down to 2 x 2 um, 1.0 um
apart, and the top metals 5 x 10 um both ways and then 5 x 5 um, 3.05 um
apart. Since every
free polygon gets its own origin, a few boxes of neighbouring polygons came
closer than the fill space, and one box of each such pair is dropped (45
boxes on Metal2 to Metal5). Fill goes into the top cell as plain boxes, with
no new cell, and the drawn shapes and instances are left as they were.

A first trial with the kit's wider pattern space (1.2 um) filled too little
of Metal2 and Metal3 to reach 35%, from the fill area alone, and was not run
through the rules.

Results
-------

The fill of the main level took 144 s on one thread
(``build/fill/tsq_fill.log``), and the GDS grew from 55 MB to 78 MB. The
script as committed writes the same shapes again, compared layer by layer.
Densities are those of the kit's deck, before in
``build/signoff/density_tsq`` and after in ``build/signoff/fill_drc``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - Fill added
     - After
     - Fill shapes
   * - Activ
     - 31.54%
     - 5.93%
     - 37.47%
     - 6,603
   * - GatPoly
     - 20.94%
     - none
     - 20.94%
     - 0
   * - Metal1
     - 25.73%
     - 19.55%
     - 45.27%
     - 65,598
   * - Metal2
     - 15.81%
     - 21.15%
     - 36.96%
     - 58,774
   * - Metal3
     - 20.79%
     - 16.59%
     - 37.38%
     - 43,219
   * - Metal4
     - 18.03%
     - 24.95%
     - 42.98%
     - 65,942
   * - Metal5
     - 12.72%
     - 32.15%
     - 44.86%
     - 82,036
   * - TopMetal1
     - 7.84%
     - 37.46%
     - 45.29%
     - 17,991
   * - TopMetal2
     - 9.77%
     - 37.64%
     - 47.41%
     - 18,078

No window lies under or over its limit on any layer. Before the fill, 47
windows of Metal1 to Metal5 were under 25%, the lowest at 12.27% (Metal5).

The DRC ran on a copy of the level's configuration with the filled GDS and
``[decks] density = true, extra_rules = false``
(``signoff run build/fill/tsq_fill.toml --only drc --out
build/signoff/fill_drc -j 3``, 06:04 to 06:27)::

    PASS  drc          3 of 3 items passed, 1352 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

LVS ran on the same copy (``--only lvs --out build/signoff/fill_lvs -j 2``,
06:36 to 06:50)::

    PASS  lvs          12 of 12 items passed, 803 s

That pass says nothing about the fill. The GDS that the extraction read
(``build/signoff/fill_lvs/lvs/extracted.gds``) holds no layer of datatype 22,
so the fill never reached it. That the fill joins no nets rests on the DRC
instead, where M1Fil.c to M5Fil.c, TM1Fil.c and TM2Fil.c found no fill
within their space of a drawn shape of its own layer. A one-off script,
not kept, also found no fill box touching a cut (Cont, Via1 to Via4,
TopVia1, TopVia2), no Activ fill touching a drawn front-end layer, no change
to the top cell's drawn shapes or instances, and no fill in the keep-out or
outside the die.

Open
----

* Timing with fill was not checked. Sign-off's extraction reads the DEF,
  which has no fill, so the coupling that the fill adds beside signal wires
  (0.42 um away on Metal1 to Metal5) is in no slack figure.
* The kit's extra rules were left out, as in the other runs of the level.
* No LVS read the fill, as above.
* The ECO level's filled GDS was written by the ``fill-eco`` recipe (run as
  ``make -f flow/fill.mk`` with the level's variables given, since the
  Makefile does not include it yet), with the same fill figures to within
  0.01%. No density, DRC or LVS run read it.
* Metal2 clears its global minimum by 1.96 points (47,000 um2). A layout
  change that adds Metal2 also takes free area, so the margin must be read
  again after any reroute.
* The abstract shows no fill. Within 160 um of the edge it leaves room
  between the block's own shapes, and fill now lies there, so a chip wire
  routed into that room on Metal4 or above would meet it. The abstract must
  be written from the filled GDS, or that band kept free of fill, before a
  chip routes over the block.
* The Makefile does not include ``flow/fill.mk`` yet, so the hand-off still
  copies the unfilled GDS, and ``make fill`` has not run through it.
