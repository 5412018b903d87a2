# Chatteris-TSQ

Chatteris-TSQ is the unified vertex and fragment thread sequencer of a shader core, built as one
hard block (`tsq`) on IHP SG13G2 at 118 MHz, with a 133 MHz speed grade (`tsq_133`) of the same
block for the same slot, and a metal-only revision (`tsq_metal`) of its late kit update. It holds 64 resident quads in a flip-flop scoreboard,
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

Release 1.4 is commit `59c63ca`. It adds spare cells to every level and a fourth level,
`tsq_metal`: the ECO level with `BOUND` reset to 4, made on its signed-off database by metal and
via layers alone. The closed design and the ECO level stay on the frozen RTL and reset `BOUND` to
0; `tsq_metal` and `tsq_133` carry the patched RTL (`eco/bound_reset.patch`) and reset it to 4. A
clean checkout of `59c63ca` with an empty `build/` passed `make signoff`: all four levels SIGNOFF
PASS with density on (31, 32, 31 and 32 checks), and every own check
(`doc/release-1.4.rst`, `runs/2026-12-26-release-1.4.rst`). Then `signoff run --release`
passed on each of the four levels, each SIGNOFF PASS with the same checks and figures. The first
candidate, `74b5ac0`, stopped in its clean run at `tsq_metal`'s hand-off views, whose inputs
include the metal report that only the dev build had made; `59c63ca` builds the report first and
changes no layout input.

Release 1.5 is commit `a53c8e4`. Its RTL (`dbcda2a`) holds the launch readies and the issue
outputs low in every cycle of a core reset: up to release 1.4 a word offered on a launch link in
the cycle whose closing edge resets the core was taken at that edge and lost, and the issue port
presented an operation in that cycle. The four levels were laid out again from that RTL with no
layout script or setting changed. A clean checkout of `a53c8e4` with an empty `build/` passed
`make signoff`: all four levels SIGNOFF PASS with density on (31, 32, 31 and 32 checks, `record`
included), and every own check, the floorplan and scan check now on the closed design's final
DEF as on the other levels' (`doc/release-1.5.rst`, `runs/2026-12-26-release-1.5.rst`,
`runs/2026-12-26-reset-edge.rst`). Then `signoff run --release` passed on each of the four
levels, each SIGNOFF PASS with the same checks and figures. The 118 MHz levels keep less setup
slack than in release 1.4 (+0.615 and +0.278 ns against +1.214 and +0.915 ns), lost at detailed
routing of the select loop; the run record traces it.

## Targets

Figures of the four levels are from the whole sign-off runs of the clean build of release 1.5,
commit `a53c8e4` (`runs/2026-12-26-release-1.5.rst`); its layouts equal the dev builds of the same
RTL byte for byte, and `runs/signoff.csv` holds their figures. The 133 MHz grade (`signoff/tsq_133.toml`) has required values
of its own where they differ: 7.5 ns, port budgets 3.37, 3.01 and 3.72 ns, crossings 7.0 ns; its
power, cells and area are reported, not targeted (`runs/2026-12-25-grade-133.rst`). `tsq_metal`
has the ECO level's targets. Sign-off's extraction reads no metal fill, so its slack leaves the
fill out; the rows marked "fill counted" come from the flow's final reports, which count the fill
once as grounded wiring and once as floating metal, and `make check-fill-timing` holds the worse
of the two to the targets in its place (`signoff/pending`, row `fill_timing`, a tool item).

