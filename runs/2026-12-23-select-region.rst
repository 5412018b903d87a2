Select region at global route
=============================

The first global route, on the clock-tree database of the placement with the
select region, did not converge::

    Metal2   153490  169399  110.36%
    Metal3   270034  260135   96.33%
    Total   1454265 1010705   69.50%
    [WARNING GRT-9012] 45% of the die asks for more than detailed routing can fill,
        up to 3147% near (964.8, 619.2) um.
    [WARNING GRT-1285] 9086 nets must cross the edge of the area from (0.0, 0.0)
        to (964.8, 626.4) um ... Macros there: u_context.u_ctx_ram.u_macro.
    [ERROR GRT-0116] Global routing finished with congestion.

The area that the router names is the select region. Its members were taken
by instance name (``u_scoreboard.``, ``u_age.``, ``u_arbiter.``,
``u_alloc.``, ``u_launch_``), but the flat synthesis names only the registers
by their module: of the 30,734 cells of the floorplan netlist, 25,161 have no
module in their name. The region therefore held about 4,100 registers, and
their gates were placed over the rest of the die, so nearly every net of the
select loop crossed the region's edge, and the north edge lies 45 um below the
context SRAM.

A trial placement of the same netlist without the region (the same flow with
the region's lines removed, in a scratch copy, 4 threads) was then routed
globally with the same layer adjustments on its placed database:

.. list-table::
   :header-rows: 1

   * - Figure
     - With the region
     - Without
   * - Placed setup WNS, slow, ideal clocks
     - +0.48 ns
     - +0.45 ns
   * - Global-route usage, Metal2 to Metal5
     - 69.5%
     - 30.2%
   * - Die area over capacity
     - 45%
     - 0.4%
   * - Overflow
     - 300,632 tracks
     - 1,087 tracks on 507 edges
   * - Wire length
     - 8.65 m
     - 4.08 m

The first column's route ran on the clock-tree database and the second on the
placed one, so the figures are not of the same stage, but the difference is
far beyond what the tree adds. Synthesis that keeps every module's cells under
its name (``-in_place`` hierarchy) was tried too: it gives 34,382 cells, 12%
more, with a worse estimated slack (-1.61 ns before repair against -0.97 ns),
and puts 30,000 of them in the region's units, far more than the region holds.
The region is therefore dropped, and the timing-driven placement keeps the
select loop together. The remaining hot spot of the trial lies at the mouth
of the fetch channel, at (1080, 720) um, with 136% of what detailed routing can
fill.
