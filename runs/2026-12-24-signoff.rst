Whole sign-off of the routed layout
===================================

``make signoff`` ran once on the layout of commit ``e108a6e`` (GDS of the final
database, no stage rebuilt), with 8 cores, from 01:02 to 01:38. The verdict::

    SIGNOFF FAIL tsq (not signed off): 25 passed; failed: gatesim, structure, power, ir,
    record; not applicable: frozen, rebuilt, levels, faults

An earlier start of the same target had been launched by a dry run
(``make -n signoff``), because make runs every recipe line that names
``$(MAKE)`` even then. Its output went to a closed pipe, and it ended during
DRC without a report, so it gave no verdict. The target now calls the checks as
plain make.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or finding
   * - slack, all modes and corners
     - pass
     - setup +0.371 ns (func, slow), hold +0.100 ns (fast)
   * - clocks
     - pass
     - skew 0.224 ns, port skew 0.084 ns, clock slew 62 ps, latency 2.19 ns
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     -
   * - routing, antenna, placement, grid, macros
     - pass
     - 3.33 m of wire, no router violation
   * - drc, lvs
     - pass
     - DRC took 36 minutes; density was not checked
   * - equiv, rtl, crossings, bench, coverage, mutants, size, goals
     - pass
     - issue rate 1.0 on the workload, 0.69 on the branching shader
   * - structure
     - fail
     - ``ahb_htrans[0]`` is never read
   * - gatesim
     - fail
     - 11 of 11 runs on the final netlist fail at their first ``scan_out`` compare
   * - power, ir
     - error
     - the workload run on the final netlist fails, so no activity was measured
   * - record
     - error
     - ``runs/signoff.csv`` had no row for ``tsq``

The project's own checks, run by the same target on the final netlist and DEF,
all passed: floorplan and scan targets, the scan shift through all nine chains,
the four-state reset check on the RTL and the synthesized netlist, the hold
buffers (1,634 cells, 1.80% of standard-cell area) and the banned cells (none
in any netlist of the flow).

Causes and follow-up
--------------------

The gate-level runs fail in the testbench, not in the layout::

    fail final/test=workload: BENCH FAIL, after: MISMATCH core cycle 1713 scan_out
         expected 000 actual 002

The bench vectors expect ``scan_out`` low, as the RTL ties it. After the scan
chains are stitched, each ``scan_out`` carries the last register of its chain in
functional mode, so the compare cannot hold on a netlist. Equivalence and the
RTL check leave these outputs out, and both passed. Power and IR drop need the
activity of the workload run, so they could not run either. Commit ``95825bc``
then took ``scan_out`` out of the bench's compare. Gate simulation, power and IR
drop have not been run with it, so the three stay in ``signoff/pending``.

``ahb_htrans[0]`` is unread by design: the slave tells transfers from IDLE and
BUSY by ``HTRANS[1]`` alone. It is now listed under ``[[allow]]`` with that
reason, after this run, so the run itself still shows the failure. A run of the
structure check alone then passed with it.

The record rows were written after the run by ``--record`` with the checks that
give the main figures (bench, size, placement, routing, slack, sdc, clocks,
goals). Their figures equal this run's (setup +0.371 ns, hold +0.100 ns).

Not checked: metal density (not asked by the configuration), the inside of the
kit's SRAMs (black boxes in DRC and LVS), and 6 of 17,972 compare points of the
RTL check, which rest on 20,000 random cycles.