| Target | Required | Closed design | ECO, updated kit | Metal-only revision | 133 MHz grade | Source |
|---|---|---|---|---|---|---|
| RTL | | frozen (`BOUND` resets to 0), commit `dbcda2a` | frozen | patched (`BOUND` resets to 4) | patched | `eco/bound_reset.patch` |
| Core clock setup, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.615 ns | +0.278 ns | +0.278 ns | +0.342 ns at 7.5 ns | sign-off slack, both modes, no fill |
| Core clock setup with the fill counted (worse of grounded and floating) | >= 0 | +0.538 ns | +0.184 ns | +0.184 ns | +0.226 ns | `make check-fill-timing`, both modes |
| Hold, fast and slow corners, 50 ps uncertainty | >= 0 | +0.074 ns fast, +0.290 ns slow | +0.079 ns fast, +0.292 ns slow | +0.079 ns fast, +0.292 ns slow | +0.089 ns fast, +0.288 ns slow | sign-off slack, no fill |
| Hold at the fast corner with the fill counted | >= 0 | +0.089 ns | +0.093 ns | +0.093 ns | +0.075 ns | `make check-fill-timing` |
| Fabric clock, 50 MHz, 0.6 ns uncertainty; scan shift 25 MHz | >= 0 | met | met | met | met (shift setup +1.287 ns) | sign-off slack |
| Port budgets (launch 3.8 ns, issue 3.4 ns, texture and compare 4.2 ns, AHB 9 ns) | met | met, port skew 0.130 ns | met, port skew 0.136 ns | met, port skew 0.136 ns | met at 3.37, 3.01, 3.72 and 9 ns, port skew 0.222 ns | sign-off sdc, slack, clocks |
| Data transitions | <= 0.75 ns | met, with and without fill | met, with and without fill | met, with and without fill | met, with and without fill | sign-off electrical, `make check-fill-timing` |
| Select-to-issue latency | <= 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | RTL assertion in every bench run |
| Sustained workload | >= 0.95 quad operations per cycle | 1.0000 | 1.0000 | 1.0000 | 1.0000 at 7.5 ns | sign-off bench, `FIGURE issue_rate` |
| Branching shader (reported only) | | 0.6912 | 0.6912 | 0.6912 | 0.6920 | sign-off bench, `FIGURE branch_rate` |
| Starting utilization | 52% | 52.0% at the floorplan, 55.5% routed | 55.5% routed | 55.5% routed | 55.9% routed | outline report, sign-off placement |
| Die area, outline frozen with the RTL | 2,401,400 to 2,401,600 um2 | 2,401,513 um2 | 2,401,513 um2 | 2,401,513 um2 | 2,401,513 um2 | sign-off goals |
| Static IR drop per rail | <= 3% | 0.071% at 21.05 mW | 0.073% at 21.28 mW | 0.073% at 21.28 mW | 0.083% at 22.14 mW | sign-off ir, fed at every TopMetal2 pin |
| Power at the workload (recovery target) | <= 21.0 mW, ECO <= 21.2 mW | 21.05 mW, open | 21.28 mW, open | 21.28 mW, open (the ECO's target) | 22.14 mW at 7.5 ns (reported, no target) | sign-off power |
| Placed cells (recovery target) | <= 36,000 | 40,763 with 833 spares, open | 40,764 | 40,764 | 41,729 (reported) | sign-off placement |
| Standard-cell area (recovery target) | <= 620,000 um2 | 677,192 um2 with 10,674 um2 of spares, open | 677,223 um2 | 677,223 um2 | 685,424 um2 (reported) | sign-off placement |
| Spare cells | 1.5% to 2% of the cell area, every register within about 150 um of a cluster | 49 clusters, 1.58%, worst 143.0 um | 1.58%, 143.0 um | 1.58%, 143.0 um, two inverters in use | 49 clusters, 1.56%, worst 138.8 um | `make spare-distance` |
| Hold buffers | < 8% of cell area | 0.82% (743 cells) | 0.82% | 0.82% | 1.07% (973 cells) | `make check-hold-buffers` |
| Standard cells | about 31,000 | 30,963 after synthesis, 40,763 routed | 40,764 | 30,907 after synthesis (patched RTL), 40,764 routed | 31,190 after synthesis, 41,729 routed | sign-off size, placement |
| Banned cells of the updated kit | none | 0 in every netlist | 0 | 0 | 0 in every netlist | `make check-banned-cells`, `make eco-report` |
| ECO changes | < 10% of instances | | 1 added, 11 resized (0.03%) | 0 added, removed, moved or resized; 2 spares rewired | | `make eco-report`, `make metal-report` |
| Base layers and top metals of the ECO level | unchanged | | | unchanged; 8 masks again (Metal2 to Metal5, Via1 to Via4) | | sign-off frozen, `make metal-report` |
| Equivalence | RTL of the level | frozen RTL | frozen RTL | patched RTL, and its resynthesis | patched RTL | sign-off equiv, rtl |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Metal and active density, filled GDS | kit's density rules | pass, Metal2 lowest at 45.64%, Metal5 highest at 56.52% | pass | pass | pass, Metal3 lowest at 45.28%, Metal5 highest at 54.94% | sign-off drc with density |

## Status

Closed: specification, reference model, RTL (frozen at `1c24e1d`, and changed since only to
hold the core outputs low in every cycle of a core reset, at `dbcda2a`, for the closed design and
the ECO level), the BOUND reset revision as a patch to a copy of the RTL, the model and the vector
generator, testbench (12 runs on RTL, synthesized and final netlists, with vectors of their own
for the grade at 7.5 ns and for the revision), coverage (100% lines, 98.3% branches), mutants (all
30 drawn and 18 of 20 control mutants caught, at each description), protocol models, synthesis,
scan (nine chains, flushed by `make check-scan`), floorplan, spare cells (49 clusters in every
level, every register within 150 um), grid, clock trees, routing, metal and active fill in the
GDS and in the database with the density rules on, a last repair round on each level that counts
the fill, timing with the fill both grounded and floating, flow timing that agrees with sign-off
on the worst endpoints within 0.03 ns (every level), the ECO at the updated kit, the metal-only revision on the ECO
level's database, and the hand-off views of the four levels with their checks (`make handoff`,
`make handoff-check`). Release 1.5 (`a53c8e4`) is the last signed-off release.

