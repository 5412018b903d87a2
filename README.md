# Chatteris-TSQ

Chatteris-TSQ is the unified vertex and fragment thread sequencer of a shader core, built as one
hard block (`tsq`) on IHP SG13G2 at 118 MHz. It holds 64 resident quads in a flip-flop scoreboard,
picks one ready quad per core cycle (fragment first, oldest first, with a programmable bound on
vertex starvation), reads each quad's PC, stack and lane state from five two-port SRAMs, fetches
its instruction from a 1,024-instruction program store in two single-port SRAMs, and issues one
decoded 120-bit quad operation per cycle to the SIMD. Shader programs and registers are written
over AHB-Lite on an asynchronous 50 MHz fabric clock.

![Placed layout of tsq](doc/layout.png)

The picture shows the placed design: lane SRAMs in the north-west, the context SRAM below them,
the two program-store banks facing each other in the east, the select region in the south-west,
and the keep-out at the north-east corner.

## Targets

Figures come from the placed design of commit `1c24e1d` (flow through detailed placement, ideal
clocks) and from sign-off's function checks on the same RTL. The design has not been routed yet,
so it is **not signed off**.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock setup, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | WNS >= 0 | +0.48 ns placed, ideal clocks | placement report `3_3_placed_timing` |
| Hold, fast and slow corners, 50 ps uncertainty | >= 0 | -0.17 ns before the clock tree | placement report `3_3_placed_hold_fast` |
| Fabric clock, 50 MHz, 0.6 ns uncertainty | WNS >= 0 | met at placement | placement report |
| Port budgets (launch 3.8 ns, issue 3.4 ns, texture and compare 4.2 ns, AHB 9 ns) | met at sign-off | constrained; not yet timed on a routed layout | `constraints/` |
| Select-to-issue latency | <= 5 cycles | 5 cycles (RTL assertion in every bench run) | bench, both simulators |
| Sustained workload | >= 0.95 quad operations per cycle | 1.0000 (`FIGURE issue_rate`) | sign-off bench, workload run |
| Branching shader (reported only) | | 0.6912 (`FIGURE branch_rate`) | sign-off bench, branching run |
| Starting utilization | 52% | 52.02% | floorplan outline report |
| Static IR drop per rail | <= 3% | not yet measured | |
| Hold buffers | < 8% of cell area | none inserted yet | |
| Standard cells | about 31,000 | 30,727 after synthesis, 38,009 placed | cell-count reports |
| Banned cells of the next kit release | none | 0 in every netlist | cell-count reports |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the reference model, the RTL at
64 slots, the testbench (11 runs, all passing in Verilator and in the four-state simulator),
sign-off's bench, coverage and mutant checks, the protocol models (`make model`), synthesis,
floorplan, scan, power grid and placement, with equivalence of the stitched netlist to the RTL.

Open: clock trees, routing, GDS, the whole sign-off run and the ECO for the next kit release.
Every open sign-off item is listed in `signoff/pending`.

## Use

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
`tools/README.rst`, where every tool-specific command lives.

| Command | Does |
|---|---|
| `make ci` | the CI test: model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its constraint, macro and supply checks, equivalence, sign-off's early checks and the floorplan and scan check |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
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
