Clock tree power with the spare cells: cause and a third attempt
================================================================

With the spare cells, the closed design's workload power is 21.05 mW and the
ECO level's 21.27 mW, over the recovery targets of 21.0 and 21.2 mW (row
``recovery_power`` of ``signoff/pending``; figures from the whole sign-off of
the dev builds of ``0d96d79``, in ``runs/2026-12-25-spares.rst``). Two
attempts were recorded there. This record gives the cause in more detail and
the third attempt. Every layout here was built from the dev build's placed
database ``build/flow/3_3_placed.odb`` (spares in) or release 1.3's
(``tsq-rel13``, no spares), as far as the tree stage only, in scratch folders
with the router at 4 threads; the dev build's own tree was reproduced
exactly that way (1,159 and 48 tree cells, the same latencies and skews).

Where the tree grew
-------------------

``scripts/clock_tree_roots.py`` counts the tree cells behind each clock port
and each of the 163 clock gates. Release 1.3's tree against the dev build's,
both after the tree stage (``4_1_cts_tree.v``):

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Release 1.3
     - With spares
   * - all parts
     - 1,167 cells
     - 1,215 cells
   * - ``core_clk`` ungated (56 registers and SRAMs, 163 gates)
     - 92 (``buf_4`` 32, ``buf_8`` 43, ``buf_16`` 17)
     - 127 (``buf_4`` 57, ``buf_8`` 52, ``buf_16`` 18)
   * - ``fab_clk`` ungated (16 registers)
     - 9
     - 26
   * - largest change of one gated part
     - (base)
     - -4 to +3 cells

The growth is in the ports' own, ungated parts, which toggle every cycle,
with the same sinks. The 49 spare flops sit in 39 gated parts, each at the
depth of the other sinks of its part, and no gated part changed by more than
four cells. The builder's log gives the same picture: the core tree went from
latency 2,227 to 2,387 ps and skew 159.6 ps to 2,257 to 2,383 ps and 125.6 ps,
and the ``fab_clk`` tree from 30 cells, depth 4 to 5 and skew 155.6 ps to 48
cells, depth 6 to 7 and skew 81.5 ps. The extra cells of the ungated parts
delay the earlier branches to balance the later ones; the spares themselves
do not lengthen their branches.

Two diagnostic builds of the tree show how much the builder's result moves
with small changes. They were not taken as fixes:

.. list-table::
   :header-rows: 1

   * - Tree stage from
     - Setting
     - Core tree cells
     - ``fab_clk`` tree cells
   * - dev placement
     - flow's (``-max_skew 0.1 -max_slew 0.2``)
     - 1,159
     - 48
   * - dev placement
     - ``-max_skew 0.2`` (the builder's CTS-0911 suggests about 0.22)
     - 1,159, the same tree
     - 48
   * - dev placement
     - ``-no_timing`` added
     - 1,216
     - 47
   * - release 1.3 placement
     - flow's (release 1.3's tree)
     - 1,129
     - 30
   * - release 1.3 placement
     - ``-max_skew 0.2``
     - 1,147
     - 30
   * - release 1.3 placement
     - ``-no_timing`` added
     - 1,212
     - 57

Third attempt: the spare flops kept off the tree builder
----------------------------------------------------------

Reason: if the builder never sees the spare flops, the tree is built from the
same sinks as release 1.3's, and each spare flop then joins a leaf of the
tree that has room, adding one load and no tree cell.

The trial is ``runs/trials/spares-off-tree.patch`` on ``flow/cts.tcl``. It
takes each spare flop's clock pin off its branch before the tree is built,
and afterwards connects it to the leaf net of the same branch whose driver is
nearest and which drives fewer than 8 pins (the kit's fanout limit). 44 flops
found such a leaf in their own branch; 5 took the nearest leaf with room of
the same clock elsewhere. The farthest leaf driver was 121.8 um away.

Result at the tree stage, with ``runs/trials/tree_power.tcl`` (the timer's
estimate from the workload's port activity at the slow corner; only its
Clock group is compared, and it is not sign-off's figure):

.. list-table::
   :header-rows: 1

   * - Tree
     - Tree cells, core and ``fab_clk``
     - ``core_clk`` ungated cells
     - Clock group estimate
   * - release 1.3 (no spares)
     - 1,129 and 30
     - 92
     - 4.98 mW
   * - flow's, spares on their branches
     - 1,159 and 48
     - 127
     - 5.74 mW
   * - trial, spares off the builder
     - 1,360 and 41
     - 168
     - 6.56 mW

The builder, given the same placement without the 49 spare sinks, built a
larger tree (latency 2,523 to 2,646 ps, depth 13 to 16), not release 1.3's.
That placement differs from release 1.3's only by the spare clusters and the
legalizing around them (the placed registers moved about 1 um, as the spares
record shows), and the builder's result follows changes that small.
The trial was not taken.

Outcome
-------

Three attempts have now missed the target: the 46-cluster layout (20.80 mW,
but 1.49% of the final area in spares, under the 1.5% asked), one idle clock
gate for the spare flops (failed sign-off's constrained check, the fault of
design review row M1), and this one. The tree builder's result moves by 30 to
230 cells, or 0.8 mW of the estimate, with the small changes seen here,
which is more than the 0.05 and 0.07 mW by which the two levels miss their
targets. The row ``recovery_power`` stays in ``signoff/pending`` with the
best figures of a layout that keeps every other target: 21.05 mW and 21.27
mW.

Commands
--------

From the repository, with ``D`` a scratch folder holding a link
``3_3_placed.odb`` to the placed database and ``workload.vcd`` to the flow's
workload activity, and the router's hooks set as ``tools/tools.mk`` sets
them (``PNR_HOOKS``)::

    FLOW_DIR=D CTS_SKEW_ARGS="-max_skew 0.1 -max_slew 0.2" <router> flow/cts.tcl
    patch -o D/cts_trial.tcl flow/cts.tcl runs/trials/spares-off-tree.patch
    FLOW_DIR=D CTS_SKEW_ARGS="-max_skew 0.1 -max_slew 0.2" <router> D/cts_trial.tcl
    FLOW_DIR=D ODB=D/4_1_cts_tree.odb VCD=D/workload.vcd <router> runs/trials/tree_power.tcl
    python3 scripts/clock_tree_roots.py --base OLD/4_1_cts_tree.v --new D/4_1_cts_tree.v

``tools/README.rst`` names the router and its command line.

What was not checked
--------------------

The trial was judged at the tree stage and not routed or signed off; the
estimate is the timer's from port activity, not sign-off's power. The clock
gates' positions after the tree were compared only in a scratch dump, not
with a committed script, so no figure of them is given here.