The clean `make signoff` of release 1.5 passed the whole sign-off of the four levels, `record`
included, and each level's own checks on its final layout: floorplan and scan, spare distance, scan shift, the
four-state reset check, hold buffers, banned cells, timing agreement with sign-off, fill-counted
timing and the hand-off views. `tsq_metal` changes only the two spares, six nets and eight masks
of the ECO level, holds its base layers and top metals under sign-off's `frozen` check, and is
equivalent to the patched RTL and to that RTL's resynthesis on the updated kit.

Open:

- The closed design's workload power is 21.05 mW with the spare cells, over its recovery target
  of 21.0 mW, and the ECO level's (and `tsq_metal`'s) is 21.28 mW against 21.2 mW
  (`signoff/pending`, row `recovery_power`; release 1.3 had 20.57 and 20.78 mW). The ungated
  parts of the clock tree grew (`core_clk` 92 to 127 cells, `fab_clk` 9 to 26, with the same
  sinks); the spare flops themselves take 0.04 mW. Three attempts missed: the layout with 46
  clusters drew 20.80 mW but kept only 1.49% of the area in spares; the spare flops on an idle
  clock gate failed sign-off's constraint check; the spare flops kept off the tree builder gave a
  larger tree (1,360 cells against 1,159). The tree builder's result moves by 30 to 230 cells with
  changes that small (`runs/2026-12-25-spares.rst`, `runs/2026-12-26-tree-power.rst`).
- Sign-off's `frozen` check counts 7 rerouted nets for `tsq_metal`; the DEFs that it compares
  differ in the six nets of the metal report (`scripts/def_net_diff.py`), and the seventh is not
  identified.
- The recovery targets of cell count and cell area are missed (`signoff/pending`, rows
  `recovery_cells` and `recovery_area`): 38,918 cells and 656,450 um2 without spares against
  36,000 and 620,000, and 40,763 cells and 677,192 um2 with the 833 spare cells. Three attempts
  missed them; the kit's fanout limit of 8 and the 0.75 ns transition limit set the floor of the
  buffering, and the scan registers alone take 343,789 um2.
- Sign-off's extraction reads no metal fill from the database (`signoff/pending`, row
  `fill_timing`, reason `tool:`). The own check `make check-fill-timing` stands in: it holds each
  level to the worse of the fill counted as grounded wiring and as floating metal (the router's
  extraction), and gives worst setup +0.538 ns (closed design), +0.184 ns (ECO and revision) and
  +0.226 ns (grade), hold +0.089, +0.093, +0.093 and +0.075 ns, and no slew, capacitance or
  fanout violator. Tried again on release 1.5's layouts: sign-off's typical SPEF of the closed
  design totals 557.06 pF, equal to the flow's without fill, against 598.29 pF grounded.
- The 118 MHz levels keep less setup slack than release 1.4: +0.615 ns (closed design) and
  +0.278 ns (ECO level) against +1.214 and +0.915 ns. The worst path of the select loop from the
  ready registers keeps +1.20 ns on the global routes and +0.61 ns on the routed wires of the
  same cells, whose nets carry more capacitance routed than estimated; in release 1.4's layout
  the two agreed. The cause was not found (`runs/2026-12-26-reset-edge.rst`).
- The IR figure uses sign-off's default feed at every TopMetal2 pin, not the chip's bumps.
- Two control mutants (slot clock-gate enables stuck at 1) change no output and survive, as
  `runs/2026-12-24-mutants.rst` explains. `make proof-clock-gates` proves by k-induction, from
  the RTL, that opening any slot gate in any cycle changes no scoreboard output
  (`runs/2026-12-24-clock-gate-proof.rst`).
