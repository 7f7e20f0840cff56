# Kimbolton-QM

Kimbolton-QM is the age-based buffer admission and eviction manager for one
slice of a deep-buffer router. It keeps the on-chip bytes, off-chip bytes and
head age of 1,024 virtual output queues, admits or drops one enqueue
descriptor and applies one dequeue event every core cycle, and, when on-chip
fill crosses a threshold, evicts the queues with the oldest heads to HBM in
2 KB bursts on the memory clock. It is hardened as one flat ASAP7 block,
`kimbolton_qm`, at 900 MHz, with 14 SRAM macros and three modes (func,
shift, capture).

**Release 1.1.** The release run of the sign-off command on the ECO's
configuration (`signoff run signoff/kimbolton_qm_eco.toml --release`, run
r16) on commit 32f7387 ended `SIGNOFF PASS`, with nothing open in
`signoff/pending`. Release 1.1 is a functional ECO on the routed 1.0 layout:
page frees of commands issued before a core reset are dropped and counted,
and the epoch has five bits (*Kimbolton-QM specification, Release 1.1:
epochs across resets*). `make signoff` from a clean checkout of 571dc93 (run
r15) rebuilt both layouts and ended `SIGNOFF PASS` for both, with every own
check passing, in 1 hour 14 minutes; both final DEFs equal those of the
release run to the byte.

Release 1.0 stays buildable: its RTL and layout scripts are unchanged, and
`make layout` rebuilds its database (release run r10, commit 8942a5d). The
ECO is `eco/epochs.patch`, which the build applies to a copy of the RTL,
model and bench, and `flow/eco.tcl`, a stage on the routed 1.0 database.

![Routed layout, release 1.1](doc/layout.png)

## Targets and results

