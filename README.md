# Chatteris-TSQ

Chatteris-TSQ is the unified vertex and fragment thread sequencer of a shader core, built as one
hard block (`tsq`) on IHP SG13G2 at 118 MHz. It holds 64 resident quads in a flip-flop scoreboard,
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

Release 1.1, the same layout delivered with metal and active fill and signed off with the kit's
density rules, is not declared. Timing does not yet count the fill, and with the fill grounded as
a bound setup loses more than the specification's margin (see Status). Neither level is signed
off until that is closed.

## Targets

Both configurations pass the whole sign-off with density on: the closed design
(`signoff/tsq.toml`) and its ECO at the late kit update (`signoff/tsq_eco.toml`). The figures are
from those runs, on builds of commit `fd425f1` that reused the routed databases of release 1.0
and redid the GDS, fill and views (`runs/2026-12-24-signoff-fill.rst`). The layout is that of
`b28a748`, so the timing, power and IR figures equal release 1.0's. Timing does not count the fill.

| Target | Required | Closed design | ECO, updated kit | Source |
|---|---|---|---|---|
| Core clock setup, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +1.139 ns | +0.872 ns | sign-off slack, both modes |
| Hold, fast and slow corners, 50 ps uncertainty | >= 0 | +0.081 ns fast, +0.296 ns slow | +0.085 ns fast, +0.307 ns slow | sign-off slack |
| Fabric clock, 50 MHz, 0.6 ns uncertainty; scan shift 25 MHz | >= 0 | met | met | sign-off slack |
| Port budgets (launch 3.8 ns, issue 3.4 ns, texture and compare 4.2 ns, AHB 9 ns) | met | met, port skew 0.110 ns | met, port skew 0.118 ns | sign-off sdc, slack, clocks |
| Data transitions | <= 0.75 ns | met | met | sign-off electrical |
| Select-to-issue latency | <= 5 cycles | 5 cycles | 5 cycles | RTL assertion in every bench run |
| Sustained workload | >= 0.95 quad operations per cycle | 1.0000 | 1.0000 | sign-off bench, `FIGURE issue_rate` |
| Branching shader (reported only) | | 0.6912 | 0.6912 | sign-off bench, `FIGURE branch_rate` |
| Starting utilization | 52% | 52.0% at the floorplan, 55.9% routed | 55.9% routed | outline report, sign-off placement |
| Die area, outline frozen with the RTL | 2,401,400 to 2,401,600 um2 | 2,401,513 um2 | 2,401,513 um2 | sign-off goals |
| Static IR drop per rail | <= 3% | 0.054% at 21.57 mW | 0.057% at 21.79 mW | sign-off ir, fed at every TopMetal2 pin |
| Hold buffers | < 8% of cell area | 0.88% (809 cells) | 0.88% | `make check-hold-buffers` |
| Standard cells | about 31,000 | 30,590 after synthesis, 41,000 routed | 41,000 | sign-off size, placement |
| Banned cells of the updated kit | none | 0 in every netlist | 0 | `make check-banned-cells`, `make eco-report` |
| ECO changes | < 10% of instances | | 2 resized (0.005%) | `make eco-report` |
| DRC, LVS | clean | clean | clean | sign-off drc, lvs |
| Metal and active density, filled GDS | kit's density rules | pass, Metal2 lowest at 42.56% | pass, the same densities | sign-off drc with density |
| Setup with fill grounded, as a bound | loss within the 0.15 ns setup margin | loss up to 0.504 ns, worst slack +0.983 ns | loss up to 0.540 ns, worst slack +0.667 ns | `make fill-timing`, open |

## Status

Closed: specification, reference model, RTL (frozen at `1c24e1d`), testbench (12 runs on RTL,
synthesized and final netlists), coverage (100% lines, 98.3% branches), mutants (all 30 drawn and
18 of 20 control mutants caught), protocol models, synthesis, scan (nine chains, flushed by
`make check-scan`), floorplan, grid, clock trees, routing, metal and active fill of both levels
with the density rules on, flow timing that agrees with sign-off within 0.01 ns on the worst
endpoints, the ECO at the updated kit (two resized buffers), the hand-off views of both levels
with their checks (`make handoff`, `make handoff-check`). The whole sign-off of both levels
gives SIGNOFF PASS on the filled GDS, but the open item below keeps both from being signed off.

Open:

- Timing with fill (`signoff/pending`, row `fill_timing`). The fill is added to the GDS after
  routing, and the extraction that the flow and sign-off read has none. Tied to ground as a
  bound, it costs up to 0.504 ns of setup on the closed design and 0.540 ns on the ECO at the
  slow corner, against a margin of 0.15 ns, and up to 0.050 ns of hold against 0.05 ns. Every
  endpoint keeps positive slack with the bound. The fill must move into the database ahead of
  the routed repair, so that the repair and sign-off count it (`runs/2026-12-24-fill-timing.rst`).
  Floating fill was not modelled.
- Since release 1.0, no `make signoff` has run from an empty `build/`, and no `--release` run
  has read the filled GDS.
- The IR figure uses sign-off's default feed at every TopMetal2 pin, not the chip's bumps.
- Two control mutants (slot clock-gate enables stuck at 1) change no output and survive, as
  `runs/2026-12-24-mutants.rst` explains. `make proof-clock-gates` proves by k-induction, from
  the RTL, that opening any slot gate in any cycle changes no scoreboard output
  (`runs/2026-12-24-clock-gate-proof.rst`).
- The SRAMs are black boxes to DRC and LVS, and no LVS reads the fill layers.

## Use

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
`tools/README.rst`, where every tool-specific command lives.

| Command | Does |
|---|---|
| `make ci` | the CI test: model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its constraint, macro and supply checks, equivalence, sign-off's early checks, the floorplan and scan check, and the kit update's check with the failing cases of it and of the ECO change report |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
| `make gds`, `make handoff` | clock trees, routing, GDS and the hand-off views of both levels |
| `make eco`, `make eco-gds`, `make eco-report` | the kit update, the ECO on the final database, its GDS and its instance-change report |
| `make signoff` | both levels from an empty `build/`, their views, their whole sign-off and the project's own checks on each |
| `make fill` | the filled GDS of both levels, the last stage of each (`make check-fill-fails` shows the fill check refusing a bad layout) |
| `make fill-timing` | timing of a level with and without its fill, grounded (`FILL_LEVEL=main` or `eco`) |
| `make vectors` | the testbench's vector files, from the reference model |
| `make bench` | every bench run in Verilator and in the four-state simulator |
| `make model` | the Murphi models of the response accounting and the pipeline |

`.ci/run` installs what the tests import and runs `make ci`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, vector generator, model tests and test inputs |
| `model/` | cycle-accurate reference model and the Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes, and of the timing views |
| `flow/`, `scripts/` | layout stages, extraction at the RC corners, hand-off views, fill and checks |
| `eco/` | the kit update, the ECO rounds and the instance-change report |
| `views/` | committed hand-off views of both levels (abstract, resolved SDC, timing models), generated by `make handoff-views` |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration of both levels, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release note |
| `runs/` | run records, their table and the recorded sign-off figures |
