Interface of the thread sequencer
=================================

The block ``tsq`` has two clock domains. Every core-side port is registered
inside the block, and ``vtx_ready``, ``frag_ready`` and the issue outputs come
from registers through one AND gate with the synchronized core reset, which
holds them low while the core is in reset. ``ahb_hreadyout`` and
``ahb_hresp`` come from registers, and ``ahb_hrdata`` from a multiplexer of
registers. Times below are counted in cycles of the port's own clock. "Edge
n" is the rising clock edge that ends cycle n.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 118 MHz; 133.3 MHz at the grade ``tsq_133``, whose port
       budgets and clock arrivals are in the integration notes.
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous. See `Resets`_.
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 50 MHz, asynchronous to ``core_clk``.
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - AHB reset, active low, asserted at any time and released on a
       ``fab_clk`` edge as the bus requires.
   * - ``vtx_valid``, ``vtx_data``
     - in
     - 1, 64
     - core
     - Vertex launch word (`Launch word`_).
   * - ``vtx_ready``
     - out
     - 1
     - core
     - The vertex link accepts a word at an edge where valid and ready are
       both high.
   * - ``frag_valid``, ``frag_data``, ``frag_ready``
     - in, in, out
     - 1, 64, 1
     - core
     - Fragment launch link, as the vertex link.
   * - ``issue_valid``
     - out
     - 1
     - core
     - An operation is presented. There is no ready: the SIMD takes one
       operation every cycle.
   * - ``issue_slot``
     - out
     - 6
     - core
     - Slot tag of the quad.
   * - ``issue_op``
     - out
     - 120
     - core
     - Decoded operation (`Operation format`_).
   * - ``issue_mask``
     - out
     - 4
     - core
     - Lane mask: each lane's active bit ANDed with the guard predicate.
   * - ``tex_valid``, ``tex_slot``
     - in
     - 1, 6
     - core
     - Texture return for one texture load of the slot.
   * - ``cmp_valid``, ``cmp_slot``, ``cmp_pred``, ``cmp_result``
     - in
     - 1, 6, 3, 4
     - core
     - Compare result: predicate number echoed from the operation, and one
       result bit for each lane.
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - fabric
     - AHB-Lite slave inputs (``ahb_haddr`` 14 bits, ``ahb_htrans`` 2,
       ``ahb_hsize`` 3, ``ahb_hwdata`` 32).
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - fabric
     - AHB-Lite slave outputs.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - both
     - Low in functional mode, high in scan shift.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - both
     - Eight ``core_clk`` chains (bits 7 to 0) and one ``fab_clk`` chain
       (bit 8). The chains are inserted after synthesis, so ``scan_out`` is
       low in the RTL. In the netlist it carries the last register of each
       chain, and its value is defined only in shift mode.

Every output is low while its domain is in reset, except ``ahb_hreadyout``,
which is high.

Launch word
-----------

The 64-bit launch word holds one 16-bit record for each lane, lane k in bits
16k+15 to 16k. The lane words of the lane SRAMs use the same format.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - Active.
   * - 14 to 8
     - Predicates P7 to P1 (predicate p in bit 7+p). P0 has no storage and
       reads as true.
   * - 7 to 0
     - Lane input index, which the SIMD uses to find the lane's inputs.

Instruction format
------------------

