First placements
================

The first synthesis at 64 slots gave 30,452 cells (5,401 registers), within 2%
of the planned 31,000, so ``SLOTS`` stays at 64 and the planned size needs no
correction. The floorplan script fixed the outline from it at 52% starting
utilization (see the specification, Floorplan). None of the four cells banned
by the next kit release appears in any netlist.

Placement 1
-----------

The first detailed placement ran only legalization after the timing-driven
global placement. Its worst setup path at the slow corner, with a slack of
-2.20 ns, was the synchronized core reset, which fans out to every core
register, through a chain of weak buffers into bit 75 of the arbiter's P1
register (``u_arbiter.p1``). The report of that run was not kept, so only its
end points and slack are recorded here. The placer's repair had left the
high-fanout net on small buffers. The
detailed placement stage now runs ``repair_design`` and ``repair_timing`` on
setup at both corners after legalization, and legalizes again.

Placement 2
-----------

With the repair, and the launch readies made single registers (commit
``1c24e1d``), setup at the slow corner is met with ideal clocks. The worst
path is the program-store read into the acknowledge data register of the
crossing, which the store read shares with the instruction register::

    u_store.u_prog_ram_lo.u_macro/A_DOUT[21]   6.798
    remap15728/X (sg13g2_and2_1)              6.956
    _42485_/X (sg13g2_a21o_2)                 7.175
    _43551_/X (sg13g2_mux2_1)                 7.410
    u_fabric.u_cfg_crossing.ack_data[21]/D    required 7.890
    slack (MET)                                0.480

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - Setup WNS, slow
     - -2.20 ns
     - +0.48 ns
   * - Setup TNS, slow
     - not recorded
     - 0
   * - Hold WNS, fast, ideal clocks
     - not recorded
     - -0.08 ns (``fab_rst_n`` removal)
   * - Cells placed
     - 38,948
     - 38,009
   * - Utilization outside the keep-out
     - 52.0%
     - 52.0%

Hold before the clock tree is not a closure figure: the worst hold paths at
the slow corner end at the program-store data pins, which the early SRAM clock
of the tree is meant to serve. The placement is within the 5% margin of the
period that the plan asks for before the floorplan is frozen.
