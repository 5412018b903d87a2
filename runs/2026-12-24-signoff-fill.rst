Sign-off of both levels with fill and density
=============================================

Both configurations now read the filled GDS of their level and run the kit's
density rules. Each level's whole sign-off ran once, in a checkout of
``fd425f1`` whose build folder held the routed databases of release 1.0
(``b28a748``, built from an empty folder). Make redid only what had changed:
the merged and filled GDS of both levels, and the hand-off views, whose
abstracts are now closed over the fill. The layout is therefore that of
release 1.0, and every timing, power and IR figure equals it.

Closed design
-------------

``signoff run signoff/tsq.toml --out build/signoff/tsq -j 8``, 14:18 to
15:09::

    PASS  drc          3 of 3 items passed, 2832 s
    PASS  lvs          12 of 12 items passed, 1123 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq: 31 passed; not applicable: frozen, levels, faults

The DRC ran the main and extra rules and the density rules. Its density
table:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Limits
   * - Activ
     - 39.42%
     - 35% to 55%
   * - GatPoly
     - 20.94%
     - 15% at least
   * - Metal1
     - 47.97%
     - 35% to 60%
   * - Metal2
     - 42.56%
     - 35% to 60%
   * - Metal3
     - 42.23%
     - 35% to 60%
   * - Metal4
     - 48.91%
     - 35% to 60%
   * - Metal5
     - 54.14%
     - 35% to 60%
   * - TopMetal1
     - 45.49%
     - 25% to 70%
   * - TopMetal2
     - 47.55%
     - 25% to 70%

Setup slack +1.139 ns, hold +0.081 ns fast and +0.296 ns slow, power
21.57 mW and IR drop 0.054% are those of release 1.0. The DRC took 2832 s
against 1352 s for the main rules alone on the unfilled GDS in the 1.0 runs.

The project's own checks ran in the same build: the timing agreement (setup
mean -0.0023 ns, largest -0.0084 ns; hold largest +0.0003 ns), the floorplan
and scan check, the scan flush of nine chains, reset-X, banned cells and hold
buffers all pass, and ``make check-fill-fails`` refuses its bad layout.

ECO level
---------

``signoff run signoff/tsq_eco.toml --out build/signoff/tsq_eco -j 8``, 15:11
to 15:59::

    PASS  frozen       5 of 5 items passed, 465 s
    PASS  lvs          12 of 12 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 2629 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsq_eco: 32 passed; not applicable: levels, faults

Its densities equal the closed design's to two decimals on every layer.
Setup slack +0.872 ns, hold +0.085 ns fast and +0.307 ns slow, power
21.79 mW and IR drop 0.057% are those of release 1.0's ECO. The own checks
pass: the timing agreement (setup largest -0.0087 ns, hold +0.0002 ns), the
floorplan and scan check on its DEF, the scan flush, reset-X, banned cells,
hold buffers, and the change report (2 resized of 41,000, which now says that
fill is not counted).

Not done
--------

* Neither level is signed off. ``signoff/pending`` lists ``fill_timing``:
  timing does not count the fill, and its grounded bound costs more setup
  than the margin (timing with fill record).
* No ``make signoff`` ran from an empty build folder after fill joined the
  flow, and no ``signoff run --release`` read the filled GDS. Release 1.1 is
  not declared.
