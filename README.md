# Chatteris-TSQ

Chatteris-TSQ is the unified vertex and fragment thread sequencer of a shader core, built as one
hard block (`tsq`) on IHP SG13G2 at 118 MHz. It holds 64 resident quads in a flip-flop scoreboard,
picks one ready quad per core cycle (fragment first, oldest first, with a programmable bound on
vertex starvation), reads each quad's PC, stack and lane state from five two-port SRAMs, fetches
its instruction from a 1,024-instruction program store in two single-port SRAMs, and issues one
decoded 120-bit quad operation per cycle to the SIMD. Shader programs and registers are written
over AHB-Lite on an asynchronous 50 MHz fabric clock.

![Routed layout of tsq](doc/layout.png)

The picture shows the routed block: lane SRAMs in the north-west, the context SRAM below them,
the two program-store banks facing each other across the fetch channel in the east, the select
logic in the south-west, and the keep-out at the north-east corner.

## Targets

The layout of commit `e108a6e` (RTL frozen at `1c24e1d`) passes sign-off: the whole run of
`signoff run signoff/tsq.toml` ended in **SIGNOFF PASS** (run record
`runs/2026-12-24-signoff-pass.rst`, figures in `runs/signoff.csv`). The late kit update's ECO is
prepared but not signed off.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock setup, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.371 ns | sign-off slack, both modes |
| Hold, fast and slow corners, 50 ps uncertainty | >= 0 | +0.100 ns (fast), +0.339 ns (slow) | sign-off slack |
| Fabric clock, 50 MHz, 0.6 ns uncertainty; scan shift 25 MHz | >= 0 | met | sign-off slack |
| Port budgets (launch 3.8 ns, issue 3.4 ns, texture and compare 4.2 ns, AHB 9 ns) | met | met; port skew 0.084 ns | sign-off sdc, slack, clocks |
| Select-to-issue latency | <= 5 cycles | 5 cycles (RTL assertion in every bench run) | bench on RTL and netlists |
| Sustained workload | >= 0.95 quad operations per cycle | 1.0000 | sign-off bench, `FIGURE issue_rate` |
| Branching shader (reported only) | | 0.6912 | sign-off bench, `FIGURE branch_rate` |
| Starting utilization | 52% | 52.02% at the floorplan, 55.0% routed | outline report, sign-off placement |
| Static IR drop per rail | <= 3% | 0.06% at 21.8 mW, fed at every TopMetal2 pin | sign-off ir |
| Hold buffers | < 8% of cell area | 1.80% (1,634 cells) | `make check-hold-buffers` |
| Standard cells | about 31,000 | 30,727 after synthesis, 39,451 routed | sign-off size, placement |
| Banned cells of the next kit release | none | 0 in every netlist | `make check-banned-cells` |
| DRC, LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |

## Status

Closed: specification, reference model, RTL (frozen at `1c24e1d`), testbench (11 runs on RTL,
synthesized and final netlists), coverage (100% lines, 98.3% branches), mutants, protocol models,
synthesis, scan (nine chains, flushed by `make check-scan`), floorplan, grid, clock trees,
routing, GDS, hand-off views (`make handoff`) and the whole sign-off.

Open: the ECO for the late kit update (`eco/`, `signoff/tsq_eco.toml`) has run once on a copy of
the routed database but misses setup at sign-off's slow corner; the IR figure uses sign-off's
default feed, not the chip's bumps; four control mutants survive (run record above).
`signoff/pending` is empty.

## Use

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
`tools/README.rst`, where every tool-specific command lives.

| Command | Does |
|---|---|
| `make ci` | the CI test: model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its constraint, macro and supply checks, equivalence, sign-off's early checks and the floorplan and scan check |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
| `make gds`, `make handoff` | clock trees, routing, GDS and the hand-off views |
| `make signoff` | the whole sign-off and the project's own checks |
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
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout stages and checks |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
