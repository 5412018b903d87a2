BOUND reset revision
====================

The revision makes the fabric register ``BOUND`` reset to 4 instead of 0 at ``fab_rst_n``. Every
other register still resets to zero, and the width, access and meaning of ``BOUND`` stay. The core
takes ``BOUND`` only from the configuration transfers that follow every reset, so only the fabric
register changes.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - ``BOUND`` after ``fab_rst_n``
   * - ``tsq``, ``tsq_eco``
     - frozen RTL
     - 0
   * - ``tsq_metal``, ``tsq_133``
     - revision (``build/revision/rtl``)
     - 4

RTL form
--------

The kit's set flop is not allowed and synthesis takes no scan flop, so bit 2 of ``BOUND`` is
stored inverted in a flop that still resets to zero. The register keeps its name ``bound`` in
``tsq_regs`` (flop ``u_fabric.u_regs.bound[2]`` of the netlist), which is written with
``wdata[7:0] ^ 8'h04``, and every reader sees ``bound ^ 8'h04``. In the layout this is one
inverter between the write-data net and the flop's D pin and one between its Q pin and its former
loads, the read multiplexer of ``tsq_regs`` and the held data of the configuration crossing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/tsq_regs.sv``
     - the stored vector inverted in bit 2 on write and on read; the output port renamed
       ``bound_value``, because the register takes the name ``bound``
   * - ``rtl/fabric.sv``
     - the renamed port connected to the same net
   * - ``model/tsq_model.py``
     - ``BOUND_RESET`` of 4 loaded at a fabric reset
   * - ``tb/gen_vectors.py``
     - the ``resets`` run, below

``tb/harness.py`` is not changed.

Patched copy and vectors
------------------------

The frozen RTL and the locked testbench stay as they are in the tree. ``eco/bound_reset.patch``
is one unified diff against them, and ``make revision`` (make include ``eco/revision.mk``) copies
``rtl/``, ``model/*.py``, ``tb/gen_vectors.py`` and ``tb/harness.py`` to ``build/revision``,
applies the patch with ``patch -p1`` and stops if any hunk needs an offset or fuzz or is rejected.
It then writes the vectors of every run from the patched model.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Folder under ``build/revision``
     - Contents
   * - ``rtl``, ``model``, ``tb``
     - the patched copy
   * - ``cases``
     - the twelve runs at 8.474 ns, for ``tsq_metal`` (``design_metal.json``)
   * - ``cases_133``
     - the twelve runs at 7.5 ns, for ``tsq_133`` (``design_133.json``), from
       ``tests/grade_133/gen_vectors_133.py --tree build/revision``

Each vector file depends on the patched copy and is rewritten whole. Two regenerations from a
fresh copy gave the same 24 files byte for byte. At 8.474 ns only ``resets`` differs from the
locked ``tests/cases``. A run is selected through the testbench's case folder, for example
``+test=../../build/revision/cases/resets``.

The resets run
--------------

After every fabric reset of the ``resets`` run, power-up included, ``BOUND`` is read first and
launches are enabled without a write to it. Between the resets ``BOUND`` is written to 3, so that
the read shows the reset value and not an older write. Then one vertex quad is launched while eight
fragment quads run a program of ALU operations, which keeps a fragment quad ready in every cycle.
The arbiter's bound counter is zero at that point because every earlier vertex quad has ended.

``eco/check_bound_reset.py`` reads the vector file, not the generator, and holds each fabric
reset to the following, up to the next one:

- The first read of ``BOUND`` after the release returns 4, compared on ``ahb_hrdata``.
- A probe: a vertex word taken in core cycle n with no other word taken in the twelve cycles
  before, none with it and none after it until it issues, and every earlier vertex quad issued.
  It launches in cycle n+1 at the earliest and can be picked from n+2, so its first operation
  reaches the issue port at n+7 at the earliest. The probe must issue at n+11 with fragment
  operations at n+7 to n+10, which are exactly four fragment picks made past it.
- No write to ``BOUND`` from the release until the probe issues, and a write of ``CTRL`` with
  ``enable`` set.

``make revision-check`` runs it on the revision's ``resets`` files of both periods and on the
locked ``tests/cases/resets.vec``, which must be refused (it reads 3 after the first fabric
reset). ``make revision-fails`` runs the revision's ``resets`` vectors at 8.474 ns on the frozen
RTL and passes only when the bench ends with ``BENCH FAIL`` and its first mismatch is that first
read of ``BOUND``:

.. code-block:: text

   MISMATCH fabric cycle 782 ahb_hrdata expected 00000004 actual 00000000

Results
-------

Sign-off's function group on the two design descriptions, run with
``--only design,bench,coverage,mutants -j 6`` on the patched copy and its vectors (gate-level
simulation needs netlists and was not run):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``tsq_metal``, 8.474 ns
     - ``tsq_133``, 7.5 ns
   * - design, bench
     - PASS, 12 runs, ``issue_rate`` 1.0000, ``branch_rate`` 0.6912
     - PASS, 12 runs, ``issue_rate`` 1.0000, ``branch_rate`` 0.6920
   * - coverage
     - 100% of 537 lines, 98.3% of 180 branches
     - 100% of 537 lines, 98.3% of 180 branches
   * - mutants
     - 30 of 30, control 18 of 20
     - 30 of 30, control 18 of 20

The two surviving control mutants are the slot clock-gate enables stuck at 1 that survive on the
frozen RTL as well. A first version of the ``resets`` run launched the traffic before the base
registers written after the probe had crossed to the core, so the first fragment quads ran the
ALU program of the probe's fragment quads and had ended before the core reset. Slot 62 was then free at the reset and
mutant 23 (``u_access_queue.reset`` stuck at 0 in the clock-gate enable of slot 62) survived. The
run now waits 40 core cycles after each change of the bases, and the mutant is caught.

``make revision-check`` and ``make revision-fails`` pass, and the grade's runs pass in both
simulators (Runs of the 133 MHz grade, section Results).
