# Chatteris-TSQ

Chatteris-TSQ is the unified vertex and fragment thread sequencer of a shader core, built as one
hard block (`tsq`) on IHP SG13G2 at 118 MHz, with a 133 MHz speed grade (`tsq_133`) of the same
block for the same slot. It holds 64 resident quads in a flip-flop scoreboard,
picks one ready quad per core cycle (fragment first, oldest first, with a programmable bound on
vertex starvation), reads each quad's PC, stack and lane state from five two-port SRAMs, fetches
its instruction from a 1,024-instruction program store in two single-port SRAMs, and issues one
decoded 120-bit quad operation per cycle to the SIMD. Shader programs and registers are written
over AHB-Lite on an asynchronous 50 MHz fabric clock.

![Placement of tsq](doc/layout.png)

The picture shows the final layout with its wires and fill hidden: the lane SRAMs in the
north-west, the context SRAM below them, the two program-store banks facing each other across
the fetch channel in the east, the select logic in the south-west and the keep-out at the
north-east corner. The rulers along the edges mark the pin groups.

## Release

Release 1.0 is commit `b28a748`. A clean checkout of it passed `make signoff`, `make handoff` and
`signoff run --release` at both levels (`doc/release-1.0.rst`, `runs/2026-12-24-release.rst`).
Its GDS had no metal fill.

Release 1.1, which delivers both levels with metal and active fill in the GDS and in the database,
signed off with the kit's density rules, is commit `22b10e7`. A clean checkout of it passed
`make signoff` (both levels SIGNOFF PASS with density on, and every own check) and then
`signoff run --release` at both levels, each SIGNOFF PASS (`doc/release-1.1.rst`,
`runs/2026-12-24-release-1.1.rst`). One item stays open as a tool item: sign-off's extraction
reads no fill, so the flow's own check of timing with the fill counted stands in there (see
Status).

Release 1.2, which recovers area and power at the same targets and outline, is commit `ea74028`.
A clean checkout of it passed `make signoff` (both levels SIGNOFF PASS with density on, and every
own check) and then `signoff run --release` at both levels, each SIGNOFF PASS
(`doc/release-1.2.rst`, `runs/2026-12-25-release-1.2.rst`). The earlier candidate `c83e2fa`
failed sign-off's DRC on two Metal5 fill boxes 0.41 um apart, which `ea74028` fixes. Power meets
the recovery targets; cell count and cell area do not, and stay open (see Status).

Release 1.3, which adds the 133 MHz grade `tsq_133` (`core_clk` at 7.5 ns on the updated kit, a
whole implementation from synthesis to filled GDS), is commit `7b08de2`. A clean checkout of it
with an empty `build/` passed `make signoff` (all three levels SIGNOFF PASS with density on, 31,
32 and 31 checks, and every own check) and then `signoff run --release` at each of the three
levels, each SIGNOFF PASS (`doc/release-1.3.rst`, `runs/2026-12-25-release-1.3.rst`). The closed
design and its ECO rebuild to release 1.2's DEFs byte for byte and keep their figures.

## Targets

Figures of the three levels are from one `make signoff` in a clean checkout of commit `7b08de2`
(release 1.3) with an empty `build/`, and its release runs gave the same
(`runs/2026-12-25-release-1.3.rst`). The 118 MHz levels' DEFs and figures there equal release
1.2's (`ea74028`). The 133 MHz grade (`signoff/tsq_133.toml`) has required values of its own
where they differ: 7.5 ns, port budgets 3.37, 3.01 and 3.72 ns, crossings 7.0 ns; its power,
cells and area are reported, not targeted, and its run record is `runs/2026-12-25-grade-133.rst`.
The clean run rebuilt the three levels to their filled GDS and ran the whole sign-off of each: the
closed design (`signoff/tsq.toml`), its ECO at the late kit update (`signoff/tsq_eco.toml`) and
the grade. Sign-off's extraction reads no metal fill, so its slack
leaves the fill out; the rows marked "fill counted" come from the flow's final reports, which
count the fill once as grounded wiring and once as floating metal, and `make check-fill-timing`
holds the worse of the two to the targets in its place (`signoff/pending`, row `fill_timing`, a
tool item).

