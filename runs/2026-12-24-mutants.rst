Mutant check with the compare run
=================================

The mutant check of the second whole sign-off left five survivors, all in
``u_scoreboard``. Three of them needed stimulus that no run gave: a compare
result on slot 18, two held compare results at once with slot 25 among them,
and a compare on slot 54 whose mask leaves a lane out. The other two tie the
clock-gate enable of one slot high.

The bench run ``compare`` (commit ``7dbd32c``) adds that stimulus. It fills
slots 63 down to 18 with fragment quads behind 150-cycle texture loads, so
every slot number is known. Each quad then runs a ``CMP`` into P5 guarded by
P3, which the launch records clear in lane 1 alone (compare mask 1101), and an
``ALU`` guarded by P5, whose ``issue_mask`` shows the written lanes. P5 starts
clear. Slot 18 gets the result 1101 and slot 54 the result 0110, whose lane 1
bit must not be written. The results of slots 22 and 25 are placed in
consecutive cycles, the second acting while a decode holds the lane write
port, so both are held in one cycle and the lowest-slot select decides which
is written. A select that also takes slot 25 writes both at once to slot 31
(22 OR 25), and neither slot sees its P5. The generator stops if the pair is
never held together or a guarded mask is not the result under mask 1101. The
run takes 985 core cycles (0.12 s in Verilator). It is the twelfth bench run,
the most that sign-off takes.

Mutant check
------------

``signoff run signoff/tsq.toml --only mutants --out build/signoff/mutants_tests``
drew the same 50 mutants as the whole run::

    PASS  mutants      2 of 2 items passed, 131 s
            note: survivor 92 (control): rtl/scoreboard.sv:153: u_scoreboard.g_slot[6].launch stuck at 1 in 'reset | launch', ...
            note: survivor 106 (control): rtl/scoreboard.sv:153: u_scoreboard.result_accept[49] stuck at 1 in 'reset | launch | pick | ...

    all      100 % (at least 85), 30 of 30 caught
    control  90 % (at least 70), 18 of 20 caught

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Second whole sign-off
     - This run
   * - 21
     - all
     - ``g_slot[54].mask[1]`` register stuck at 1
     - survived
     - caught by ``compare``
   * - 91
     - control
     - ``~|(held_valid & lower)`` of slot 25 stuck at 0 in ``compare_select``
     - survived
     - caught by ``compare``
   * - 92
     - control
     - ``launch`` stuck at 1 in the enable of slot 6
     - survived
     - survived
   * - 93
     - control
     - ``result_accept[18]`` stuck at 0 as the load condition of the held
       result
     - survived
     - caught by ``compare``
   * - 106
     - control
     - ``result_accept[49]`` stuck at 1 in the enable of slot 49
     - survived
     - survived
   * - Total
     -
     -
     - 29 of 30, 16 of 20
     - 30 of 30, 18 of 20

Survivors 92 and 106
--------------------

Both keep one slot's clock gate open in every cycle, and no output can show
that. With the enable low, each register of the slot computes its present
value as its next one, because every event that changes a slot register
(reset, launch, pick, write-back, accepted texture return or compare result,
held result written, release) is a term of the enable. The ready bits are
recomputed at every enabled edge, but they always equal the ready rule of the
present state, so recomputing them changes nothing. Copies of ``scoreboard.sv``
under ``build/mut/rtl`` with the enable of slot 6 or of slot 49 tied high
passed all twelve runs. A k-induction proof (SymbiYosys, smtbmc with Yices,
depth 4) on a scratch copy, in which each slot's clock gate became an enable on
its registers as the gate acts with ``scan_en`` low, passed in 44 s for all 64
slots with the scoreboard's inputs free. It asserts both facts above and
restates the next-state expressions of the RTL rather than deriving them
again. The same copy with ``release_slot`` taken out of the enable failed at
step 3. That copy and its script were not kept. The proof is now committed as
``make proof-clock-gates``, built from the unmodified RTL, and passes for
every slot (clock-gate proof record, 2026-12-24). The check's own proof left both mutants undecided.

No bench assertion was added for them. Sign-off's rules for the bench (its
help on the function checks, under bench) keep it from reaching inside
``dut``, and the mutant check runs the bench on a single flattened module ``tsq``
(its ``mutated.v``), in which no ``g_slot`` scope exists. Sign-off's RTL,
mutant and gate-level builds of the bench all define ``FUNCTIONAL`` and
``UNIT_DELAY``, and the project's own builds define ``FUNCTIONAL``, so no macro
could keep such a probe to RTL runs either.

Failing cases
-------------

The new run was run by hand in Verilator on copies of ``scoreboard.sv`` under
``build/mut/rtl``, each with one survivor's fault written in:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result of ``+test=compare``
   * - slot 18 never loads its held result bits
     - ``MISMATCH core cycle 939 issue_mask expected d actual 0``
   * - slot 18 never loads its held predicate or result
     - ``MISMATCH core cycle 939 issue_mask expected d actual 0``
   * - slot 25 selected whatever lower slots hold
     - ``MISMATCH core cycle 884 issue_mask expected 5 actual 0``
   * - mask bit 1 of slot 54 stuck at 1
     - ``MISMATCH core cycle 597 issue_mask expected 4 actual 6``

The generator's own checks failed on two edited copies of it under
``build/mut/gen_bad``. With the result of slot 25 sixty cycles late it stopped
with ``slots 22 and 25 never held a compare result together``, and with the
result 0010 for slot 18, outside the compare mask, with ``slot 18: P5-guarded
masks [0], expected 0000``. Moving the pair three cycles later did not break
the run, since other quads' decodes were then also holding the port.

Other checks
------------

``signoff run signoff/tsq.toml --only design,bench,coverage,gatesim --out
build/signoff/bench_tests`` passed: design 14 of 14 items, bench 16 of 16,
coverage 537 of 537 lines and 177 of 180 branches (as before), gatesim 24 of
24. Gatesim ran on the netlists then in ``build/flow``, written at 03:12 and
03:19 by a flow run after the second whole sign-off, not on the signed-off
layout. The ``compare`` run also passed in the four-state simulator, and
``make vectors`` rewrote the other eleven vector files unchanged. The model
tests pass (54).

Not done
--------

``BENCH_RUNS`` in ``tb/bench.mk`` does not list ``compare``, so ``make bench``
leaves it out until that list is extended. Survivors 92 and 106 remain in the
control count.