Figures are from the release run r16 on the 1.1 layout (commit
32f7387) unless the row says otherwise; the own checks ran on the same
layout. Slack is extracted, with 5% derates and the specification's
uncertainties.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, func / shift / capture | >= 0 | +44.3 / +95.6 / +44.3 ps | sign-off slack |
| Hold, SS, every mode | >= 0 | +46.2 ps | sign-off slack |
| Hold, FF, every mode | >= 0 | +18.8 ps (estimate: RAM views typical only) | sign-off slack |
| Skew, clk_core / clk_mem, every mode | <= 80 ps | 20.0 / 25.1 ps (worst corner) | `make eco_checks` |
| Insertion delay from the port, clk_core / clk_mem | <= 350 ps | 299.9 / 279.3 ps (shift, SS) | `make eco_checks` |
| SLVT share | <= 32% of cells | 5.2% (3,006 of 58,037) | `make eco_checks` |
| Static IR drop per rail | <= 3% | 1.76% VSS, 1.40% VDD (12.3 / 9.8 mV at TT 0.70 V; estimate, RAM power as stated) | sign-off ir |
| Verdict latency | <= 10 cycles | 8 cycles | bench, workload |
| Throughput, arrival and dequeue every cycle | >= 100% | 100.0% | bench, workload |
| Line rate, 160-byte packets, uniform / incast | >= 100% | 104.3% / 106.7% | bench, linerate |
| Controller simulation | exact pulses, no short phase | passes | `make eco_sim_checks` |
| Scan shift through all 16 chains | every chain | passes (9,915 elements; the ECO's 116 new registers are on chains 10, 13, 14 and 15) | `make eco_sim_checks` |
| Placed cells | about 50,000 | 58,037 routed (56,670 in 1.0) | `make eco_checks` |
| Utilization | 52% at the floorplan | 51.9% at the floorplan, 55.4% routed | sign-off placement |
| Die | 1.2:1, at most 30,971 um2 | 192.78 x 160.65 um, 30,970 um2 | sign-off placement, goals |
| DRC, LVS, routing | clean | 0 judged markers in 245 of 340 windows over 25 draws, 101 of the 112 windows that the ECO touched among them (r14), LVS clean, 0 router violations | sign-off decks, routing |
| Coverage, lines / branches | >= 90% | 98.5% / 96.7% | sign-off coverage |
| Mutants, all / control | >= 85% / 70% | 93.3% / 85% (28 of 30, 17 of 20; all five survivors proved equivalent, r11) | sign-off mutants |
| ECO size: cells added / removed / moved, nets routed again | at most 2,600 / 1,000 / 0 / 7,000 (the plan's) | 2,258 / 891 / 0 / 5,949 | sign-off frozen, goals |
| Equivalence of the ECO netlist with the patched RTL | proved | proved | `make eco_equivalence` |
| Hand-off views against flat timing | within 5 ps | within 4.6 ps | `make views_check` |

## Hand-off

`make views` writes the views that the router's top level takes into
`build/views/`, from the final database of release 1.1, none of them
committed: the GDS (the RAM macros drawn with their pins and supply
straps), the LEF abstract (outline, signal pins, M7 supply pins,
obstructions that leave every third M7 track free), the final netlist with
its scan chains, the SPEF, one standalone SDC per mode, and a timing model
per mode at SS, FF and TT, each written in a session with one corner
loaded. `make views VIEW_SOURCE=build/flow VIEWS_DIR=build/views_1v0`
writes those of release 1.0. `make views_check` holds the models and
constraints to the block's flat timing and the LEF to the floorplan. What
the top level must do with them, and what changed from 1.0, is in
`doc/integration.rst`.

## What is closed and what is open

Closed: specification, review table and integration notes in `doc/`;
reference model; RTL (1.0 frozen at commit c693f8f, 1.1 as the patch in
`eco/`); the top-level bench; controller, four-state and scan shift
simulations; constraints for the three modes; the flow to GDS and the ECO
stage; the hand-off views and their check; sign-off and the release runs
of 1.0 and 1.1.

Open and weak points, with their records in `runs/`:

- DRC ran on 245 of the die's 340 windows over 25 draws of the 1.1 layout,
  every one clean. Of the 112 windows that the ECO touched, 11 were never
  drawn: 10 lie mostly over RAM columns, and one that holds many changes
  and no RAM (column 10, row 2) lies beside the register block
  (`runs/r14_eco_drc_windows.rst`). For 1.0 the figure was 232 windows over
  17 draws (`runs/r07_drc_windows.rst`).
- All four RAMs have typical-only timing views, so fast-corner hold, every
  path that touches a RAM, power and IR drop are estimates. lvs does not
  look inside the RAMs.
- On the default draw of the mutants check, all five survivors are proved
  equivalent (`make mutant_proofs`). On the draws of seeds 7, 11 and 23
  the bench catches 90%, 87% and 87% of all mutants and 95%, 80% and
  85% of control mutants, with 19 survivors left that have neither a test
  nor a proof (`runs/r11_mutants.rst`). One of them, s7-11 (a wheel set no
  longer cancels a clear pushed in the same cycle), is a real fault that no
  test reaches yet. The dequeue queue's sizing stays a question (review
  row R23).
- The kit's extraction rules hold one process model, so the hand-off SPEF
  at min RC is the max-RC extraction, and the timing models' delay arcs
  carry no on-chip variation, which the top level must add.
- The five-bit epoch still leaves a bound: every slot must return, and
  every page free be sent or discarded, before 32 further engine resets.
  `rst_core_n` and `rst_mem_n` low together restart the epoch, so the top
  level keeps them apart unless it resets the HBM side too. 1.1 is not a
  drop-in for an HBM side built for 1.0 (review rows R24, R25 and R29).
- The block has no port that gives the packet pipeline its time base; that
  rule stays in the integration notes.
- The ECO copies whole cones, so the register block's read multiplexer was
  built again (2,078 cells in the copied cones), and the wire length grew
  by 8% over 1.0 (`runs/r12_eco_trials.rst`).

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, and
the bench and coverage of release 1.1 on the patched sources; the
controller, four-state and scan shift simulations, each also on a bad input
that must fail; the flow through scan stitching with timing in all three
modes; equivalence of the synthesized and placed netlists with the RTL;
sign-off's early checks on the stitched design; and the floorplan and scan
check, also on a bad input (a turned bank, a grown die and a strap beside a
reserved track) that must fail.

`make signoff` rebuilds release 1.0 to GDS and runs its whole sign-off and
the project's own checks on it, then builds the 1.1 ECO on that layout and
does the same for it: clock skew and insertion, SLVT share, equivalence of
the final netlists, the simulations on the final netlists, the worst-path
report, the pin tables of the integration notes, the hand-off views of 1.1
and their check. Other targets: `make synth`, `make place`, `make layout`,
`make eco`, `make views`, `make worst_paths`, `make picture`. Results go to
`build/`.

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
| `flow/` | one script per stage of the layout flow and of the ECO, the hand-off views, settings by stage |
| `tools/` | everything that names the team's tools |
| `scripts/` | view generator, own checks and reports |
| `tests/cases/` | bad inputs of the own checks, the views check's top |
| `eco/` | the release 1.1 patch, its list of changed registers and its design description for sign-off |
| `signoff/` | sign-off configurations of 1.0 and 1.1 and the locked limits |
| `runs/` | table of runs and their records |