| Target | Required | Closed design | ECO, updated kit | 133 MHz grade | Source |
|---|---|---|---|---|---|
| Core clock setup, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +1.475 ns | +1.133 ns | +0.384 ns at 7.5 ns | sign-off slack, both modes, no fill |
| Core clock setup with the fill counted (worse of grounded and floating) | >= 0 | +1.322 ns | +1.053 ns | +0.299 ns | `make check-fill-timing`, both modes |
| Hold, fast and slow corners, 50 ps uncertainty | >= 0 | +0.066 ns fast, +0.238 ns slow | +0.067 ns fast, +0.242 ns slow | +0.075 ns fast, +0.271 ns slow | sign-off slack, no fill |
| Hold at the fast corner with the fill counted | >= 0 | +0.068 ns | +0.069 ns | +0.093 ns | `make check-fill-timing` |
| Fabric clock, 50 MHz, 0.6 ns uncertainty; scan shift 25 MHz | >= 0 | met | met | met (shift setup +2.214 ns) | sign-off slack |
| Port budgets (launch 3.8 ns, issue 3.4 ns, texture and compare 4.2 ns, AHB 9 ns) | met | met, port skew 0.164 ns | met, port skew 0.172 ns | met at 3.37, 3.01, 3.72 and 9 ns, port skew 0.114 ns | sign-off sdc, slack, clocks |
| Data transitions | <= 0.75 ns | met, with and without fill | met, with and without fill | met, with and without fill | sign-off electrical, `make check-fill-timing` |
| Select-to-issue latency | <= 5 cycles | 5 cycles | 5 cycles | 5 cycles | RTL assertion in every bench run |
| Sustained workload | >= 0.95 quad operations per cycle | 1.0000 | 1.0000 | 1.0000 (locked bench; 1.0000 at 7.5 ns, `make bench-133`) | sign-off bench, `FIGURE issue_rate` |
| Branching shader (reported only) | | 0.6912 | 0.6912 | sign-off bench, `FIGURE branch_rate` |
| Starting utilization | 52% | 52.0% at the floorplan, 54.6% routed | 54.6% routed | 55.8% routed | outline report, sign-off placement |
| Die area, outline frozen with the RTL | 2,401,400 to 2,401,600 um2 | 2,401,513 um2 | 2,401,513 um2 | 2,401,513 um2 | sign-off goals |
| Static IR drop per rail | <= 3% | 0.083% at 20.57 mW | 0.085% at 20.78 mW | 0.076% at 22.67 mW | sign-off ir, fed at every TopMetal2 pin |
| Power at the workload (recovery target) | <= 21.0 mW, ECO <= 21.2 mW | 20.57 mW | 20.78 mW | 22.67 mW at 7.5 ns (reported, no target) | sign-off power |
| Placed cells (recovery target) | <= 36,000 | 38,918, open | 38,918 | 41,685 (reported) | sign-off placement |
| Standard-cell area (recovery target) | <= 620,000 um2 | 656,450 um2, open | 656,481 um2 | 684,843 um2 (reported) | sign-off placement |
| Hold buffers | < 8% of cell area | 0.80% (710 cells) | 0.80% | 1.98% (1,848 cells) | `make check-hold-buffers` |
| Standard cells | about 31,000 | 30,590 after synthesis, 38,918 routed | 38,918 | 30,798 after synthesis, 41,685 routed | sign-off size, placement |
| Banned cells of the updated kit | none | 0 in every netlist | 0 | 0 in every netlist | `make check-banned-cells`, `make eco-report` |
| ECO changes | < 10% of instances | | 9 resized (0.02%) | `make eco-report` |
| DRC, LVS | clean | clean | clean | clean | sign-off drc, lvs |
| Metal and active density, filled GDS | kit's density rules | pass, Metal2 lowest at 45.84%, Metal5 highest at 56.43% | pass, Metal2 45.84%, Metal5 56.43% | pass, Metal2 lowest at 45.10%, Metal5 highest at 56.27% | sign-off drc with density |

## Status

Closed: specification, reference model, RTL (frozen at `1c24e1d`), testbench (12 runs on RTL,
synthesized and final netlists), coverage (100% lines, 98.3% branches), mutants (all 30 drawn and
18 of 20 control mutants caught), protocol models, synthesis, scan (nine chains, flushed by
`make check-scan`), floorplan, grid, clock trees, routing, metal and active fill of both levels
in the GDS and in the database with the density rules on, a last repair round on each level that
counts the fill, timing with the fill both grounded and floating, flow timing that agrees with
sign-off within 0.01 ns on the worst endpoints, the ECO at the updated kit (nine resized cells),
the hand-off views of the three levels with their checks (`make handoff`, `make handoff-check`), and
the recovery of power (20.57 mW, 21.57 in release 1.1). The three levels are signed off: whole and
release runs give SIGNOFF PASS at commit `7b08de2` (release 1.3), with the fill-timing item open
as a tool item. The accounting of cells, area, power and the clock tree against synthesis is
`make accounting` (`runs/2026-12-24-recovery.rst`).

The 133 MHz grade `tsq_133` closes in layout with the RTL unchanged: its own synthesis at 7.5 ns
on the updated kit, placement timed with the SRAM clock lead of the tree, and a routed setup
margin that counts the fill's loss on the select loop, its limiting path (+0.384 ns at sign-off,
+0.299 ns with the fill counted). Its whole sign-off and release run passed on the clean build of
`7b08de2` (31 checks, density on), and the grade's own checks pass (floorplan and scan, scan shift, reset, hold buffers, banned cells,
fill-counted timing, hand-off views). Its reset and crossing runs at 7.5 ns against 20 ns
(`make bench-133`) pass, with the core reset at the grade's minimum of nine cycles; an eight-cycle
reset broke nothing in simulation, and `tests/grade_133/README.rst` says why
(`runs/2026-12-25-grade-133.rst`).

Open:

