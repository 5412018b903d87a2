Proof of the slot clock-gate enables
====================================

The scoreboard clocks the registers of each of its 64 slots through a clock
gate of its own. ``make proof-clock-gates`` proves that opening any of these
gates in any cycle, beyond what its enable asks for, changes no output of the
scoreboard after reset. ``make proof-clock-gates-fails`` runs the same proof
on a copy whose enable lacks ``release_slot`` and passes only when the prover
returns a counterexample. Neither target is part of ``ci``.

Model
-----

The prover reads ``rtl/tsq_pkg.sv`` and the unchanged ``rtl/scoreboard.sv``
and places two copies of the scoreboard side by side in
``formal/scoreboard_miter.sv``, with the same inputs. Each copy has 64
instances of ``clock_gate``. These take the formal model of the kit cell
(``formal/clock_gate.sv``), a latch that is open while ``clk`` is low and
passes ``enable | test_enable``, followed by ``clk & latch``. The formal
script gives the 64 gates of the second copy (``u_open``) a variant in which
the latch input also takes a free input, which the prover may set in any
cycle.

The prover works on one clock. The ``gate_enable`` pass
(``formal/gate_enable.py``) finds each register whose clock is the AND of
``clk`` and such a latch, clocks it by ``clk`` and lets it load only when the
latch input is high. With synchronous inputs the gated clock rises in exactly
the cycles in which the enable was high, so this is the cell's behaviour as a
clock enable. The pass converted 1,792 registers (14 in each of the 128
gated slots) and stops on any other register type or on a clock it cannot
trace. The script checks that 64 gates of each kind were found and that no
latch is left.

Both copies start from any state, and ``reset`` is assumed high in the first
cycle. This is the only assumption. Every later input is free, ``reset`` and
``scan_en`` included, and no input protocol of the scoreboard is assumed.
``scan_en`` high opens the gates of both copies alike.

Assertions
----------

All 208 assertions hold from the second cycle on, and all are proven.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Count
     - Purpose
   * - each output equal between the copies
     - 15
     - the claim
   * - port registers equal
     - 1
     - strengthening
   * - every register of a slot equal between the copies
     - 64
     - strengthening
   * - ``is_ready_fragment`` and ``is_ready_vertex`` follow the ready rule of
       the present state of ``u_gated``
     - 128
     - strengthening

The ready rule is written from the slot's own registers. A slot is ready when
it is resident and not in flight, has no compare or end pending, holds a count
other than 15, and is not waiting unless its count is 0. Output equality alone
was not tried as an induction. It is not inductive at any depth, because a
register such as ``mask`` can differ between the copies for any number of
cycles before an output shows it. A register left out of the strengthening can
only leave the proof undecided, never pass it wrongly.

Mutants 92 and 106
------------------

The mutant check with the compare run left these two survivors (Mutant check
with the compare run, section Survivors 92 and 106). Each of them ties one
term of one slot's enable high (``launch`` of slot 6, ``result_accept[49]`` of
slot 49). The enable is an OR of its terms, so that slot's gate is then open
in every cycle and the other slots are gated as before. The free input of the
open copy covers this case directly (high in every cycle for that slot, low
for the others), and also every slot forced open at once and any mix of
cycles. The proof therefore covers both mutants and the same fault in every
other slot and term.

Runs
----

Both targets use SymbiYosys with the engine ``smtbmc --unroll z3`` and
``--noincr``, one solver thread (``parallel.enable=false``, ``sby -j 1``) and a
time-out of 1,800 s in the prover's options. The proof is a k-induction of
depth 2. The copy without ``release_slot`` runs to depth 6, because its
counterexample needs five cycles: reset, a launch, a write-back with the end
flag, and the release that the gated copy misses. The targets were run one
after the other while other jobs shared the machine, and the times are the
wall-clock times of ``make``.

.. list-table::
   :header-rows: 1

   * - Target
     - Depth
     - Result
     - Time
   * - ``proof-clock-gates``
     - 2
     - PASS
     - 8 min 6 s
   * - ``proof-clock-gates-fails``
     - 6
     - FAIL at step 4, as required
     - 4 min 25 s

The induction step took 7 min 45 s of the proof. Earlier runs of the proof,
some of them before the reset assumption was added, took between 3 and 7
minutes, depending on the load of the machine. The copy without
``release_slot`` took 15 min 28 s once before that assumption, which is why
the time-out is 1,800 s.

The proof of the design::

    summary: engine_0 (smtbmc --unroll z3 parallel.enable=false -- --noincr) returned pass for basecase
    summary: engine_0 (smtbmc --unroll z3 parallel.enable=false -- --noincr) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The copy without ``release_slot``::

    summary: engine_0 (smtbmc --unroll z3 parallel.enable=false -- --noincr) returned FAIL for basecase
    summary:   failed assertion scoreboard_miter.\g_slot[18].registers_equal at scoreboard_miter.sv:175.9-175.61 step 4
    summary:   failed assertion scoreboard_miter.resident_equal at scoreboard_miter.sv:121.7-121.64 step 4
    DONE (FAIL, rc=0)

Its trace resets in step 0, launches slot 18 in step 1 and writes back an end
to it in step 2. The release condition holds in step 3, where the open copy
releases the slot and the gated copy keeps it resident.

The targets accept only these results. ``proof-clock-gates`` passes on exit
0 with the status PASS, and ``proof-clock-gates-fails`` on exit 0 with the
status FAIL (the expected result in its options), a trace and a failed
assertion in the log. With the prover cut off after 60 s, both targets failed
and printed ``exit 124, status ''``. These two runs used the same recipes but
an earlier miter, without the reset assumption. The comment on the engine in
the prover's options was reworded after the last runs.

Left out
--------

- ``scan_en`` high is covered only as the RTL describes it. The scan flops and
  chains are added in the layout and are not in this model.
- The gate cell's own timing, glitches and the setup of its latch are not
  modelled, nor is a change of an input between clock edges. The latch and
  AND follow the function in the kit's Verilog model of ``sg13g2_slgcp_1``.
- The rest of ``tsq`` is not in the proof.
- The mutant check works on its own flattened netlist of ``tsq``. That this
  netlist equals the RTL read here was not checked.
- Sign-off's mutant check still counts 92 and 106 as survivors, and its
  control count (18 of 20) is unchanged by this proof.
