ECO at the updated kit
======================

The late kit update bans four cells (every delay cell and the drive-1 AND-OR
cover) and raises the capacitance of Metal1 to Metal5 by 10%.
``eco/kit_update.py`` writes the updated Liberty, technology LEF, wire values
and extraction rules, and ``make kit-update-check`` holds them to the update.
The ECO starts from the signed-off main database (``build/flow/6_final``,
re-closure of commit ``3a05413``) and repairs it in two rounds
(``make eco``), each on the updated kit's parasitics at sign-off's corners.

First trial
-----------

The trial before the re-closure repaired at nominal RC with the router's own
extraction, read setup as met, and missed it by 0.52 ns at sign-off's slow
corner. Its GDS also had none of the signal vias: the GDS merge gave the
updated technology LEF to the layout reader by a relative path, which the
reader takes from the DEF's folder, and it dropped the vias with warnings
only (335,138 lines of ``Invalid via name``). The merge now takes absolute
paths and stops on a missing LEF. No sign-off of the trial was recorded.

Rounds
------

The signed-off layout meets setup and hold at the updated kit with no change,
because no banned cell was ever used and the slack covers the new
capacitance. Two data transitions rose over the 0.75 ns limit. The first
round resized the driver that the estimate named; extraction then showed the
next net of the pair over the limit, and the second round resized that one.
Hold repair mends misses only, so it added nothing.

.. list-table::
   :header-rows: 1

   * - Stage, updated kit
     - Setup WNS, slow
     - TNS
     - Hold, fast
     - Transitions over 0.75 ns
   * - signed-off database
     - +0.871 ns
     - 0
     - +0.085 ns
     - 2 (0.78 ns)
   * - round 1
     - +0.871 ns
     - 0
     - +0.085 ns
     - 2 (0.81 ns)
   * - round 2
     - +0.871 ns
     - 0
     - +0.085 ns
     - 0

Change report (``make eco-report``)::

    added 0, removed 0, resized 2: 2 of 41000 standard-cell instances (0.00%, limit under 10%)
      resized: input15546(sg13g2_buf_1->sg13g2_buf_2) load_slew15818(sg13g2_buf_1->sg13g2_buf_2)
    banned-cell instances, signed off: 0
    banned-cell instances, ECO: 0
    macros moved, changed, added or removed: 0
    pins changed, added or removed: 0
    outline: die area same, rows same
    change report: PASS

Sign-off
--------

``signoff run signoff/tsq_eco.toml --record --out build/signoff/tsq_eco_rec``
(04:07 to 04:44) passed, with ``[frozen]`` held against the signed-off DEF::

    PASS  frozen       5 of 5 items passed, 302 s
    PASS  slack        42 of 42 items passed, 204 s
    PASS  drc          3 of 3 items passed, 2118 s
    PASS  lvs          12 of 12 items passed, 790 s
    SIGNOFF PASS tsq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Main level
     - ECO, updated kit
   * - Setup slack, func, slow
     - +1.139 ns
     - +0.872 ns
   * - Hold slack, fast / slow
     - +0.081 / +0.296 ns
     - +0.085 / +0.307 ns
   * - Clock skew, port skew
     - 0.225 / 0.110 ns
     - 0.241 / 0.118 ns
   * - Power, workload
     - 21.57 mW
     - 21.79 mW
   * - Static IR drop
     - 0.054%
     - 0.057%
   * - Standard cells, area
     - 41,000, 687,251 um2
     - 41,000, 687,255 um2

The flow's own reports of the second round agree with this run on the 20
worst endpoints (``scripts/timing_agreement.py``: setup mean -0.0009 ns,
largest -0.0087 ns; hold largest +0.0002 ns). The project's own checks on the
ECO's netlist and DEF passed: scan shift through all nine chains, the
four-state reset check, banned cells, hold buffers (0.88%), and the floorplan
and scan check.
