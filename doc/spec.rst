Chatteris-TSQ thread sequencer specification
============================================

The thread sequencer ``tsq`` schedules the vertex and fragment quads of the
shader core. A quad is four threads in lockstep, one for each SIMD lane. The
sequencer holds up to ``SLOTS`` resident quads, picks one ready quad in every
core cycle, fetches that quad's next instruction, decodes it and presents one
quad operation a cycle to the SIMD. Texture returns and compare results come
back from the SIMD side and release the quads that wait for them. Shader
programs are written over AHB-Lite on the fabric clock.

Ports, register map and data formats are given in the interface document
(Interface of the thread sequencer). This document gives the behaviour cycle
by cycle, which the reference model in ``model/`` follows exactly.

Size
----

``SLOTS`` is 64, and 48 to 64 is accepted. The slot tag is 6 bits at every
size, and a tag of ``SLOTS`` or more names a slot that is never resident.

Conventions
-----------

Every core register changes only at a rising ``core_clk`` edge. "Cycle n" is
the interval that edge n ends, and a value "in cycle n" is the value that
registers hold during it. Decisions described for cycle n use values in cycle
n and take effect at edge n. The SRAMs sample their inputs at an edge, so an
SRAM read whose address is presented in cycle n gives its data in cycle n+1,
and a write presented in cycle n is stored at edge n.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Stage
     - Cycle
     - Work
   * - P0 select
     - t
     - Ready evaluation, pick, in-flight set, slot tag registered.
   * - P1 read
     - t+1
     - Port A of the context and lane SRAMs reads word 4s.
   * - P2 address
     - t+2
     - The context word gives the PC, or the queue's base register for a
       fresh slot, which addresses the program store. Lane words registered.
   * - P3 fetch
     - t+3
     - Program store read, bank mux on the registered PC bit 9, instruction
       register.
   * - P4 decode
     - t+4
     - Decode and lane mask to the issue register. Port B writes. Scoreboard
       updates.
   * - port
     - t+5
     - The operation is at the issue port.

A quad picked in cycle t is at the port in cycle t+5, exactly five cycles
after selection. Its slot is in flight from edge t to edge t+4, so it can be
picked again in cycle t+5 at the earliest, and one quad issues at most every
five cycles.

A pick can be skipped. The skipped pick sends a bubble down the pipeline
instead of an instruction. A bubble carries a slot tag, an access and its
data, and uses port A in P1, the program store in P2 and port B in P4 as its
access needs. It issues nothing.

Launch
------

Each link has a launch unit with a queue of two quads. A word is taken at
edge n when valid and ready are both high in cycle n. ``vtx_ready`` in cycle n
is high when the core has its configuration (`Crossings`_), ``CTRL.enable``
is 1 in the core's copy, the unit's queue holds at most one quad, and the core
is not in reset, all in cycle n. The quad at the head of a queue may launch in
the cycle after it was taken.

At most one quad launches in a cycle, because a launch writes the four lane
SRAMs through port B. A launch in cycle n needs:

- no lane write by the item in P4 and no held compare result waiting (see
  `Lane write port`_),
- a quad at the head of a queue, and a free slot (one that is not resident in
  cycle n).

The fragment quad launches unless a vertex quad is also at its queue's head
and the launch bound counter has reached ``BOUND``, in which case the vertex
quad launches. The launch bound counter rises by one (saturating at 255) at
every fragment launch made while a vertex quad was at the head of its queue,
and clears at every vertex launch. This is the vertex bound applied at launch:
without it a steady fragment stream keeps every vertex quad out of the
scoreboard, where the arbiter's bound cannot see it.

A vertex quad takes the lowest-numbered free slot and a fragment quad the
highest-numbered one. At edge n the launch writes the four lane records into
word 4s of the lane SRAMs, marks the slot resident and fresh, sets its queue,
clears its other state (`Scoreboard`_) and makes it younger than every other
slot. The slot can be picked from cycle n+1. The context SRAM is not written
at launch. The first pick of a fresh slot takes its PC from ``VTX_BASE`` or
``FRAG_BASE`` and its stack depth as zero.

Scoreboard
----------

The scoreboard is held in flip-flops. Each slot has these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - resident
     - 1
     - A quad holds the slot.
   * - queue
     - 1
     - 1 for a fragment quad.
   * - in flight
     - 1
     - An instruction or bubble of the slot is in P1 to P4, or the slot was
       picked and its last access is not done.
   * - fresh
     - 1
     - No instruction of the quad has been picked yet.
   * - wait
     - 1
     - The last decoded instruction had its ``wait`` flag set.
   * - compare pending
     - 1
     - A compare result is expected or held and not yet written.
   * - end pending
     - 1
     - ``END`` has issued.
   * - texture counter
     - 4
     - Texture loads issued and not yet returned.
   * - held compare
     - 1 + 3 + 4
     - Valid bit, predicate number and four result bits.
   * - compare mask
     - 4
     - Lane mask of the compare in flight.

A launch sets resident, queue and fresh and clears every other field.

A slot is ready in cycle n when it is resident, not in flight, has no compare
pending and no end pending, its texture counter is below 15, and its wait bit
is clear or its counter is zero.

**Texture counter.** ``tex_valid`` and ``tex_slot`` are registered at every
edge. A return registered at edge n-1 acts in cycle n. It is accepted when
its slot is resident with a nonzero counter, and is stray otherwise. At edge n
the counter rises by one for a ``TEX`` decoded in P4 with a nonzero lane mask,
falls by one for an accepted return, and keeps its value when both happen. A
stray return is dropped and recorded as an error, and a load decoded for that
slot in the same cycle still counts, so the counter then reads one. A return
therefore releases a waiting slot two cycles after it is sampled at the port.

**Compare results.** ``cmp_valid``, ``cmp_slot``, ``cmp_pred`` and
``cmp_result`` are registered at every edge. A result registered at edge n-1
acts in cycle n. It is accepted when its slot is resident, has compare
pending and holds no result yet: at edge n it is stored in the slot's held
compare register. Any other result is stray: it is dropped and recorded as an
error. Compare pending clears only at the edge at which the held result is
written to the lane SRAMs. Results never wait at the port, so the compare
interface has no ready.