- The SRAMs are black boxes to DRC and LVS, and no LVS reads the fill layers.
- Sign-off's rtl check settles six compare points by random simulation, not by proof.
- A spare flop runs only while the clock gate of its neighbouring register is open; a change that
  needs a free-running flop must also move its clock pin in metal.

## Use

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
`tools/README.rst`, where every tool-specific command lives.

| Command | Does |
|---|---|
| `make ci` | the CI test: model tests, sign-off's lock, design, bench, coverage and mutant checks (design and bench also for the grade and the revision), the flow through placement with its constraint, macro and supply checks, equivalence, sign-off's early checks on every level, the floorplan and scan check, the kit update's check, the grade's runs at 7.5 ns, the revision's resets run and its failure on the frozen RTL, the two core reset runs' failure on a copy of the RTL without the reset gates of the core outputs, with the failing cases of them, of the ECO change report, of the metal report, of the spare distance, of the fill-timing check and of the accounting |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
| `make gds`, `make handoff` | clock trees, routing, GDS, and the hand-off views of the four levels |
| `make eco`, `make eco-gds`, `make eco-report` | the kit update, the ECO on the final database, its GDS and its instance-change report |
| `make signoff` | the four levels from an empty `build/`, their views, their whole sign-off and the project's own checks on each |
| `make revision` | the patched copy of the RTL, the model and the vector generator in `build/revision/`, with the twelve runs' vectors at 8.474 ns and 7.5 ns (`make revision-check`, `make revision-fails`) |
| `make metal`, `make metal-gds`, `make metal-synth`, `make metal-report` | the metal-only revision on the ECO level's database, its GDS, the patched RTL's synthesis on the updated kit, and its instance-change and mask report |
| `make spare-distance SPARE_DEF=...`, `make spare-picture` | each register's distance to its nearest spare cluster and the spares' share of the cell area on a DEF, and a picture of the clusters |
| `make grade-place`, `make grade-final`, `make grade-gds` | the 133 MHz grade's stages in `build/flow_133/`, on the updated kit and its own constraints (any stage as `make grade-STAGE`) |
| `make grade-path-classes CLASS_STAGE=...`, `make grade-clock-tree` | the grade's path classes of the timing budgets at a stage, and its clock tree at slow and fast (`make path-classes` and `make clock-tree` for the closed design) |
| `make bench-133` | the grade's twelve runs at 7.5 ns against 20 ns on the patched RTL, from random starts too (`make bench-133-fails` shows bad inputs refused) |
| `make fill` | the filled GDS of both levels, the last stage of each (`make check-fill-fails` shows the fill check refusing a bad layout) |
| `make check-fill-timing` | the final reports of the four levels, with the fill counted as grounded and as floating, the worse held to zero slack and no violator (`make check-fill-timing-fails` shows it refusing bad reports); `make fill-endpoints` tabulates the worst endpoints of the three extractions |
| `make accounting` | cells, area, power and clock tree of a build against the synthesized netlist, by stage, reason and net class (`make accounting-fails` shows it refusing a cut netlist) |
| `make fill-timing` | timing of a level with and without the fill of its GDS, grounded, per layer (`FILL_LEVEL=main` or `eco`); it exits 1 while the loss exceeds the setup margin, which is why the flow counts the fill |
| `make vectors` | the testbench's vector files, from the reference model |
| `make bench` | every bench run in Verilator and in the four-state simulator |
| `make model` | the Murphi models of the response accounting and the pipeline |

`.ci/run` installs what the tests import and runs `make ci`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `design.json`, `design_133.json`, `design_metal.json` | design descriptions: the closed design and the ECO level; the grade at 7.5 ns; the revision, both on the patched copy of the RTL with their own vectors |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, vector generator, model tests and test inputs; the grade's runs in `tests/grade_133/` |
| `model/` | cycle-accurate reference model and the Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes and of the timing views, for the 118 MHz levels and the 133 MHz grade |
| `flow/`, `scripts/` | layout stages, extraction at the RC corners, hand-off views, fill and checks |
| `eco/` | the kit update, the ECO rounds and the instance-change report; the BOUND reset patch and the metal-only revision |
| `views/` | committed hand-off views of the four levels (abstract, resolved SDC, timing models), generated by `make handoff-views` |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration of the four levels, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release note |
| `runs/` | run records, their table and the recorded sign-off figures |
