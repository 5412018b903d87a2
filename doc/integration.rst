Integration notes
=================

The block ``tsq`` is delivered as a hard macro with its GDS, LEF abstract,
Liberty timing views for the slow, typical and fast corners, the final
netlist, extracted parasitics and the constraints of both modes. ``make
handoff`` writes them into ``build/handoff``.

Supplies and grid
-----------------

The block has one supply, ``VDD`` and ``VSS``, with its pins on TopMetal2 as
horizontal straps at a 100 um pitch. The SRAMs' ``VDDARRAY!`` is joined to
``VDD`` inside the block. The chip's grid connects to the TopMetal2 straps from
above. The block's own static drop takes part of the chip's drop budget, since
the drops of the levels add: the block is closed to 3% at its pins.

Clocks and resets
-----------------

``core_clk`` (118 MHz) and ``fab_clk`` (50 MHz) are independent. Each must run
whenever its reset is asserted or released, because both resets are taken by
the clocks. ``core_rst_n`` may be asserted and released at any time; it must
stay low for at least eight ``core_clk`` cycles. ``fab_rst_n`` is the AHB
reset, released on a ``fab_clk`` edge, and must stay low for at least four
``fab_clk`` cycles. The SIMD and the texture path must be reset by the same
``core_rst_n``, so that no response to an operation issued before a core reset
arrives after it.

Interfaces
----------

Every input is registered at the boundary, and every output comes from a
register, except ``ahb_hrdata``, which passes a multiplexer of registers. The
launch links take 3.8 ns of each cycle outside the block in both directions,
the issue outputs 3.4 ns, texture returns and compare results 4.2 ns, and
AHB-Lite 9 ns of the 20 ns fabric cycle, counted from the mean clock arrival
at the block's port registers. Drivers outside are taken as ``sg13g2_buf_4``
and loads as 20 fF.

The SIMD must send exactly one texture return for each ``TEX`` and one
compare result for each ``CMP`` issued with a nonzero lane mask, and nothing
for an operation whose mask is zero. Responses may come in any order and at
any later cycle, at most one a cycle on each interface.

Keep-out
--------

The north-east corner holds a 150 x 150 um keep-out for the SoC's process
monitor. The block has no cells there and no wires below Metal4. The chip may
route the monitor's sense wiring there on Metal4 and above, where the block's
grid leaves room.

Test
----

Scan is full and muxed-D in nine chains: ``scan_in[7:0]`` to
``scan_out[7:0]`` on ``core_clk`` and ``scan_in[8]`` to ``scan_out[8]`` on
``fab_clk``. In shift mode ``scan_en`` and ``test_mode`` are high and both
clocks run at 25 MHz. ``test_mode`` hands ``core_rst_n`` straight to the core
registers. The SRAMs' built-in self-test inputs are tied off.