A compare result that acts in the decode cycle of its own ``CMP`` finds no
compare pending and is stray, like a texture return in the same case. A
duplicate texture return to a slot that still has loads outstanding cannot be
told from a real one: it is accepted and releases the wait early. The SIMD and
the texture path must send exactly one response for each operation that is
owed one (see the interface document, Responses from the SIMD).

**End and free.** ``END`` sets end pending at its P4. At each edge n, every
slot that has end pending, a zero texture counter and no compare pending in
cycle n stops being resident. It can be given to a launch from cycle n+1. No
late response can reach a reallocated slot, because every response that the
quad was owed has arrived before its slot is freed.

**Age.** The age matrix holds one bit for each pair of slots (2,016 bits at
64 slots): whether the lower-numbered slot of the pair is older. A launched
slot becomes younger than every other slot.

**Errors.** A stray texture return and a stray compare result set their bits
in the core's error record, which reaches the ``ERROR`` register as described
under `Crossings`_. When no error bit is set, the slot tag of the first error
is kept with it. When both happen in one cycle, the texture return's tag is
kept.

Arbiter
-------

In cycle n the arbiter takes one of three actions, in this order:

1. A program-store access is waiting (`Program store`_): the pick is skipped
   and the access's bubble enters P1 in cycle n+1.
2. The extra-access queue is not empty (`Control flow`_): the pick is skipped
   and the oldest entry's bubble enters P1 in cycle n+1.
3. Otherwise it picks one ready slot, if any.

Let F be the set of ready fragment slots and V that of ready vertex slots. If
F is not empty, and V is empty or the bound counter is below ``BOUND``, the
oldest slot of F wins. Otherwise, if V is not empty, the oldest slot of V
wins. The bound counter rises by one (saturating at 255) at every fragment
pick made while V was not empty, and clears at every vertex pick. A ``BOUND``
of zero therefore gives vertex quads priority, and a bound of b lets at most b
fragment picks pass a ready vertex quad.

At edge n the winner's in-flight bit is set and its fresh bit cleared, and
its slot tag, queue and fresh bit are registered into P1. Because the in-flight
bit is set at the same edge as the pick, the winner is no longer ready in
cycle n+1. This is the one-cycle wakeup-select loop.

Context unit
------------

The 256x32 context SRAM holds four words for each slot. Word 4s holds the PC
(bits 9 to 0) and the stack depth (bits 11 to 10). Words 4s+1 to 4s+3 hold
stack levels 1 to 3: the loop start PC (bits 9 to 0, zero for an ``IF``
level), the remaining trip count (bits 17 to 10) and the level kind (bits 19
to 18: 1 for ``IF``, 3 for ``LOOP``). All other bits are written as zero.

Each 256x16 lane SRAM holds four words of its lane for each slot. Word 4s is
the lane's state in the launch record's format. Words 4s+1 to 4s+3 keep the
lane word saved by each ``IF`` level, input index included, so that any read
gives a complete lane state.

Port A of each of the five two-port SRAMs is the read port. It reads word 4s
of the context and lane SRAMs in an instruction's P1, or word 4s+l of both in
the P1 of a bubble that reads level l. Port B is the write port. Bit masks
make every partial update a plain write, so nothing is read, modified and
written. No word is read and written in the same cycle: a slot is never
picked while it is in flight or has a compare pending, and a launch writes
only a free slot.

Lane write port
---------------

Port B of the four lane SRAMs serves, in this order of priority:

1. the lane write of the item in P4 (an ``IF``, or a bubble of ``IF``,
   ``ELSE`` or ``ENDIF``);
2. the held compare result of the lowest-numbered slot that holds one: bit
   7+p of word 4s, where p is the held predicate number, is written with the
   held result in each lane of the compare mask (no bit changes for P0). At
   that edge the held valid and compare pending bits clear;
3. a launch.

Port B of the context SRAM is used only by the item in P4.

Program store
-------------

Two 512x64 single-port SRAMs hold 1,024 instructions. PC bit 9 selects the
bank, only the addressed bank is enabled, and the bank mux is driven by PC bit
9 registered at the end of P2. In P2 of an instruction the PC is the context
word's PC, or ``VTX_BASE`` or ``FRAG_BASE`` (the core's copy in that cycle)
for a fresh slot. The instruction is registered at the end of P3.

A program-store access from the fabric side (a 32-bit half written with a
bit mask, or a 32-bit half read) waits for a skipped pick from the cycle after
the core accepts it (edge e), and takes it ahead of any control-flow access,
so its pick is skipped in cycle e+1 and the acknowledge rises at edge e+4. Its bubble drives the store in its P2, and
a read's data is taken from the bank mux at the end of its P3.

Issue unit
----------

P4 decodes the instruction with the slot's lane words, read in P1. The guard
of lane k is predicate ``guard`` of the lane word (true for 0), inverted by
``negate``, and the lane mask is the lane's active bit ANDed with its guard.
At the end of P4 the issue register takes the operation, the slot tag and the
mask with ``issue_valid`` high. A bubble, or an empty P4, loads zeros. The
issue outputs are the register's, and low while the core is in reset.

