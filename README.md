# Kimbolton-QM

Kimbolton-QM is the age-based buffer admission and eviction manager for one
slice of a deep-buffer router. It keeps the on-chip bytes, off-chip bytes and
head age of 1,024 virtual output queues, admits or drops one enqueue
descriptor and applies one dequeue event every core cycle, and, when on-chip
fill crosses a threshold, evicts the queues with the oldest heads to HBM in
2 KB bursts on the memory clock. It is hardened as one flat ASAP7 block,
`kimbolton_qm`, at 900 MHz, with 14 SRAM macros and three modes (func,
shift, capture).

![Placed layout](doc/layout.png)

The design is **not signed off**. The layout has been taken through
placement only; clock trees, routing and a full sign-off run are the next
work (see Open below).

## Targets and results

Figures come from commit a8b6015 (run r03 in `runs/`) for the layout and
from the sign-off bench run on commit 7250f17 for the bench figures.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup, clk_core, SS, all modes | >= 0 | +19.2 ps (placed, ideal clocks) | runs/r03 |
| Setup, clk_mem, SS, all modes | >= 0 | +55.1 ps (placed, ideal clocks) | runs/r03 |
| Hold, SS and FF, all modes | >= 0 | not timed yet (no clock tree) | |
| Skew per fast domain | 80 ps | not measured yet | |
| Insertion delay per fast domain | 350 ps | not measured yet | |
| SLVT share | <= 32% of cells | 4.9% (synthesized netlist) | runs/r03 |
| Static IR drop per rail | <= 3% | not measured yet | |
| Verdict latency | <= 10 cycles | 8 cycles | bench, workload |
| Throughput, arrival and dequeue every cycle | >= 100% | 100.0% | bench, workload |
| Line rate, 160-byte packets | >= 100% | 104.3% (uniform), 106.7% (incast) | bench, linerate |
| Placed cells | about 50,000 | 50,564 (LANES 2) | runs/r03 |
| Utilization at the floorplan | 52% | 52.1% | runs/r03 |
| Controller simulation | exact pulses, no short phase | passes | `make occ-sim` |

## What is closed and what is open

Closed: the specification, review table and integration notes in `doc/`;
the reference model; the full RTL; the top-level bench (12 runs, all passing
under sign-off's bench check, coverage above 90% of lines and branches); the
controller simulation and the four-state reset simulation; constraints for
the three modes; the flow through placement with timing met at the slow
corner in every mode; equivalence of the synthesized and placed netlists
with the RTL.

Open:

- Scan chain stitching, clock trees, routing, fill and GDS.
- A full `signoff run`, and with it hold, skew, insertion delay, IR drop,
  DRC and LVS.
- The mutants check: its zero-mutant run fails on the RTL as the sign-off
  tool's reader elaborates it, while the bench passes on the RTL itself.
- RTL freeze has not been declared.

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design and bench checks, the controller and
four-state simulations (each also on a bad input that must fail), the flow
through placement with timing in all three modes, equivalence of both
netlists with the RTL, sign-off's early checks on the placed design, and the
floorplan check (also on a rotated macro that must fail).

Other targets: `make synth`, `make place`, `make timing`, `make
equivalence`, `make occ-sim`, `make xprop-sim`. Results go to `build/`.

## Tools

The project needs the ASAP7 kit and the OpenROAD flow scripts' ASAP7
platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Verilator, Yosys, KLayout, and
the machine's `signoff` command, which is the project's sign-off. Synthesis,
place and route, simulation and equivalence run on the team's tools, which
`tools/README.rst` lists with their versions and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model |
| `tb/` | top-level bench, controller simulation, four-state simulation |
| `views/` | generated two-port SRAM views and the project's RAM models |
| `constraints/` | SDC by mode |
| `flow/` | one script per stage of the layout flow, settings by stage |
| `tools/` | everything that names the team's tools |
| `scripts/` | view generator and own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and their records |