- The grade's select loop keeps +0.299 ns with the fill counted at 7.5 ns, its tree's latency is
  2.98 ns at slow (2.54 ns at 118 MHz), and its hold buffers take 1.98% of the cell area (0.80% at
  118 MHz), because the tree's SRAM lead is larger (2.13 to 2.21 ns at slow).
- The recovery targets of cell count and cell area are missed (`signoff/pending`, rows
  `recovery_cells` and `recovery_area`): 38,918 cells and 656,450 um2 against 36,000 and
  620,000, down from 41,000 and 687,257. Three attempts missed them; the kit's fanout limit of 8
  and the 0.75 ns transition limit set the floor of the buffering, and the scan registers alone
  take 343,789 um2.
- Sign-off's extraction reads no metal fill from the database (`signoff/pending`, row
  `fill_timing`, reason `tool:`). The own check `make check-fill-timing` stands in: it holds each
  level to the worse of the fill counted as grounded wiring and as floating metal (the router's
  extraction), and gives worst setup +1.322 ns (closed design), +1.053 ns (ECO) and +0.299 ns
  (grade), hold +0.068, +0.069 and +0.093 ns, and no slew, capacitance or fanout violator. Tried
  again on the grade: sign-off's SPEF totals 618.55 pF, the flow's without fill 618.6 pF, with the
  fill 662.4 pF grounded and 655.8 pF floating. Coupling through floating fill between two signal
  wires is counted only as capacitance to the fill.
- The IR figure uses sign-off's default feed at every TopMetal2 pin, not the chip's bumps.
- Two control mutants (slot clock-gate enables stuck at 1) change no output and survive, as
  `runs/2026-12-24-mutants.rst` explains. `make proof-clock-gates` proves by k-induction, from
  the RTL, that opening any slot gate in any cycle changes no scoreboard output
  (`runs/2026-12-24-clock-gate-proof.rst`).
- The SRAMs are black boxes to DRC and LVS, and no LVS reads the fill layers.
- Sign-off's rtl check settles six compare points by random simulation, not by proof.
- The three levels share one design description (`design.json`), whose flow constraints and first
  clock are the 118 MHz ones: sign-off's `sdc` check of the grade passes with a note that they are
  not its main mode's, and sign-off's bench runs the grade's RTL at 8.474 ns; the grade's runs at
  7.5 ns against 20 ns are `make bench-133`.

## Use

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
`tools/README.rst`, where every tool-specific command lives.

| Command | Does |
|---|---|
| `make ci` | the CI test: model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its constraint, macro and supply checks, equivalence, sign-off's early checks, the floorplan and scan check, the kit update's check, the grade's runs at 7.5 ns, with the failing cases of them, of the ECO change report, of the fill-timing check and of the accounting |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
| `make gds`, `make handoff` | clock trees, routing, GDS, and the hand-off views of the three levels |
| `make eco`, `make eco-gds`, `make eco-report` | the kit update, the ECO on the final database, its GDS and its instance-change report |
| `make signoff` | the three levels from an empty `build/`, their views, their whole sign-off and the project's own checks on each |
| `make grade-place`, `make grade-final`, `make grade-gds` | the 133 MHz grade's stages in `build/flow_133/`, on the updated kit and its own constraints (any stage as `make grade-STAGE`) |
| `make grade-path-classes CLASS_STAGE=...`, `make grade-clock-tree` | the grade's path classes of the timing budgets at a stage, and its clock tree at slow and fast (`make path-classes` and `make clock-tree` for the closed design) |
| `make bench-133` | the grade's reset, crossing and workload runs at 7.5 ns against 20 ns (`make bench-133-fails` shows bad inputs refused) |
| `make fill` | the filled GDS of both levels, the last stage of each (`make check-fill-fails` shows the fill check refusing a bad layout) |
| `make check-fill-timing` | the final reports of the three levels, with the fill counted as grounded and as floating, the worse held to zero slack and no violator (`make check-fill-timing-fails` shows it refusing bad reports); `make fill-endpoints` tabulates the worst endpoints of the three extractions |
| `make accounting` | cells, area, power and clock tree of a build against the synthesized netlist, by stage, reason and net class (`make accounting-fails` shows it refusing a cut netlist) |
| `make fill-timing` | timing of a level with and without the fill of its GDS, grounded, per layer (`FILL_LEVEL=main` or `eco`); it exits 1 while the loss exceeds the setup margin, which is why the flow counts the fill |
| `make vectors` | the testbench's vector files, from the reference model |
| `make bench` | every bench run in Verilator and in the four-state simulator |
| `make model` | the Murphi models of the response accounting and the pipeline |

`.ci/run` installs what the tests import and runs `make ci`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, vector generator, model tests and test inputs; the grade's runs in `tests/grade_133/` |
| `model/` | cycle-accurate reference model and the Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes and of the timing views, for the 118 MHz levels and the 133 MHz grade |
| `flow/`, `scripts/` | layout stages, extraction at the RC corners, hand-off views, fill and checks |
| `eco/` | the kit update, the ECO rounds and the instance-change report |
| `views/` | committed hand-off views of the three levels (abstract, resolved SDC, timing models), generated by `make handoff-views` |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration of the three levels, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release note |
| `runs/` | run records, their table and the recorded sign-off figures |
