# Kimbolton-QM

Kimbolton-QM is the age-based buffer admission and eviction manager for one
slice of a deep-buffer router. It keeps the on-chip bytes, off-chip bytes and
head age of 1,024 virtual output queues, admits or drops one enqueue
descriptor and applies one dequeue event every core cycle, and, when on-chip
fill crosses a threshold, evicts the queues with the oldest heads to HBM in
2 KB bursts on the memory clock. It is hardened as one flat ASAP7 block,
`kimbolton_qm`, at 900 MHz, with 14 SRAM macros and three modes (func,
shift, capture).

**Release 1.0.** The release run of the sign-off command (`signoff run
--release`, run r10) on commit 8942a5d ended `SIGNOFF PASS`, with nothing
open in `signoff/pending`. Its layout is the one that `make layout` builds
at commit 421cc01 (run r07), and `make signoff` from a clean checkout (run
r08, commit 36427b0) rebuilt that layout to the byte and ended `SIGNOFF
PASS` with every own check passing. Later commits change only documents.

![Routed layout](doc/layout.png)

## Targets and results

Figures are from the release run r10 on the r07 layout unless the row says
otherwise. Slack is extracted, with 5% derates and the specification's
uncertainties.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, func / shift / capture | >= 0 | +44.3 / +105.1 / +44.3 ps | sign-off slack |
| Hold, SS, every mode | >= 0 | +46.2 ps | sign-off slack |
| Hold, FF, func / shift / capture | >= 0 | +17.5 / +13.9 / +17.5 ps (estimate: RAM views typical only) | sign-off slack |
| Skew, clk_core / clk_mem, every mode | <= 80 ps | 19.9 / 8.1 ps (worst corner) | `make clock_report` |
| Insertion delay from the port, clk_core / clk_mem | <= 350 ps | 299.6 / 265.3 ps (shift, SS) | `make clock_report` |
| SLVT share | <= 32% of cells | 5.3% (3,013 of 56,670) | `make slvt_share` |
| Static IR drop per rail | <= 3% | 1.76% VSS, 1.40% VDD (12.3 / 9.8 mV at TT 0.70 V; estimate, RAM power as stated) | sign-off ir |
| Verdict latency | <= 10 cycles | 8 cycles | bench, workload |
| Throughput, arrival and dequeue every cycle | >= 100% | 100.0% | bench, workload |
| Line rate, 160-byte packets, uniform / incast | >= 100% | 104.3% / 106.7% | bench, linerate |
| Controller simulation | exact pulses, no short phase | passes | `make occ-sim` |
| Scan shift through all 16 chains | every chain | passes (9,800 elements in 16 chains) | `make scan-sim` |
| Placed cells | about 50,000 | 50,564 at placement (r03), 56,670 routed | runs |
| Utilization at the floorplan | 52% | 51.9% (54.5% routed) | runs |
| Die | 1.2:1, at most 30,971 um2 | 192.78 x 160.65 um, 30,970 um2 | sign-off placement, goals |
| DRC, LVS, routing | clean | 0 judged markers in 222 of 340 windows over 13 draws, LVS clean, 0 router violations | sign-off decks, routing |
| Coverage, lines / branches | >= 90% | 98.5% / 97.0% | sign-off coverage |
| Mutants, all / control | >= 85% / 70% | 93.3% / 85% (28 of 30, 17 of 20; all five survivors proved equivalent, r11) | sign-off mutants |
| Hand-off views against flat timing | within 5 ps | within 2.6 ps | `make views_check` |

## Hand-off

`make views` writes the views that the router's top level takes into
`build/views/`, from the final database, none of them committed: the GDS
(the RAM macros drawn with their pins and supply straps), the LEF abstract
(outline, signal pins, M7 supply pins, obstructions that leave every third
M7 track free), the final netlist with its scan chains, the SPEF, one
standalone SDC per mode, and a timing model per mode at SS, FF and TT, each
written in a session with one corner loaded. `make views_check` holds the
models and constraints to the block's flat timing and the LEF to the
floorplan (run record `runs/r07_views_check.rst`). What the top level must
do with them is in `doc/integration.rst`.

## What is closed and what is open

Closed: specification, review table and integration notes in `doc/`;
reference model; RTL (frozen at commit c693f8f); the top-level bench;
controller, four-state and scan shift simulations; constraints for the
three modes; the flow to GDS; the hand-off views and their check; sign-off
and the release run.

Open and weak points, with their records in `runs/`:

- DRC ran on 232 of the die's 340 windows over 17 draws of the sign-off
  command, every one clean; the 108 windows never drawn lie mostly over the
  RAM columns (`runs/r07_drc_windows.rst`).
- All four RAMs have typical-only timing views, so fast-corner hold, every
  path that touches a RAM, power and IR drop are estimates. lvs does not
  look inside the RAMs.
- On the default draw of the mutants check, all five survivors are proved
  equivalent (`make mutant_proofs`). On the draws of seeds 7, 11 and 23
  the bench catches 90%, 87% and 87% of all mutants and 95%, 80% and
  85% of control mutants, with 19 survivors left that have neither a test
  nor a proof (`runs/r11_mutants.rst`). The dequeue queue's sizing stays a
  question (review row R23).
- The kit's extraction rules hold one process model, so the hand-off SPEF
  at min RC is the max-RC extraction, and the timing models' delay arcs
  carry no on-chip variation, which the top level must add.
- The epoch has two bits and aliases after four engine resets. After a core
  reset the HBM side must not return page frees of earlier commands, and
  the block has no port that gives the packet pipeline its time base; both
  are rules in the integration notes, not checks in the block.

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks; the
controller, four-state and scan shift simulations, each also on a bad input
that must fail; the flow through scan stitching with timing in all three
modes; equivalence of the synthesized and placed netlists with the RTL;
sign-off's early checks on the stitched design; and the floorplan and scan
check, also on a bad input (a turned bank, a grown die and a strap beside a
reserved track) that must fail.

`make signoff` rebuilds everything to GDS and runs the whole sign-off and
the project's own checks on the final layout: clock skew and insertion,
SLVT share, equivalence of the final netlist, the simulations on the final
netlist, the hand-off views and their check, the worst-path report, and the
pin tables of the integration notes. Other targets: `make synth`, `make
place`, `make layout`, `make views`, `make worst_paths`, `make picture`.
Results go to `build/`.

## Tools

The project needs the ASAP7 kit and the OpenROAD flow scripts' ASAP7
platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Verilator, Yosys, KLayout,
ImageMagick for the picture, and the machine's `signoff` command, which is
the project's sign-off. Synthesis, place and route, simulation and
equivalence run on the team's tools, which `tools/README.rst` lists with
their versions and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, integration notes and pin tables |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model |
| `tb/` | top-level bench, controller simulation, four-state simulation, scan shift simulation |
| `views/` | generated RAM views and the project's RAM models |
| `constraints/` | SDC by mode |
| `flow/` | one script per stage of the layout flow, the hand-off views, settings by stage |
| `tools/` | everything that names the team's tools |
| `scripts/` | view generator, own checks and reports |
| `tests/cases/` | bad inputs of the own checks, the views check's top |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and their records |
