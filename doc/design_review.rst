Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below is a fault that was shown with a
concrete case, and the change that the plan or the specification took for it.
Rows R14 to R16 come from a second reading of the plan, taken after the
specification was written. Row R17 is a fault of the plan that the first
global route showed. Rows R18 to R20 are faults of the flow that the closure
of the late kit update showed, and R21 to R23 faults of the delivered layout
found after release 1.0. Rows G1 to G6 come from the review of the plan for
the 133 MHz grade (level ``tsq_133``), and rows M1 to M9 from the review of
the plan for the spare cells and the metal-only revision (level
``tsq_metal``). The last column names the testbench run (``+test=``
plusarg of ``tb/tsq_tb.sv``), model or flow run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both links hold a quad and fragment wins every lane write, so no
       vertex quad becomes resident and the arbiter's bound, which counts
       only ready vertex quads, never acts.
     - serious
     - The vertex bound also applies at launch.
     - ``bound``
   * - R2
     - A compare result loses the lane write port to a write-back and has
       no storage, so it is dropped, or its slot reads the word before the
       write.
     - serious
     - A held compare register in each slot; compare pending clears only
       with the write; a result with nothing pending is a recorded stray.
     - ``control``, ``random``, ``compare``; pipeline Murphi model; RTL
       assertion that no word is read and written in one cycle
   * - R3
     - A push writes two context words and a loop back-edge reads one and
       writes two, but port B gives one write a cycle, so a write was lost.
       A pop's stack word lacked the lane input index.
     - serious
     - Such instructions keep their slot in flight and take skipped picks
       for their extra accesses; every lane word carries the input index.
     - ``control``, ``branching``; pipeline Murphi model
   * - R4
     - The AHB reset passed a synchronizer, so the first transfer after the
       bus left reset was lost.
     - serious
     - ``fab_rst_n`` is used directly; its recovery and removal are timed.
     - ``resets``, ``reset_fab_crossing``; sign-off recovery and removal
   * - R5
     - After a core reset alone, a texture return for the old quad reaches
       the new quad in the same slot.
     - serious
     - Integration rule: the core reset also resets the SIMD and the
       texture path.
     - ``resets``; accounting Murphi model
   * - R6
     - The four cells banned by the next kit release would be placed by
       hundreds, and replacing them would exceed the ECO's 10% limit.
     - serious
     - The four cells are kept out of synthesis and every repair step.
     - banned-cell count on every netlist of the flow
   * - R7
     - A reset of one side breaks the handshake, which then replays or
       invents a transfer, and the core's configuration differs from the
       registers.
     - moderate
     - Each side sees the other's reset and ignores its requests while it
       is in reset; the configuration is sent again after either reset;
       launches wait for it.
     - ``resets``, ``reset_core_crossing``, ``reset_fab_crossing``
   * - R8
     - A stray return in the cycle a load of the same slot is decoded left
       the counter at zero.
     - moderate
     - The stray return is dropped and recorded, the increment still
       applies.
     - ``errors``; accounting Murphi model
   * - R9
     - An asynchronous core reset during a program-store write corrupts
       another instruction.
     - moderate
     - Superseded by R15: the whole core takes a synchronous reset.
     - ``reset_core_crossing``
   * - R10
     - The SRAM clock offset was sized for hold at the fast corner, but
       SRAM hold at slow is 0.80 to 1.03 ns.
     - moderate
     - The offset is sized at the slow corner.
     - sign-off hold at slow and fast; hold-buffer share of cell area
   * - R11
     - The south-west region and the fetch channel could not hold their
       logic, and the select loop's wire was underestimated.
     - moderate
     - A larger scoreboard region, a 160 um fetch channel, new macro places
       and a 1.3 mm wire budget.
     - placement timing and congestion of the first placement
   * - R12
     - Skipped picks cost issue cycles that no slot count recovers.
     - moderate
     - The 0.95 target holds on the stated workload; the branching rate is
       reported.
     - ``workload`` (FIGURE issue_rate), ``branching`` (FIGURE
       branch_rate)
   * - R13
     - The planned cell count lies below about 31,000, and no accepted slot
       count raises it.
     - moderate
     - 64 slots if nearest; the planned size is corrected from the count.
     - first synthesis count
   * - R14
     - A ``TEX`` or ``CMP`` whose lane mask is zero raised the counter or
       set compare pending, but a SIMD with no active lane answers nothing,
       so the slot waited for ever.
     - serious
     - The counter rises and compare pending sets only with a nonzero mask,
       and the interface states that such an operation gets no response.
     - ``errors``; accounting Murphi model
   * - R15
     - A core reset falling during a program-store write cleared the
       address flops at once while the enable flop wrote at the next edge,
       or changed the address inside the SRAM's hold window.
     - serious
     - Assertion and release of the core reset both pass the synchronizer,
       and every core register is reset synchronously.
     - ``reset_core_crossing``, with read-back of the store
   * - R16
     - A fabric reset cleared the held address and data while the core,
       which had already seen the request, took them.
     - serious
     - Held data of the crossings has no reset and changes only with a new
       request; the core completes a taken store access within seven core
       cycles; the fabric reset lasts at least four ``fab_clk`` cycles.
     - ``reset_fab_crossing``
   * - R17
     - The select region took its members by instance name. Synthesis names
       the registers by their module but most gates not, so the region held
       about 4,100 registers of the select loop's units while their 25,000
       gates spread over the die. Global routing then asked for 69.5% of the
       tracks, with 45% of the die over capacity and 9,086 nets crossing the
       region's edge beside the context SRAM. Named by module, the region's
       units hold most of the logic, far more than the region.
     - moderate
     - No placement region. Timing-driven placement keeps the loop together:
       placed setup slack stayed at +0.45 ns, and a global route of the
       same placement asked for 30.2% of the tracks with 0.4% of the die
       over capacity.
     - global route of the placed design (runs table)
   * - R18
     - The routed stages timed with the router's own extraction at nominal
       RC and the kit's newer Liberty, while sign-off times the platform's
       Liberty on the kit's rules with 12% more capacitance at the slow
       corner. On the first signed-off layout the flow read the 20 worst
       setup endpoints 0.33 to 0.48 ns more optimistic than sign-off, and
       0.5 to 0.8 ns of setup margin covered the gap.
     - serious
     - The routed stages are extracted with sign-off's extractor and rules
       and read at its RC corners, estimates are spread the same way, the
       cells are timed with the platform's Liberty, and the margins are
       derived from the residual in the specification (Timing closure).
     - ``scripts/timing_agreement.py`` on the final layout, 2026-12-24
       timing agreement record
   * - R19
     - Data transitions had only the cells' 2.5 ns limit. Repair left
       drive-1 cells on 84 to 187 fF with transitions up to 2.18 ns at the
       slow corner.
     - moderate
     - The SDC limits data transitions to 0.75 ns in both modes.
     - sign-off's electrical check of both levels
   * - R20
     - The first ECO trial repaired at nominal RC with the router's own
       extraction and missed setup by 0.52 ns at sign-off's slow corner. Its
       GDS also lost every via of the updated technology LEF, which the GDS
       merge took from a path relative to the wrong folder with warnings
       only.
     - serious
     - ECO rounds repair on sign-off's corner parasitics of the updated
       kit, with only the changed nets estimated. The GDS merge takes LEF
       paths as absolute and stops on a missing one.
     - ECO level sign-off, 2026-12-24 ECO record
   * - R21
     - Release 1.0 delivered a GDS with filler cells and no metal or active
       fill. The kit's density rules, run once on it, failed on Activ,
       Metal1 to Metal5, TopMetal1 and TopMetal2 (Metal5 at 12.7% against
       35%), so chip integration would have had to fill the block and time
       it again.
     - serious
     - Fill is the last stage of each level's GDS, with sizes and spaces from
       the kit's layout rules and a check that keeps it out of the keep-out.
       Both configurations run the density rules.
     - sign-off drc of both levels with density on, 2026-12-24 fill in the
       flow record
   * - R22
     - Fill adds capacitance that no slack figure counts. Tied to ground as a
       bound, it costs up to 0.504 ns of setup at the slow corner on the
       closed design and 0.540 ns on the ECO, over the 0.15 ns setup margin.
     - serious
     - The fill enters the database after the routed repair, and a last
       repair round on each level reads an extraction that counts it
       (grounded) and routes its changes without it; the level is then
       filled again. The final reports count the fill, and an own check
       holds them to zero slack and no violator: worst setup +0.983 and
       +0.667 ns with fill. Sign-off's extraction reads no fill, which stays
       in the pending list as a tool item with the own check standing in.
     - ``make check-fill-timing`` and its failing case; ``make fill-timing``
       and the 2026-12-24 timing with fill and metal fill in the database
       records
   * - R23
     - The layout over-buffers. The first timing-driven pass of global
       placement spent 74,114 um2 on buffers and sizes, and the final
       netlist held 8,829 ``rebuffer`` cells, at +1.139 ns of setup slack.
       Each tied-off SRAM pin had a tie cell of its own, 947 buffers and
       inverters carried a constant to the reset pins of the registers
       without reset, and 148 clock gates drove drive-16 tree roots.
     - minor
     - Placement at a density of 0.85, tie cells shared by up to eight
       nearby loads, drive-4 tree roots with a 0.2 ns slew aim, and the
       router's power test from the workload. The closed design falls to
       38,918 cells, 656,450 um2 and 20.57 mW. The fanout and transition
       limits bound the rest, so the cell and area targets stay open.
     - ``make accounting`` and the 2026-12-24 area and power recovery
       record
   * - G1
     - The plan took the select loop's headroom from the closed design
       without fill on the installed kit (6.75 ns of 8.22). The grade is
       timed on the updated kit with the fill counted: the ECO level's
       ``u_arbiter.p1[66]`` reads +1.053 ns with floating fill at 8.474 ns,
       so the loop takes about 7.17 ns and leaves +0.08 ns at 7.5 ns, under
       the 0.15 ns repair margin; a slot clock-gate enable leaves +0.12 ns.
     - serious
     - P0 is budgeted from the ECO level with fill and named the grade's
       limiting path. The grade is synthesized at 7.5 ns, its placement
       times the SRAM clock lead, and its routed repair keeps 0.30 ns in
       hand, the repair margin plus the fill's measured loss on the loop.
       The first placement is held to P0 slack of at least the fill loss
       plus the repair margin.
     - path classes of the first placement and global route of
       ``tsq_133`` (grade run record); sign-off setup and
       ``make check-fill-timing`` on ``tsq_133``
   * - G2
     - An RTL change for the grade, taken by all three levels, gives the
       118 MHz closed design a new database, so the released nine-cell ECO
       and its frozen start are replaced. A patch applied to a copy for the
       grade alone was proposed.
     - moderate
     - Not taken as proposed: the block keeps one RTL. A change is a
       restructuring within the same cycles with a reason from a report; at
       that commit all three levels are rebuilt and signed off and the ECO
       replayed within 10%. The grade closed in layout, so the RTL is
       unchanged and the 118 MHz levels rebuild to the DEFs of release 1.2.
     - clean ``make signoff`` of all three levels at the release commit;
       the ECO's instance-change report
   * - G3
     - The plan charged the issue outputs with the tree's 2.54 ns latency
       and gave the inputs the latency as extra room, but the constraints
       count port delays from the mean register clock arrival; and its call
       for a lower-latency tree would cut the SRAM clock lead on which P3
       (0.18 ns without it) and SRAM hold at slow (0.81 to 1.05 ns, no delay
       cells) rest.
     - serious
     - Port budgets count from the mean arrival, less each port register's
       distance from it. The grade's tree keeps the SRAM branch and has no
       latency goal; the lead is reported at slow and fast.
     - sign-off port-budget and clock checks on ``tsq_133``; sign-off hold
       at slow and fast; ``make grade-clock-tree``; P3 endpoints in the
       grade's path classes
   * - G4
     - The 7.0 ns bound also binds ``core_rst_n`` to every reset pin in
       shift mode, where ``test_mode`` hands it over; that tree once missed
       8.0 ns by 0.065 ns when shift mode was repaired for hold only.
     - moderate
     - The bound stays 7.0 ns in both modes; the flow repairs shift mode for
       setup and hold before functional mode at every repair stage.
     - sign-off shift-mode setup on ``tsq_133``
   * - G5
     - Eight core cycles at 7.5 ns are 60 ns, exactly three ``fab_clk``
       cycles, so the reason for the core reset's minimum length (longer
       than three fabric cycles, so that the fabric side sees it) fails at
       the grade's clock; the locked bench runs only at 8.474 ns.
     - serious
     - The grade's minimum ``core_rst_n`` is nine core cycles (67.5 ns). Its
       reset and crossing runs are repeated at 7.5 ns against 20 ns without
       changing the locked bench files. An eight-cycle reset broke nothing
       in those runs (the fabric side saw each for exactly three cycles),
       which the grade's run notes explain.
     - ``make bench-133`` (the twelve runs at 7.5 ns, the first-access
       steps inside ``resets``, random starts) and ``make bench-133-fails``
   * - G6
     - The plan took SRAM enable setup as 0.45 ns; the slow Liberty gives
       0.45 to 0.61 ns at the design's slews and 0.97 ns at the pins'
       transition limit, so P2 keeps 0.71 to 1.07 ns, not 1.23.
     - minor
     - The grade's budgets quote the Liberty tables at the design's slews.
     - P2 and SRAM-input endpoints in the grade's path classes of the final
       layout
   * - M1
     - The plan tied the spare flops' clocks low and left them out of the
       scan chains. About 48 such flops on the placed DEF are unclocked
       registers, so the constraint check of the early run fails, and the
       floorplan and scan check finds 48 scan registers on no chain, on
       every level.
     - serious
     - Spare flops are ``sg13g2_sdfrbpq_1`` with D tied low, clocked by the
       tree of their region's clock and stitched into that clock's chains by
       location. They are not dont_touch.
     - ``make early`` and ``make check-floorplan`` in CI; sign-off's
       constrained check and ``make checks`` (scan shift through every
       chain) on each level
   * - M2
     - The plan made bit 2 of ``BOUND`` with a spare set-and-reset flop or
       by inverting the old flop with two spare inverters. The set-and-reset
       flop is dont_use in every corner, and synthesis of the patched RTL
       stores the bit's complement, so neither form pairs with both the
       resynthesized netlist (equiv) and a patched RTL whose register resets
       to 1 (rtl).
     - serious
     - The patch keeps bit 2 as its complement in a register that resets to
       zero, with an inverter on its output. The layout adds two spare
       inverters, on D and on Q. No set flop is in the spare mix.
     - sign-off equiv and rtl on ``tsq_metal``; the four-state reset check
       and scan shift on its netlist
   * - M3
     - The bench takes twelve runs at most. A description with the locked
       twelve plus a new run fails the design check, for the revision and
       for the grade with its first-access run.
     - serious
     - Twelve runs in each description. The revision's change is shown
       inside the ``resets`` run, and the grade's 7.5 ns vectors take the
       locked runs' names, with its first-access steps inside its
       ``resets`` run.
     - sign-off design and bench on ``tsq_133`` and ``tsq_metal``
   * - M4
     - A regular grid of about 40 clusters cannot keep every register
       within 150 um. The cluster is 203.2 um2, and with the built
       floorplan no grid offset reaches every free row, since the fetch
       channel's middle lay up to 290 um from a cluster.
     - moderate
     - Clusters are placed from the register positions of global
       placement, with the fetch channel and the lane-pair channels covered
       on purpose, and legalized by detailed placement.
     - the spare distance report on each level's final layout
   * - M5
     - The grade is laid out again but kept ``BOUND`` at 0, so the 118 MHz
       revision and the 133 MHz grade for the same SoC slot would reset to
       opposite arbitration orders.
     - moderate
     - The grade is synthesized from the patched RTL, with its bench
       regenerated from the patched model. The closed design and the ECO
       level stay on the frozen RTL.
     - the ``resets`` run of ``tsq_133`` at 7.5 ns; sign-off bench on
       ``tsq_133``
   * - M6
     - The check "at most four fragment picks pass a ready vertex quad"
       also holds on the released RTL, where none pass.
     - minor
     - Exactly four pass before the vertex quad is picked, and ``BOUND``
       reads 4. The run fails on the released RTL.
     - the revision's ``resets`` run on the released RTL, which must fail,
       in CI
   * - M7
     - The plan said that launch readies stay low until the configuration
       arrives after every reset. After a fabric reset alone the core keeps
       its configuration until the resend, which carries ``CTRL.enable`` at
       0.
     - minor
     - The plan and the specification state both cases.
     - the revision's ``resets`` run, after a fabric reset alone
   * - M8
     - Spares cannot be put on free sites after global placement, where
       cells overlap, and a third of them land in the grade's select region,
       which keeps only +0.30 ns with the fill counted.
     - minor
     - Spares are put at chosen points after global placement and legalized
       by detailed placement. The grade's first placement is held to the P0
       rule again.
     - the grade's first placement, with its P0 slack reported
   * - M9
     - The revision adds about 60 to 65 minutes to ``make signoff``, not 50,
       since the ECO level's DRC alone took 48 minutes.
     - minor
     - The time is corrected. A clean run of the four levels still fits a
       session, with the release runs in the next.
     - the clean ``make signoff`` of release 1.4