At edge t+4 every instruction sets the slot's wait bit to its ``wait`` flag
and writes back as the table below gives, where d is the stack depth, L the
lane words and m the lane mask. Context writes are whole words.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Instruction
     - P4 of the instruction
     - Bubbles, in order
   * - ``NOP``, ``ALU``, reserved
     - context 4s = {PC+1, d}; in flight clears
     -
   * - ``TEX``
     - as ``NOP``; counter + 1 if m is not zero
     -
   * - ``CMP``
     - as ``NOP``; if m is not zero, compare pending sets and the compare
       mask takes m
     -
   * - ``JMP``
     - context 4s = {``target``, d}; in flight clears
     -
   * - ``END``
     - end pending sets; in flight clears
     -
   * - ``IF``, d < 3
     - context 4s = {PC+1, d+1}; lane 4s active bit = m
     - no read; context 4s+d+1 = IF level; lane 4s+d+1 = L; in flight
       clears
   * - ``ELSE``, d > 0
     - context 4s = {PC+1, d}
     - reads level d; lane 4s active bit = saved active AND NOT current
       active; in flight clears
   * - ``ENDIF``, d > 0
     - context 4s = {PC+1, d-1}
     - reads level d; lane 4s active bit = saved active; in flight clears
   * - ``LOOP``, d < 3
     - context 4s = {PC+1, d+1}
     - no read; context 4s+d+1 = {LOOP, start PC+1, count}; in flight
       clears
   * - ``ENDLOOP``, d > 0
     - none
     - reads level d. If its count c is above 1: context 4s+d = {LOOP,
       start, c-1}, then a second bubble with no read writes context 4s =
       {start, d}, and in flight clears. Otherwise context 4s = {PC+1, d-1};
       in flight clears

``IF`` and ``LOOP`` at depth 3, and ``ELSE``, ``ENDIF`` and ``ENDLOOP`` at
depth 0, act as ``NOP``. The current active bits that ``ELSE`` needs travel
with its bubble, and an ``ENDLOOP`` bubble carries PC+1 and d.

Control flow
------------

An instruction that needs more than one read and one write of its slot's
words keeps its slot in flight and, at its P4, puts an entry into the
extra-access queue (eight entries). The arbiter skips its next pick for that
entry, so the bubble's P1 has port A free and its P4 has port B free. A bubble
that needs a further access puts the next entry in at its own P4. The slot is
ready again after its last access.

A slot has at most one entry in the queue, and no slot is picked while the
queue holds an entry, so at most five slots are in flight and the queue never
holds more than five entries.

Programs must nest their levels properly: ``ELSE`` and ``ENDIF`` close an
``IF`` level and ``ENDLOOP`` a ``LOOP`` level. A ``LOOP`` level has no saved
lane words, so an ``ELSE`` or ``ENDIF`` over it would restore stale ones; the
result of such a program is undefined.

Each skipped pick costs one issue cycle, which no slot count recovers:

.. list-table::
   :header-rows: 1

   * - Instruction
     - Skipped picks
   * - ``IF``, ``ELSE``, ``ENDIF``, ``LOOP``
     - 1
   * - ``ENDLOOP`` that jumps back
     - 2
   * - ``ENDLOOP`` that leaves the loop
     - 1
   * - program-store write or read (each 32-bit half)
     - 1

The slot of such an instruction is in flight for five cycles more for each of
its bubbles. An ``ENDLOOP`` that jumps back, for example, is picked in cycle t
and its slot is ready again in cycle t+15.

Throughput
----------

The sustained fragment workload runs one texture load in every eight
instructions with a 60-cycle texture latency. A quad issues at most once in
five cycles, so a quad runs eight instructions in 40 cycles and then waits
about 60 cycles for its texture. About 13 resident quads keep issue at full
rate, and the accepted 48 to 64 slots leave a factor of 3.7 for compare
waits. The 0.95 target is held on that workload, which has no control flow. A
branching shader loses one issue cycle for each skipped pick in the table
above, and its rate is reported separately.

Crossings
---------

All traffic between the domains passes two handshakes with held data, each
with a request and an acknowledge that cross through two-flop synchronizers.
Data registers of a crossing have no reset and change only when their side
raises a new request, so the other side never samples a changing or cleared
value. Each side also sees the other's reset state through a synchronizer: the
fabric side's flag is set asynchronously by ``fab_rst_n`` and clears at the
first ``fab_clk`` edge after it, and the core side's flag is the core reset
registered once.

**Fabric to core.** The fabric side raises ``req`` with held data: either the
configuration (``CTRL.enable``, ``VTX_BASE``, ``FRAG_BASE``, ``BOUND``) or a
program-store access (write or read, instruction index, half, data). It raises
a request only while ``req`` and its synchronized acknowledge are both low and
the core is not in reset. It drops ``req`` when it sees the acknowledge, or
when it sees the core enter reset. A
waiting configuration goes before a waiting store access. The configuration
is sent after every register write to ``CTRL``, ``VTX_BASE``, ``FRAG_BASE`` or
``BOUND``, after a fabric reset, and after every core reset.

The core side accepts a request in a cycle in which it sees ``req`` high, its
acknowledge is low, it is not busy with an earlier store access, it does not
see the fabric in reset, and it has seen ``req`` low since its own reset (so
that a request raised before a core reset is never taken after it). At the
accepting edge it copies the held data. A configuration takes effect at that
edge, the core then has its configuration, and the acknowledge rises. A store
access waits for its skipped pick, and the acknowledge rises at the end of the
bubble's P3, with a read's half. The acknowledge falls when the core sees
``req`` low.

**Core to fabric.** The core raises ``sreq`` with a status snapshot whenever
its request and the synchronized acknowledge are both low, and drops it when
it sees the acknowledge. The snapshot holds the number of resident slots, the
idle flag (no resident slot, empty launch queues, nothing in P1 to P4, and an
empty extra-access queue), and the error bits and tag collected since the last
snapshot. Errors that occur at the edge that loads a snapshot go into the next
one. The fabric side copies the snapshot into ``STATUS``, ORs its error bits
into ``ERROR`` (taking its tag when ``ERROR`` had no bit set) and raises its
acknowledge, and drops the acknowledge when it sees ``sreq`` low. ``STATUS``
is therefore some hundreds of nanoseconds old. While the fabric side sees the
core in reset, ``STATUS`` reads zero with bit 9 set. After that it shows its
last snapshot until the first one taken after the reset arrives.

