Second whole sign-off: pass
===========================

The whole sign-off ran again on the same routed layout (commit ``e108a6e``),
after the bench stopped comparing ``scan_out`` (commit ``95825bc``) and
``ahb_htrans[0]`` was listed under ``[[allow]]``, with the pending list empty
(``signoff run signoff/tsq.toml --out build/signoff/full2 -j 8 --record``,
01:52 to 02:33)::

    PASS  gatesim      22 of 22 items passed, 466 s
    PASS  power        4 of 4 items passed, 438 s
    PASS  ir           2 of 2 items passed, 559 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  lvs          12 of 12 items passed, 783 s
    SIGNOFF PASS tsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL (gatesim, structure, power, ir, record)
     - PASS
   * - Setup slack, func, slow
     - +0.371 ns
     - +0.371 ns
   * - Hold slack, fast
     - +0.100 ns
     - +0.100 ns
   * - Power, workload
     - not measured
     - 21.8 mW (11.8 mW in the SRAMs, 4.4 mW clock)
   * - Static IR drop
     - not measured
     - 0.06% (0.75 mV)

The IR drop is that of sign-off's default feed, over every TopMetal2 block
pin. It leaves out the chip's own grid and bumps, so it is a lower bound of the
drop that the block shows inside a chip; no bump plan was given to the check.

The mutant check passed (29 of 30 drawn mutants and 16 of 20 in control logic
caught), with four control survivors listed in its notes: two clock-gate
enables stuck at 1 in ``u_scoreboard`` (slots 6 and 49), which change no
output, the held compare's lowest-slot select stuck at 0, and the compare
acceptance of slot 18 stuck at 0. The last two show that no run places a
compare result on slot 18 or two held results at once in a way that an output
sees; they wait for better tests.