An instruction is 64 bits. Instruction i of the program store is the word at
PC i, with PC bit 9 choosing the bank.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 63 to 59
     - ``opcode``
     - See the opcode table.
   * - 58
     - ``wait``
     - The next instruction of this quad reads a texture result.
   * - 57 to 55
     - ``guard``
     - Guard predicate number; 0 selects P0, which is true.
   * - 54
     - ``negate``
     - Inverts the guard.
   * - 53 to 51
     - ``pdst``
     - Destination predicate of ``CMP``.
   * - 50 to 41
     - ``target``
     - Jump target of ``JMP``.
   * - 40 to 33
     - ``count``
     - Trip count of ``LOOP``; 0 counts as 1.
   * - 32 to 27
     - ``func``
     - SIMD function.
   * - 26 to 22, 21 to 17, 16 to 12
     - ``rd``, ``ra``, ``rb``
     - SIMD register numbers within the slot's window.
   * - 11 to 0
     - ``imm``
     - Immediate, sign-extended.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Effect in the sequencer
   * - 0
     - ``NOP``
     - None.
   * - 1
     - ``ALU``
     - None; the SIMD executes it.
   * - 2
     - ``TEX``
     - Texture load. With a nonzero lane mask the slot's texture counter
       rises by one.
   * - 3
     - ``CMP``
     - Compare. With a nonzero lane mask the slot waits for one compare
       result, which writes predicate ``pdst`` of the masked lanes.
   * - 4
     - ``IF``
     - Pushes a level. The active mask becomes the lane mask.
   * - 5
     - ``ELSE``
     - The active mask becomes the active mask saved by the ``IF`` with the
       current active lanes removed.
   * - 6
     - ``ENDIF``
     - Pops a level and restores its active mask.
   * - 7
     - ``LOOP``
     - Pushes a level with the loop start (PC + 1) and ``count``.
   * - 8
     - ``ENDLOOP``
     - Decrements the count and jumps to the loop start while it stays
       above zero, else pops the level.
   * - 9
     - ``JMP``
     - The next PC is ``target``.
   * - 10
     - ``END``
     - The quad ends. Its slot is freed once its texture counter is zero and
       no compare is pending.
   * - 11 to 31
     - reserved
     - As ``NOP``.

Every instruction issues one operation, control instructions included. A push
at depth 3 and a pop, ``ELSE`` or ``ENDLOOP`` at depth 0 act as ``NOP``.

Operation format
----------------

``issue_op`` carries the decoded instruction. Register numbers are widened
with the slot tag into the slot's window of 32 registers. While
``issue_valid`` is low, ``issue_slot``, ``issue_op`` and ``issue_mask`` are
zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 0
     - Lane input indices, lane k in bits 8k+7 to 8k.
   * - 63 to 32
     - ``imm`` sign-extended to 32 bits.
   * - 74 to 64
     - ``{slot, rd}``.
   * - 85 to 75
     - ``{slot, ra}``.
   * - 96 to 86
     - ``{slot, rb}``.
   * - 102 to 97
     - ``func``.
   * - 105 to 103
     - ``pdst``.
   * - 106
     - Texture load (opcode 2).
   * - 107
     - Compare (opcode 3).
   * - 108
     - ALU (opcode 1).
   * - 109
     - Control (opcodes 4 to 10).
   * - 110
     - End (opcode 10).
   * - 111
     - Queue: 1 for a fragment quad.
   * - 112
     - First instruction of the quad.
   * - 114 to 113
     - Stack depth when the instruction was fetched.
   * - 119 to 115
     - ``opcode``.

Responses from the SIMD
-----------------------

An operation with a zero lane mask gets no response. A ``TEX`` with a nonzero
mask gets exactly one texture return, and a ``CMP`` with a nonzero mask gets
exactly one compare result, at any later cycle. The SIMD and the texture path
are reset by ``core_rst_n`` with the sequencer, so no response to an
operation issued before a core reset arrives after it. The compare result
carries a bit for every lane; bits of lanes outside the operation's mask are
ignored.

AHB-Lite
--------

The slave takes 32-bit word transfers. ``ahb_htrans`` NONSEQ and SEQ start a
transfer; IDLE and BUSY get a zero-wait OKAY. A transfer with ``ahb_hsize``
other than word, an address with bit 1 or 0 set, or an unmapped address
gets a two-cycle ERROR response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000 to 0x1FFF
     - program store
     - R/W
     - Instruction i at 8i, bits 31 to 0 at 8i and bits 63 to 32 at 8i+4.
   * - 0x2000
     - ``CTRL``
     - R/W
     - Bit 0 ``enable``: the launch links accept quads.
   * - 0x2004
     - ``VTX_BASE``
     - R/W
     - Bits 9 to 0: first PC of every vertex quad.
   * - 0x2008
     - ``FRAG_BASE``
     - R/W
     - Bits 9 to 0: first PC of every fragment quad.
   * - 0x200C
     - ``BOUND``
     - R/W
     - Bits 7 to 0: vertex bound, as the specification describes under Arbiter.
   * - 0x2010
     - ``STATUS``
     - R
     - Bits 6 to 0 resident quads, bit 8 idle, bit 9 core in reset.
   * - 0x2014
     - ``ERROR``
     - R/W1C
     - Bit 0 stray texture return, bit 1 stray compare result (write 1 to
       clear), bits 13 to 8 slot tag of the first error since both bits were
       clear. The tag reads zero while both bits are clear.
   * - 0x2018 to 0x203F
     - reserved
     - R/W
     - Reads 0; writes are ignored.