**AHB timing.** An address phase is taken at a ``fab_clk`` edge at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` bit 1 are high. A register
access completes in the next cycle with no wait state: read data is loaded
at the address edge, and a write takes ``ahb_hwdata`` at the end of the data
phase. The read data is the register's value in the data phase cycle, so a
read right after a write returns the written value. A program-store access
holds ``ahb_hreadyout`` low from the address edge. It raises its request, and
loads the held data with ``ahb_hwdata``, at the first later edge at which the
crossing is free, no configuration waits and the core is not seen in reset.
At the edge at which it sees the acknowledge it drops the request, loads the
read half for a read, and raises ``ahb_hreadyout``, so the transfer completes
at the next edge.
A store access that finds the core in reset at its address edge, or sees the
core enter reset while it waits, drops its request and gives a two-cycle
ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both
high). A bad size, a misaligned or an unmapped address gets the same response
at once.

Clocks, resets and modes
------------------------

``core_clk`` runs at 118 MHz (8.474 ns) and ``fab_clk`` at 50 MHz (20 ns),
asynchronous to each other. The modes are ``func`` (``scan_en`` and
``test_mode`` low) and ``shift`` (both high). In ``shift`` both clocks keep
their names and run at 25 MHz (40 ns).

**Core reset.** ``core_rst_n`` passes a two-flop synchronizer for both its
assertion and its release, and the result is a synchronous reset of every core
register. The core therefore never changes a register between edges, so an
asynchronous reset cannot cut an SRAM write or change an SRAM address or
enable inside the SRAM's hold window. An access in flight at the reset edge is
completed whole. Registers take their reset values at every edge that ends a
cycle in which the synchronizer's output is low: the third edge after
``core_rst_n`` falls, at the earliest. Every core output is low in each of
those cycles, from the second edge after ``core_rst_n`` falls to the second
edge after it rises, when the core leaves reset. ``test_mode`` hands
``core_rst_n`` straight to the core reset, so that scan controls it.

The minimum length of ``core_rst_n`` is eight ``core_clk`` cycles with both
clocks running (nine at the 133 MHz grade, section Speed grade of 133 MHz).
The core reset then lasts longer than three ``fab_clk`` cycles, so the fabric
side always sees it, ends the store access that waits on the core and sends
the configuration again afterwards.

The core reset is also the reset of the SIMD and the texture path (an
integration rule), so no response to an operation issued before it arrives
after it. The program store keeps its contents.

The core reset clears the core's copy of the configuration. The launch
readies then stay low until the configuration that the fabric side sends after
the reset has arrived, and rise only if it carries ``CTRL.enable`` at 1. The
core takes ``BOUND`` only from these transfers, so the fabric register alone
sets the bound after any reset.

**Fabric reset.** ``fab_rst_n`` is the AHB reset. Its assertion is
asynchronous and its release is synchronous to ``fab_clk`` by the bus's own
rule, so the fabric side uses it directly, and an access in the first cycle
after the release is taken. Its recovery and removal are timed against its
input delay. The minimum length is four ``fab_clk`` cycles with both clocks
running. A program-store access that the core has taken completes within
seven core cycles of the request, so it is done before the fabric can raise
a new request, and the held data cannot change under it.

A fabric reset leaves the core's configuration as it was until the
configuration is sent again after the release. That transfer carries the
registers' reset values: both base registers at 0, so fresh slots that are
still resident take PC 0 at their first pick, ``BOUND`` at its reset value, and
``CTRL.enable`` at 0, which stops the links taking quads until software sets
it; quads already taken still launch. Resident quads run on. ``BOUND`` resets
to 0 at the levels ``tsq`` and ``tsq_eco``, which carry the frozen RTL, and to
4 at ``tsq_metal`` and ``tsq_133``, which carry the BOUND reset revision. At 4,
software that enables launches without writing ``BOUND`` lets at most four
fragment picks pass a ready vertex quad.

**Clock gating.** Every register group with a common enable (each age-matrix
row, each slot's state, each pipeline stage, the issue register, the
configuration and status registers) is clocked through a clock gate,
``sg13g2_slgcp_1``, whose test enable is ``scan_en``.

**Scan.** Scan is full and muxed-D (``sg13g2_sdfrbpq_1``), inserted after
synthesis and stitched by location after the first global placement: eight
``core_clk`` chains and one ``fab_clk`` chain. No chain mixes clocks or ends on
a synchronizer's first stage.

Floorplan
---------

The outline is fixed by a starting utilization of 52% at RTL freeze. The
core area is the standard-cell area after scan plus the SRAM area, over 0.52,
plus the keep-out, in a 3:2 rectangle. The first synthesis at 64 slots gives
the figures below (flow run of the placed design, ``build/flow/reports``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis
     - 30,727 (5,403 registers), 505,124 um2
   * - Growth of the scan swap
     - 5,403 x (16.80 - 12.96) um x 3.78 um = 78,426 um2
   * - Standard-cell area after scan
     - 583,549 um2
   * - SRAM area (two 512x64, one 256x32, four 256x16)
     - 626,554 um2
   * - Core area
     - (583,549 + 626,554) / 0.52 + 150 x 150 = 2,349,621 um2
   * - Core
     - 1,877.28 x 1,251.18 um
   * - Die
     - 1,896.48 x 1,266.30 um

The macros follow the data flow. The two program-store banks face each other
across a 160 um fetch channel in the east half, the lower one mirrored, so bit
i of both banks lies at the same x and the bank mux and instruction register
sit between their pin rows. The context SRAM lies west of the lower bank, with
its PC bits at its east end towards the bank address pins, and 140 um from
the banks, since a narrower routing gap there overflowed at global route. The four lane SRAMs
form two facing pairs in the north-west, each around its own channel of about
60 um. No macro is turned by 90 degrees, every macro has a 20 um halo, and
every pin row faces logic.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - program store, lower bank
     - MX
     - 1,082.40, 370.44
   * - program store, upper bank
     - R0
     - 1,082.40, 721.98
   * - context
     - R180
     - 239.52, 623.70
   * - lanes 0 and 1
     - MX, R0
     - 115.20, 892.08 and 115.20, 1,092.42
   * - lanes 2 and 3
     - MX, R0
     - 555.36, 892.08 and 555.36, 1,092.42

The scoreboard, age matrix, arbiter, allocator and launch units hold most of
the logic, so they are placed by timing rather than held in a region (see the
design review, R17). They settle in the south-west, between the launch pins on
the west edge and the texture and compare pins on the south edge, which keeps
the one-cycle select loop compact. Global placement aims at a local density
of 0.85, so the logic fills a block of about 1.2 mm2 rather than the south
half of the core. The 150 x 150 um keep-out at the north-east corner has no rows, a placement
blockage and a routing blockage on Metal1 to Metal3.

Layout adds cells to the synthesized netlist, mostly for the kit's fanout
limit of 8 and the 0.75 ns data transition limit. The figures of release 1.2
follow (closed design, ``make accounting``).

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - synthesized netlist after the scan swap
     - 30,590
     - 582,041
   * - buffers and inverters of repair and ports, rebuilt logic, sizing and
       antenna diodes, less the buffers of synthesis that placement removes
     - +5,624
     - +43,780
   * - tie cells, one for each group of up to eight constant loads
     - +827
     - +6,002
   * - clock tree, drive-4 roots, 0.2 ns slew aim at the slow corner
     - +1,167
     - +19,398
   * - hold buffers
     - +710
     - +5,229
   * - routed layout
     - 38,918
     - 656,450

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``vtx_*``, ``frag_*``
   * - east, within the fetch channel's span (y 562 to 722 um)
     - ``issue_*``
   * - south
     - ``tex_*``, ``cmp_*``, ``core_clk``, ``core_rst_n``
   * - north, x 948 to 1,717 um
     - ``ahb_*``, ``fab_clk``, ``fab_rst_n``
   * - north, x 20 to 928 um
     - ``scan_*``, ``scan_en``, ``test_mode``

Signals route on Metal2 to Metal5, with Metal1 inside cells. The grid uses
Metal1 rails, horizontal Metal5 straps across each SRAM's Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins, vertical TopMetal1 straps and horizontal
TopMetal2 straps, with the block's supply pins on TopMetal2. At an estimated
60 mW from 1.2 V, with four times the mean density in hot spots, a Metal1
rail (0.44 um, 0.31 ohm/um) that serves a 7.56 um strip and is fed from both
sides reaches a third of the 36 mV budget (3% of 1.2 V) at a strap pitch of
about 610 um, and a 4 um TopMetal1 strap reaches the next third at about
1,300 um. Both top pitches are set to 100 um, which holds the drop near 1 mV
and feeds the SRAM straps at every crossing.

Spare cells
-----------

Every level carries clusters of spare cells, so that a later metal-only
revision can change logic near any register without moving a placed cell.
The clusters are placed after global placement, on top of the placed logic,
and detailed placement legalizes them with the rest of the design.

The mix of a cluster follows the gate types of the synthesized netlist
(30,590 cells, 5,403 registers). The most common types are the inverters
(3,079), ``a21oi_1`` (2,967), ``nand2_1`` (2,831), ``nor2_1`` (2,799),
``buf_2`` (2,144), ``a221oi_1`` (1,969), ``o21ai_1`` (1,865) and ``and2_1``
(1,389), followed by ``nand4_1`` (929), ``mux2_1`` (828), ``nand3_1`` (437),
``nor3_1`` (316), ``xor2_1`` (251) and ``or2_1`` (244). Every type with more
than 1,000 instances is in the mix. ``a221oi_1`` is added to the first
proposal of sixteen cells, since it is the sixth most common type and takes
three gates of the mix to rebuild. ``nand4_1`` and ``nor4_1`` are left out,
because two-input gates of the mix rebuild them with one more level. The
rarer ``nand3_1``, ``nor3_1``, ``xor2_1``, ``or2_1`` and ``mux2_1`` stay,
because each replaces two or three gates in a typical change of an enable, a
parity or a select. The inverters and the buffer are drive 2, to reach a
changed load some distance away. The flop is ``sg13g2_sdfrbpq_1``, the only
register type after the scan swap. No cell of the mix is banned by the
updated kit or set dont_use.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Area (um2)
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 43.55
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_nand3_1``,
       ``sg13g2_nor3_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_buf_2``
     - 1 each
     - 63.50
   * - ``sg13g2_a221oi_1``, ``sg13g2_xor2_1``
     - 1 each
     - 29.03
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
   * - cluster
     - 17
     - 217.73

Every register must lie within 150 um of a cluster, measured from the
centre of the register to the mean of the centres of the cluster's cells on
the level's final DEF. The spare flops themselves are not counted as
registers. The cluster points are chosen on the registers' places after
global placement with a reach of 135 um, which leaves 15 um for legalization
and later repair. Points are first set along the middle of the fetch channel
and of the channel between the lower and upper lane SRAMs, spaced so that
every row of each channel lies within the reach. A greedy cover then takes,
one by one, the register place that reaches most of the registers still
uncovered, moved onto the nearest row where a cluster fits. While the
spares take less than 1.65% of the standard-cell area of global placement,
the register farthest from any cluster gets one more. Rows are already cut at the macro halos and
at the keep-out, so no cluster lies in either. A regular grid is not used,
because no grid offset brought every free row within 150 um, and the middle
of the fetch channel was up to 290 um from a cluster.

The spares must take between 1.5% and 2% of the final standard-cell area.
The repair after global placement adds 5 to 8% to the cell area (5.4% in
the closed design, 7.5% in the grade), so the clusters are counted against
1.65% of the area at global placement. With 1.5% there, the first layouts
ended at 1.49% (closed design, 46 clusters) and 1.38% (grade, 44 clusters)
of their final area. The cover alone needs 46 clusters in the closed design
and 44 in the grade.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 46: 4 in the fetch channel, 4 in the lane channel, 38 by the cover
   * - spare cells
     - 782 (736 gates, 46 flops), 10,015 um2
   * - share of the standard-cell area
     - 1.57% placed (636,853 um2), 1.49% final (670,976 um2)
   * - register to the nearest cluster, placed
     - worst 138.8 um, mean 65.6 um
   * - register to the nearest cluster, final
     - worst 139.2 um, mean 65.6 um
   * - shared tie cells for the spares' 1,794 constant inputs
     - about 240, 1,720 um2

Every input of a spare gate and the D pin of a spare flop are tied low, and
the flop's ``RESET_B`` is tied high, through the shared tie cells of the
layout (at most eight loads on a tie cell, in strips 20 um high, their nets
dont_touch). The gates' outputs stay open. The gates are set dont_touch once
their ties are shared, so no repair step sizes, buffers or removes them, and
the routed layout holds the same 782 cells and masters as global placement.

The spare flops are not dont_touch, because the tree builder stops on a
dont_touch sink. Each flop is given ``core_clk`` or ``fab_clk``, whichever
clocks most of its eight nearest registers (45 and 1 in the closed design),
and its ``CLK`` goes on the clock branch of the nearest register of that
clock, so the clock tree takes it as a sink of that branch and it runs when
that register's clock gate is open. On the clock port's own net the tree
builder balanced the scattered spare flops against the gated branches with
249 more tree cells. A change that needs a free-running flop moves its
``CLK`` to the nearest ungated branch, in metal. Its ``SCE`` is on the scan
enable net of its nearest register, and the scan stitch puts it on a chain
of its clock by location, like any other register, so the nine chains hold
5,449 registers. With ``scan_en`` low a spare flop loads 0, and its output
reaches only the next scan input, so the stitched netlist stays equivalent
to the RTL.

Spare cells are named ``spare_<cluster>_<cell>_<n>`` (for example
``spare_12_nand2_1_1`` and ``spare_12_sdfrbpq_1_0``), and every check finds
them by the prefix ``spare_``. ``make spare-distance`` holds a level's DEF
to the 150 um rule and the 2% limit, ``make spare-picture`` marks the
clusters over the placement, the floorplan and scan check counts the spare
flops on each chain, and ``make accounting`` counts the spares as a class of
their own.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV. SRAM access
times are those of the kit's Liberty at that corner.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Path
     - Budget
   * - select loop (P0)
     - 8.474 - 0.25 = 8.22 ns for the ready registers, queue choice,
       oldest-first reduction over 64 slots, grant and in-flight next state,
       across up to 1.3 mm of wire in the select region.
   * - program-store read (P3)
     - An access of 6.42 to 6.73 ns plus 5% leaves 1.16 to 1.48 ns for the
       bank mux, wire and setup; the early SRAM clock adds to this.
   * - context to program store (P2)
     - A 5.30 ns access plus 5% leaves 2.65 ns for the PC mux, the enable
       setup of up to 0.45 ns and at most 600 um of wire. Both ends are SRAMs,
       so their clock offset cancels.
   * - issue outputs
     - 8.474 - 3.4 - 0.25 = 4.82 ns from the clock edge to the pin, so the
       issue register lies within 200 um of the east edge. The path from the
       core reset synchronizer through the reset gates to the pins has the
       same budget.
   * - inputs
     - 8.474 - 3.8 - 0.25 = 4.42 ns to the first register for the launch
       links, 4.02 ns for texture and compare, and 20 - 9 - 0.6 = 10.4 ns
       for AHB.
   * - hold into the SRAMs
     - SRAM input hold is 0.80 to 1.03 ns at slow and 0.30 to 0.41 ns at
       fast. The SRAM clock pins are clocked ahead of their registers by at
       least 0.67 ns at slow (about 0.32 ns at fast), which also shortens P3.
       Hold buffers stay under 8% of the cell area.
   * - crossings and asynchronous inputs
     - Each is bounded by set_max_delay of 8.0 ns with -ignore_clock_latency
       and has no hold check. The two-flop synchronizers then leave at least
       one core cycle for the second stage to settle.

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must come within 5% of the period (0.42 ns) before the floorplan
is frozen.

Timing model accuracy
~~~~~~~~~~~~~~~~~~~~~

Each corner's Liberty model of the block must agree with STA of the routed
block at that corner, with the same cells, extracted wires and functional
constraints without input drivers, to within 20 ps on every setup, hold and
clock-to-output arc. STA is read as the integrating level reads the model:
the checks without clock uncertainty, the delays without derates, each port
counted from the clock edge at its clock port, and each output loaded with its
20 fF plus the block's own wire on the pin. An arc that either side has and the
other lacks fails.

Where the model is right, three effects still part the two. The checks are
looked up at zero slew, which is a point of their tables, but an output's load
falls between the load points of its arcs, and the delay is not quite linear
in the load: interpolation moved the model's arcs by up to 4 ps at the slow
corner, later for the late arcs and earlier for the early ones. Each input's
checks are taken while the other inputs carry the largest slew of the tables
(2.5 ns), so where input paths meet in one gate, as in the AHB slave's decode,
the slower slew lengthens the path. The model's
setup on those inputs lay up to 13 ps above STA. Both effects are on the safe
side. The model's five decimals add 0.01 ps. Together these make 17 ps, and
20 ps leaves a little over that while staying under a tenth of the 0.25 ns
setup uncertainty of ``core_clk``, so a model within it takes almost nothing
from the integrating level's margin. The figures are the largest of the
hand-off checks on the layout of ``e108a6e`` and on both levels as handed over
(run record "Hand-off views of both levels").

Timing closure
--------------

Sign-off times the routed block with the kit's nominal extraction rules, and
spreads them to its RC corners by scaling all wire capacitance by 1.12 at the
slow corner and by 0.88 at the fast one. Cells are timed with the flow
platform's Liberty. The flow reads the same views at every stage:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Wire model
   * - placement, clock tree, global route
     - the platform's fitted per-layer values, capacitance scaled by 1.12 at
       the slow corner and 0.88 at the fast one
   * - routed stages and the ECO (reports)
     - the kit's nominal rules with the cut resistances of the technology
       LEF, written as one SPEF and read at each corner with its
       capacitance unit scaled as above
   * - repair on the routed database
     - the router's own extraction with the slow corner's rules and the
       technology LEF's resistance, at both corners

The routed reports are held to sign-off on the 20 worst setup endpoints at the
slow corner and the 20 worst hold endpoints at the fast one, within 0.05 ns
(``scripts/timing_agreement.py``). The router's own extraction, which repair
uses, reads optimistic. On the layout of the first signed-off run it gave the
20 worst setup endpoints 0.05 ns more slack than sign-off on average and up to
0.09 ns more, and the hold endpoints up to 0.03 ns more. The repair margins are
that residual plus a guard band equal to the agreement tolerance:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Repair
     - Margin
     - Derivation
   * - setup after the tree, at global route and on the routed database
     - 0.15 ns
     - 0.10 ns residual, rounded up, plus 0.05 ns
   * - hold at every stage
     - 0.05 ns
     - 0.03 ns residual plus 0.02 ns
   * - ECO rounds, setup and hold
     - 0.05 ns
     - the reports' own extraction, so only the guard band

Data transitions are limited to 0.75 ns, about 9% of the core period, in
both modes (``set_max_transition -data_path``). The cells' own limit of
2.5 ns let repair leave drive-1 cells on 84 to 187 fF with transitions over
1 ns at the slow corner, where their delay depends steeply on the wire
load. Clock pins are held to sign-off's own clock slew limit, so the SDC sets
no clock transition limit.

The margins do not cover metal fill. With the fill of each level tied to
ground, an upper bound, the largest setup loss at the slow corner was
0.504 ns on the closed design and 0.540 ns on the ECO, and the largest hold
loss at the fast corner 0.046 and 0.050 ns (timing with fill record,
2026-12-24). The setup loss is over three times its margin, so the fill is
counted instead of covered. After the routed repair the layout is filled,
the fill goes into the database, and one more round of repair reads an
extraction that counts it as grounded wiring, sizes and buffers against it,
and routes what it changed without the fill; the layout is then filled again
and the final database holds its GDS's fill. The ECO rounds repair the same
way. The final reports of both levels count the fill, and
``make check-fill-timing`` holds them to zero slack and no slew, capacitance
or fanout violator. Sign-off's extraction reads no fill, so its slack is the
figure without fill (metal fill in the database record, 2026-12-24):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack, functional mode
     - Closed design
     - ECO
   * - setup at the slow corner, fill counted
     - +0.983 ns
     - +0.667 ns
   * - setup at the slow corner, no fill (sign-off's extraction)
     - +1.139 ns
     - +0.871 ns
   * - hold at the fast corner, fill counted
     - +0.083 ns
     - +0.087 ns

Speed grade of 133 MHz (level tsq_133)
--------------------------------------

The block has a second speed grade for the same SoC slot, with ``core_clk`` at
133.3 MHz (7.5 ns). It is a level of its own, ``tsq_133``, built from
synthesis to the filled GDS on the kit as the late kit update changed it: the
four banned cells kept out of synthesis and of every repair step, and Metal1
to Metal5 wire capacitance 10% higher in the flow's wire values, its
extraction rules and sign-off's corners (the files that the ECO's kit script
writes). It is not an ECO of the 118 MHz database. The RTL, the testbench and
its issue-rate goal are the same for every level.

What stays: the top module, the modes, the clock and port names, the corners,
the outline (die-area goal 2,401,400 to 2,401,600 um2), the keep-out, every
pin's place, Metal5 as the top signal layer, the grid layers, full scan with
the same chains, and every margin: 0.25 ns setup uncertainty on ``core_clk``,
0.6 ns on ``fab_clk``, 50 ps hold uncertainty, 5% OCV, 0.75 ns data
transition, hold buffers under 8% of the cell area and IR drop at most 3%.
The SRAMs keep their places.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - 118 MHz levels (``tsq``, ``tsq_eco``)
     - ``tsq_133``
   * - ``core_clk``, functional mode
     - 8.474 ns
     - 7.5 ns
   * - ``fab_clk``, functional mode
     - 20 ns
     - 20 ns
   * - both clocks, shift mode
     - 40 ns
     - 40 ns
   * - launch links ``vtx_*``, ``frag_*``, in and out
     - 3.8 ns
     - 3.37 ns
   * - issue ``issue_*``, out
     - 3.4 ns
     - 3.01 ns
   * - texture and compare ``tex_*``, ``cmp_*``, in
     - 4.2 ns
     - 3.72 ns
   * - AHB ``ahb_*``, in and out
     - 9.0 ns
     - 9.0 ns
   * - scan ports, shift mode
     - 10 ns
     - 10 ns
   * - longest set_max_delay (crossings and ``core_rst_n``, both modes)
     - 8.0 ns
     - 7.0 ns
   * - minimum ``core_rst_n``
     - 8 core cycles (67.8 ns)
     - 9 core cycles (67.5 ns)
   * - kit
     - installed (``tsq``), updated by ECO (``tsq_eco``)
     - updated
   * - constraints
     - ``constraints/tsq_func.sdc``, ``tsq_shift.sdc``
     - ``constraints/tsq_133_func.sdc``, ``tsq_133_shift.sdc``

The core ports keep the share of the period that they have at 118 MHz (their
neighbours run on the same ``core_clk``), rounded up to 10 ps. The crossing
bound stays below one core period, so that the second synchronizer stage keeps
a whole cycle. In shift mode ``test_mode`` hands ``core_rst_n`` to every reset
pin, so the same 7.0 ns bound holds that tree, which the flow repairs for
setup in shift mode before functional mode.

**Reset length.** Eight core cycles at 7.5 ns are exactly three ``fab_clk``
cycles, so they no longer make the core reset longer than three fabric
cycles, which the rule of section Clocks, resets and modes asks for. The
grade's minimum ``core_rst_n`` is nine core cycles (67.5 ns). The fabric
reset keeps its minimum of four ``fab_clk`` cycles.

**Budgets at the slow corner, 7.5 ns.** The figures of the Liberty tables are
taken at the design's slews, as the routed reports give them; the access
times include the 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Path
     - Budget
   * - select loop (P0)
     - 7.5 - 0.25 = 7.25 ns for the ready registers, queue choice,
       oldest-first reduction over 64 slots, grant and P1 register. In the ECO
       layout from which the grade was planned (grade run record,
       2026-12-25), the worst loop endpoint, ``u_arbiter.p1[66]``, read
       +1.053 ns with floating fill at 8.474 ns, so the loop took about
       7.17 ns there: +0.08 ns at 7.5 ns, under the 0.15 ns setup repair
       margin. P0 is the grade's
       limiting path. Its first placement is held to a slack of at least the
       fill's loss on the loop plus the repair margin before routing, and
       the grade is synthesized and placed for it (its own synthesis at
       7.5 ns, the SRAM clock lead in placement's timing, and a routed
       repair margin that counts the fill's loss).
   * - program-store read (P3)
     - An access of 6.42 to 6.73 ns plus 5% is 6.74 to 7.07 ns, which leaves
       0.18 to 0.51 ns in 7.25 for the bank mux, wire and setup without an
       SRAM clock lead. The lead of the SRAM branch adds to this.
   * - paths into the SRAMs
     - Enable setup at slow is 0.45 to 0.61 ns at the design's slews (0.97 ns
       at the pins' 0.595 ns transition limit); the lead of the SRAM clock
       pins is taken from these paths, which keep 4.5 to 4.9 ns after it.
   * - context to program store (P2)
     - 7.25 - 5.57 - 0.61 = 1.07 ns for the PC mux and at most 600 um of
       wire; both ends are SRAMs, so their clock leads cancel.
   * - SRAM clock lead
     - SRAM input hold at slow is 0.81 to 1.05 ns and no delay cell is
       allowed, so the SRAM clock pins must lead the registers by at least
       0.67 ns at slow; P3 needs the lead too. The grade's tree keeps the
       SRAM branch of the 118 MHz levels and has no latency goal, since a
       shorter register tree would cut the lead.
   * - issue outputs
     - 7.5 - 3.01 - 0.25 = 4.24 ns from the mean register clock arrival to
       the pin, less the issue register's distance from that mean; the path
       from the core reset synchronizer through the reset gates has the same
       budget.
   * - inputs
     - 7.5 - 3.37 - 0.25 = 3.88 ns for the launch links and 3.53 ns for
       texture and compare, from the pin to the first register, less its
       distance from the mean arrival; 20 - 9 - 0.6 = 10.4 ns for AHB.
   * - crossings and asynchronous inputs
     - set_max_delay 7.0 ns with -ignore_clock_latency in both modes, no
       hold check.

**Layout settings of the grade.** The flow is the closed design's, with four
settings of its own (``Makefile``, level ``tsq_133``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Reason
   * - synthesis at 7.5 ns on the updated kit
     - The select loop is mapped for the grade's period; the netlist has
       30,798 cells (5,403 registers) against 30,590 at 8.474 ns.
   * - SRAM clock lead of 1.5 ns before the tree
     - With ideal clocks the program-store reads missed by 0.42 ns at the
       first placement, and placement's repair spent itself there although
       the tree's SRAM branch mends them. The 1.2 tree led the registers by
       1.71 to 1.78 ns at slow; 1.5 ns leaves the variation of the unshared
       branches. Sign-off's constraints do not carry it.
   * - routed setup repair margin of 0.30 ns
     - 0.15 ns for the extraction's difference from sign-off, plus the
       0.12 to 0.14 ns that the fill took from the select loop in the
       grade's second run, where the loop ended at +0.079 ns with fill.
   * - the router's power test from the grade's workload at 7.5 ns
     - The same workload at the grade's clock (tests/grade_133).

The run record of the grade (runs, 2026-12-25) gives each run's figures.

RTL freeze
----------

The RTL is frozen at commit ``1c24e1d``, after the routed timing and the whole
sign-off run showed no path or test that asks for an RTL change. The outline
that the 52% starting utilization fixes from that RTL is a die of
1,896.48 x 1,266.30 um (2,401,513 um2) around a core of 1,877.28 x 1,251.18 um
(2,348,815 um2), resting on 583,549 um2 of standard cells after scan and
626,554 um2 of SRAM (flow run of the placed design at that commit). After the
freeze an RTL change needs a reason from a report, a review or a failing
test. The levels' RTL is commit ``dbcda2a``, which holds the core outputs low
in every cycle of a core reset, on the same outline.

Protocol models
---------------

Two Murphi models, run by ``make model`` outside CI, check the rules above at
two slots. The accounting model covers texture loads and compares with zero
and nonzero masks, responses in flight in any order, stray responses, the
collision of a stray return with a decode, the held compare register, ``END``
and the free rule, a launch into a freed slot, and a core reset that also
clears the SIMD side. It checks that no response is owed to a free slot, that
the counter equals the loads outstanding, that compare pending equals a
compare outstanding or held, and that every ended quad is freed. The pipeline
model steps P0 to P4 cycle by cycle with the extra-access queue, store
bubbles, and the lane write port's priority. It checks that no word is read
and written in one cycle, that every owed write lands once and in order, the
five-cycle latency, that no slot is picked while in flight, and that the queue
drains.

The models leave out what made them too large: the accounting model has a
counter limit of 2, masks only zero or nonzero, no age order or launch bound,
and a pipeline reduced to an in-flight bit and a P4 register. The pipeline
model has one stack level (two levels did not finish in five minutes), no PCs,
lane bits, texture counter or reset, and does not check the queue's bound.
Each model has a fault switch, and ``make model-fault`` shows that the
checker finds each planted fault: a stray return that cancels the increment, a
response that outlives a core reset, a zero-mask load that sets the counter, a
loop back-edge with one bubble, and a pick while a compare is pending. Each of
these has a testbench case in the ``errors``, ``resets``, ``control`` and
``random`` runs.