Every register resets to zero with ``fab_rst_n``, except ``BOUND`` at the
levels that carry the BOUND reset revision, which stores bit 2 of ``BOUND``
inverted where software cannot see it. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - ``BOUND`` after ``fab_rst_n``
   * - ``tsq``, ``tsq_eco``
     - frozen RTL
     - 0
   * - ``tsq_metal``, ``tsq_133``
     - BOUND reset revision
     - 4

Register accesses take no wait state, and a read right after a write returns
the written value. ``ahb_hrdata`` is zero except in the last cycle of a read
that ends with OKAY. A write to ``ERROR`` and an error arriving at the same
edge leave the new error set, with its tag if the write clears every bit that
was set. A program-store access waits until the
core has made it, and gets ERROR while the core is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both links hold a quad and one slot is free
     - The fragment quad launches unless the launch bound counter has
       reached the vertex bound, then the vertex quad.
   * - Both links hold a quad and several slots are free
     - One quad launches a cycle, as above. The vertex quad takes the lowest
       free slot and the fragment quad the highest.
   * - A launch, a held compare result and a write-back want the lane SRAMs
     - Write-back first, then the held compare result of the lowest slot,
       then the launch.
   * - A texture return and a decoded ``TEX`` of the same slot in one cycle
     - The counter keeps its value. If it was zero the return is stray: it is
       dropped and recorded, and the counter becomes one.
   * - A texture return to a slot whose counter is zero or that is not
       resident
     - Dropped and recorded in ``ERROR``.
   * - A compare result to a slot with no compare pending, or whose result
       is already held
     - Dropped and recorded in ``ERROR``.
   * - Stray texture and compare results in one cycle, no error recorded
     - Both bits are set and the texture return's slot tag is recorded.
   * - A ready fragment quad and a ready vertex quad
     - The fragment quad is picked unless the arbiter's bound counter has
       reached the vertex bound.
   * - A control instruction's extra access and a program-store access both
       wait for a skipped pick
     - The program-store access goes first.
   * - An AHB write to an instruction and a fetch of that instruction
     - The order is free: the fetch reads either the old or the new half.
       Software writes a program only while no quad can reach it.
   * - An AHB register write while a configuration transfer is in flight
     - The register changes at once and the whole configuration is sent
       again after the transfer in flight.
   * - A configuration transfer and a program-store access both wait for
       the crossing
     - The configuration goes first.
   * - A core reset during a program-store access
     - The access ends with ERROR. A write may or may not have reached the
       store; no other word is changed.
   * - A fabric reset during a program-store access
     - The core completes the access or ignores it, never with other data,
       and never twice.

Resets
------

The two resets are independent. A reset of one domain never changes state in
the other, except that the other side ignores the crossing while it is in
reset and resends or drops what the reset broke.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, both clocks running; 9 at the 133 MHz grade
       (67.5 ns), so that the reset lasts longer than three ``fab_clk``
       cycles
     - The core is in reset, and every core output low, in each cycle in
       which the core reset synchronizer's output is low: from the second
       ``core_clk`` edge after ``core_rst_n`` falls to the second edge after
       it rises. The registers take their reset values at the edges that end
       those cycles, the first of them the third edge after the fall, so no
       link takes a word at that edge. All quads are dropped. The program
       store keeps its contents. The core's copy of the configuration is
       cleared. After the reset the fabric side sends the configuration
       again, and the launch readies stay low until it has arrived, and then
       rise only if it carries ``CTRL.enable`` at 1. A program-store access
       in progress ends with ERROR. Errors that have not yet reached
       ``ERROR`` may be lost.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles, both clocks running
     - The registers return to their reset values. The core keeps its
       configuration until the fabric side sends it again after the reset,
       with ``CTRL.enable`` at 0, which stops the links taking quads until
       software sets it; quads already taken still launch. ``BOUND`` comes at
       its reset value. Resident quads run on. ``ERROR`` and ``STATUS`` clear.
       An error that the core recorded before the release can still appear
       in ``ERROR`` after it.
