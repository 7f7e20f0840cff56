# Kimbolton-QM

Kimbolton-QM is the age-based buffer admission and eviction manager for one
slice of a deep-buffer router. It keeps the on-chip bytes, off-chip bytes and
head age of 1,024 virtual output queues, admits or drops one enqueue
descriptor and applies one dequeue event every core cycle, and, when on-chip
fill crosses a threshold, evicts the queues with the oldest heads to HBM in
2 KB bursts on the memory clock. It is hardened as one flat ASAP7 block,
`kimbolton_qm`, with 14 SRAM macros and three modes (func, shift,
capture), at a 900 MHz core clock in releases 1.0 and 1.1 and at 1 GHz in
release 1.2. Release 1.3 lets both clock controllers change mode with their
PLL clocks running, as an ECO on 1.1 and on 1.2. Release 1.4 lays 1.3's
function out again at 900 MHz, with clock gates on the registers' enables,
22% less power in the cells and spare cells for metal-only fixes. Release
1.5 gives the APB domain a glitch-free clock select like the controllers',
made in metal from 12 of 1.4's spare cells. Release 1.6 mends ten faults of
the RTL that every earlier release shares (resets that reached state between
clock edges, admission, selection order, the register transfers) and is laid
out again at 900 MHz in 1.1's slot. Release 1.6 is the one that the router's
top level takes (Hand-off below).

## Releases

| Release | What it is | Core clock | Release run | Commit |
|---|---|---|---|---|
| 1.0 | the block, laid out from RTL | 900 MHz | r10, `SIGNOFF PASS` | 8942a5d |
| 1.1 | a functional ECO on the routed 1.0 layout: five-bit epochs across resets | 900 MHz | r16, `SIGNOFF PASS` | 32f7387 |
| 1.2 | speed grade: 1.1's function laid out again at a 1 GHz core clock, with 1.1's outline, pins and abstract | 1 GHz | r23, `SIGNOFF PASS` | 01a900d |
| 1.3 at 900 MHz | ECO on the routed 1.1 layout: glitch-free controller selects, mode changes with the PLL clocks running | 900 MHz | r28, `SIGNOFF PASS` | 0344dc6 |
| 1.3 at 1 GHz | the same ECO on the routed 1.2 layout | 1 GHz | r28, `SIGNOFF PASS` | 0344dc6 |
| 1.4 | 1.3's function laid out again at 900 MHz in 1.1's slot (1.1's outline, pins and abstract), with clock gates and 88 spare-cell groups | 900 MHz | r34, `SIGNOFF PASS` | be30a1d |
| 1.5 | metal-only ECO on the routed 1.4 layout: the APB clock select made glitch-free from 12 spare cells, no cell added, removed or moved | 900 MHz | r40, `SIGNOFF PASS` | 49c8585 |
| 1.6 | 1.5's function with the mends of ten RTL faults, laid out again at 900 MHz in 1.1's slot with 1.4's settings | 900 MHz | r45, `SIGNOFF PASS` | fd56c84 |

All of them stay buildable. `make layout` rebuilds the 1.0 database and the
ECO (`eco/epochs.patch` on a copy of the RTL, model and bench, and
`flow/eco.tcl` on the routed 1.0 database) rebuilds 1.1, each to the byte
(final DEF digests in `runs/r43_clean_checkout.rst`). `make GRADE=1ghz layout`
builds the speed grade in `build/flow_1ghz` with the constraints of
`constraints/1ghz` (the release's, with the core period at 1,000 ps), the
settings of `flow/grade_1ghz.tcl` and the pins of 1.1's final layout. The
grade's plan is the specification's section *Speed grade: 1 GHz core*.
Release 1.3 is `eco/modes.patch`, applied after `eco/epochs.patch`, and the
same ECO stage on the routed databases of 1.1 and 1.2, into `build/occ` and
`build/1ghz_occ` (`make occ_layout`, `make 1ghz_occ_layout`), with the
constraints of `constraints/occ` and `constraints/1ghz_occ` and the settings
of `flow/grade_occ.tcl` and `flow/grade_1ghz_occ.tcl`. Its plan is the
specification's section *Release 1.3: mode changes with the clocks running*.
`make GRADE=1v4 layout` builds release 1.4 in `build/1v4` from synthesis of
1.3's RTL, with the constraints of `constraints/occ`, the settings of
`flow/grade_1v4.tcl` and the pins of 1.1's final layout. Its plan is the
specification's section *Release 1.4: laid out again with spare cells and
lower power*.
`make GRADE=1v5 layout` builds release 1.5 in `build/1v5`: `eco/apb_select.patch`,
applied after the 1.1 and 1.3 patches, is the RTL, and the metal-only ECO
stage (`flow/spare_eco.tcl`) connects the spare cells that
`eco/apb_select_spares.txt` names on 1.4's final database, with the
constraints of `constraints/1v5` and the settings of `flow/grade_1v5.tcl`
over 1.4's. Its plan is the specification's section *Release 1.5: a
metal-only fix of the APB clock select*.
`make GRADE=1v6 layout` builds release 1.6 in `build/1v6` from synthesis of
its RTL, `eco/mends.patch` applied after the patches of 1.1, 1.3 and 1.5,
with the constraints of `constraints/1v5`, the settings of
`flow/grade_1v6.tcl` over 1.4's and the pins of 1.1's final layout. Its plan
is the specification's section *Release 1.6: mends of faults found at the
ports*.
Releases 1.0 to 1.5 keep the ten faults that 1.6 mends (design review rows
R64 to R73). Their sign-off configurations now list the slot records'
crossing, which their engine can write at a memory reset's assertion, as an
open row, so their sign-off reads `SIGNOFF OPEN` from commit 72c6c2d on;
their release runs above passed under the entry that 72c6c2d takes away.
`make signoff` from a clean checkout of 8df474d (run r43, 3 hours 50
minutes on a busy machine) built and signed off all seven layouts (1.0,
1.1, 1.2, both 1.3 layouts, 1.4 and 1.5), each `SIGNOFF PASS` with every
own check passing, and rebuilt every final DEF to the byte of its release
run's (digests in `runs/r43_clean_checkout.rst`). An earlier attempt on
3ca62e2 stopped at 1.5, whose sign-off found no synthesized netlist of its
RTL; commit 84b70ea builds it. CI passed in 1,052 s on an idle machine on
commit e49233b (r40), and in 1,093 s and 1,159 s on 8c7ea21 and b17a0ef
beside the clean-checkout run (r43). With release 1.6's bench, early check
and probe, it passed in 1,544 s on commit faee0f8 beside a whole sign-off
run, and in 1,459 s on commit f114cd4 beside two DRC draws (r45). A fresh
clone of e667813, whose changes from bb0a547 are documents only, passed in
1,185 s on an idle machine.

![Routed layout, release 1.1](doc/layout.png)
![Routed layout, release 1.2 at 1 GHz](doc/layout_1ghz.png)
![Routed layout, release 1.4](doc/layout_1v4.png)
![Release 1.5's fix: the two spare groups, the APB clock cell between them and the fix's nets](doc/layout_1v5_fix.png)
![Routed layout, release 1.6](doc/layout_1v6.png)

The two release 1.3 layouts differ from these by 46 and 52 cells beside the
two controllers, and look the same at this scale. Release 1.5 is 1.4's
layout with new wires between 12 of its spare cells, shown above in the
fix's region (x 60 to 90 um, y 0 to 32 um).

## Targets and results

Figures of release 1.1 are from its release run r16 (commit 32f7387), those
of release 1.2 from the grade's whole sign-off run r19 (the r18 layout,
commit ddc1ece), which its release run r23 (commit 01a900d) repeated to the
digit, and those of release 1.3 from its whole sign-off runs r26 (commit
0344dc6 and the layouts of ec98f75), which its release runs r28 repeated,
and those of release 1.4 from its first whole sign-off run r31 (the layout
of commit 17fbf14), which its recording run and its release run r34 (commit be30a1d) repeated,
and those of release 1.5 from its first whole sign-off run r38 (the layout
of commit be69332), which its recording run and its release run r40 (commit
49c8585) repeated, and those of release 1.6 from its recording run r45 (the
layout of commit e480eca, the bench of commit faee0f8), which its release
run, on the sources of commit fd56c84, repeated to the digit (r45).
The project's own checks ran on the same layouts. Slack is extracted, with
5% derates and the specification's uncertainties. The limits are the same
for all, but for the core period.

| Target | Limit | 1.1 at 900 MHz | 1.3 at 900 MHz | 1.2 at 1 GHz | 1.3 at 1 GHz | 1.4 at 900 MHz | 1.5 at 900 MHz | 1.6 at 900 MHz | Where |
|---|---|---|---|---|---|---|---|---|---|
| Core clock period | 1.111 / 1.000 ns | 1.111 ns | 1.111 ns | 1.000 ns | 1.000 ns | 1.111 ns | 1.111 ns | 1.111 ns | constraints |
| Setup, SS 0.63 V 100 C, func / shift / capture | >= 0 | +44.3 / +95.6 / +44.3 ps | +44.4 / +95.5 / +44.4 ps | +36.8 / +58.5 / +36.8 ps | +36.8 / +58.2 / +36.8 ps | +35.7 / +88.7 / +35.7 ps | +35.7 / +88.7 / +35.7 ps | +41.5 / +127.6 / +41.5 ps | sign-off slack |
| Hold, SS, every mode | >= 0 | +46.2 ps | +46.2 ps | +43.0 ps | +43.0 ps | +39.3 ps | +39.3 ps | +40.7 ps | sign-off slack |
| Hold, FF, every mode | >= 0 | +18.8 ps | +18.8 ps | +18.0 ps | +18.0 ps | +16.2 ps | +16.4 ps | +16.1 ps | sign-off slack (estimate: RAM views typical only) |
| Skew, clk_core / clk_mem, every mode | <= 80 ps | 20.0 / 25.1 ps | 20.0 / 25.1 ps | 18.3 / 6.5 ps | 18.3 / 6.6 ps | 21.7 / 15.0 ps | 21.7 / 14.8 ps | 23.4 / 13.3 ps | `make eco_checks`, `GRADE=1ghz layout`, `occ_checks`, `1ghz_occ_checks`, `GRADE=1v4 layout`, `GRADE=1v6 layout` (worst corner) |
| Insertion delay from the port, clk_core / clk_mem | <= 350 ps | 299.9 / 279.3 ps | 300.3 / 279.6 ps | 320.7 / 291.2 ps | 320.7 / 291.2 ps | 317.2 / 293.0 ps | 317.2 / 293.0 ps | 317.0 / 275.1 ps | same (shift, SS) |
| Controller selects against their clocks (A2 after the fall / before the next rise) | >= 50 ps each | static mux | 76.6 / 289.2 ps | static mux | 78.6 / 240.2 ps | 140.1 / 206.7 ps | 140.1 / 206.7 ps; APB select 65.5 / 4,803.2 ps | 131.2 / 174.6 ps; APB select 137.7 / 4,658.9 ps | `make occ_select_timing`, `1ghz_occ_select_timing`, `GRADE=1v4 release14_select_timing`, `GRADE=1v6 release14_select_timing` (worst corner) |
| SLVT share | <= 32% of cells | 5.2% (3,006 of 58,037) | 5.2% (3,006 of 58,059) | 5.3% (3,099 of 58,737) | 5.3% (3,099 of 58,765) | 4.0% (2,348 of 58,553) | 4.0% (2,348 of 58,553) | 4.8% (2,935 of 61,008) | own checks |
| Static IR drop per rail, VSS / VDD | <= 3% | 1.76% / 1.40% | 1.76% / 1.40% | 1.77% / 1.33% | 1.77% / 1.33% | 1.76% / 1.36% | 1.76% / 1.36% | 1.75% / 1.37% | sign-off ir (estimate, RAM power as stated) |
| Power at TT, workload | <= 46.8 mW for 1.4 | 48.1 mW | 48.1 mW | 48.4 mW | 48.4 mW | 45.2 mW (cells 10.1 mW) | 45.2 mW | 46.15 mW | sign-off power |
| Verdict latency | <= 10 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | bench, workload |
| Throughput, arrival and dequeue every cycle | >= 100% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% | 100.0% | bench, workload |
| Line rate, 160-byte packets, uniform / incast | >= 100% | 104.3% / 106.7% | 104.3% / 106.7% | 104.2% / 106.7% | 104.2% / 106.7% | 104.3% / 106.7% | 104.3% / 106.7% | 104.2% / 106.7% | bench, linerate (25 of 27 cycles at either clock) |
| Controller simulation | exact pulses, no short phase at any mode change | passes under the rule of 1.0 to 1.2 (`+static_mode`); fails with the clocks running | passes, 50 seeds at each core period on the RTL and on the final netlist | as 1.1 | passes, as at 900 MHz | passes, 50 seeds at 1.111 ns on the RTL and on the final netlist | passes with the APB select, 50 seeds at 1.111 ns on the RTL and on the final netlist (r37) | passes with the APB select, 50 seeds at 1.111 ns on the final netlist and 3 from a power-up in test mode (r45) | `make occ_draws`, `occ_checks`, `1ghz_occ_checks`, `GRADE=1v4 grade_checks` (r25, r26, r31) |
| Scan shift through all 16 chains | every chain | passes, 9,915 elements | passes, 9,915 elements | passes, 9,915 elements | passes, 9,915 elements | passes, 9,915 elements | passes, 9,915 elements | passes, 10,455 elements | own checks |
| Placed cells | about 50,000 | 58,037 routed | 58,059 routed | 58,737 routed | 58,765 routed | 58,553 routed, 1,848 of them spares | 58,553 routed, 12 spares used | 61,008 routed, 1,848 of them spares | sign-off placement |
| Utilization | 52% at the floorplan | 55.4% routed | 55.4% routed | 55.7% routed | 55.7% routed | 55.7% routed | 55.7% routed | 57.4% routed; 53.1% at the floorplan in 1.1's outline (open row) | sign-off placement |
| Die, pins, abstract | 1.2:1, at most 30,971 um2 | 192.78 x 160.65 um | 1.1's ([frozen], 0 changes) | 1.1's ([frozen], 0 changes) | 1.2's ([frozen], 0 changes) | 1.1's ([frozen], 0 changes) | 1.1's, 1.4's base layers ([frozen], 0 changes) | 1.1's ([frozen], 0 changes) | sign-off frozen, `lef_compare` |
| DRC, LVS, routing | clean | 0 judged markers in 245 of 340 windows over 25 draws (r14), LVS clean, 0 router violations | 0 judged markers in 246 of 340 windows over 26 draws, all 13 with a changed cell (r27, r32); LVS clean, 0 router violations | 0 judged markers in 245 of 340 windows over 25 draws (r20), LVS clean, 0 router violations | 0 judged markers in 256 of 340 windows over 40 draws, all 20 with a changed cell (r27, r32); LVS clean, 0 router violations | 0 judged markers in 244 of 340 windows over 25 draws (r33), LVS clean, 0 router violations | 0 judged markers in 257 of 340 windows over 39 draws, 20 of the 21 with a changed wire and every one with a used spare (r39); LVS clean, 0 router violations | 0 judged markers in 195 of 340 windows over 7 draws (r47), LVS clean, 0 router violations | sign-off decks, routing, r27, r32, r33 |
| Coverage, lines / branches | >= 90% | 98.5% / 96.7% | 98.5% / 96.7% | 98.5% / 96.7% | 98.5% / 96.7% | 98.5% / 96.7% | 98.5% / 96.7% | 99.2% / 98.2% | sign-off coverage |
| Mutants, all / control | >= 85% / 70% | 93.3% / 85% (1.0's draw, r11) | 93.3% / 85% | 90% / 80% (the grade's draw) | 90% / 80% | 93.3% / 85% | 93.3% / 85% | 86.7% / 80% (1.6's draw) | sign-off mutants |
| ECO size: cells added / removed / moved, nets routed again | the plan's: 2,600 / 1,000 / 0 / 7,000 for 1.1, 60 / 40 / 0 / 150 for 1.3, 0 / 0 / 0 / 40 for 1.5 | 2,258 / 891 / 0 / 5,949 | 46 / 24 / 0 / 103 | not an ECO | 52 / 24 / 0 / 103 | not an ECO | 0 / 0 / 0 / 25 (metal only) | not an ECO | sign-off frozen, goals |
| Equivalence of the final netlist with its RTL | proved | proved (1.1's RTL) | proved (1.3's RTL) | proved (1.1's RTL) | proved (1.3's RTL) | proved (1.3's RTL) | proved in parts (1.5's RTL): the fix's cells, the rest against 1.4 (r38) | proved (1.6's RTL) | own equivalence targets |
| Cells outside the ECO against the base netlist | same master, same nets | not checked | 58,027 kept, 1 pin behind an added buffer | not an ECO | 58,727 kept, 7 pins behind added buffers | not an ECO | 58,567 kept, 39 pins of the fix changed | not an ECO | `make occ_netlist_compare`, `1ghz_occ_netlist_compare` |
| Hand-off views against flat timing | within 5 ps | within 4.57 ps | within 4.57 ps | within 4.89 ps | within 4.38 ps | within 2.75 ps | within 2.75 ps | within 1.37 ps | `make views_check`, `GRADE=... views_check` |
| Spare cells: a whole group / four groups from any point of the standard-cell area | <= 16 / 40 um, the plan's (1.5: 18 / 40 um over whole groups) | none | none | none | none | 88 groups, 1,848 cells: 11.5 / 39.2 um | 12 used in 2 groups; the 86 whole ones 17.3 / 39.2 um | 88 groups, 1,848 cells, none used: 11.5 / 39.2 um | `make GRADE=1v4 spare_cells` |

## Hand-off

The router's top level takes release 1.6. `make GRADE=1v6 views` writes its
views into `build/views_1v6/`, none of them committed: the GDS (the RAM
macros drawn with their pins and supply straps), the LEF abstract (outline,
signal pins, M7 supply pins, obstructions that leave every third M7 track
free), the final netlist with its scan chains, the SPEF, one standalone SDC
per mode, and a timing model per mode at SS, FF and TT, each written in a
session with one corner loaded. `make GRADE=1v6 views_check` holds the
models and constraints to the block's flat timing and the LEF to the
floorplan, and `make GRADE=1v6 lef_compare` finds release 1.1's outline,
pins, pin order, directions and shapes, so release 1.6 takes 1.1's slot.
What the top level must do with the views is in *Kimbolton-QM integration
notes* (`doc/`).

Releases 1.0 to 1.5, and with them the 1 GHz layouts of releases 1.2 and
1.3, are superseded: they keep the ten faults that release 1.6 mends, and
their sign-off reads `SIGNOFF OPEN`. No 1 GHz layout of release 1.6 exists.
The superseded releases stay buildable for reference, with their views:
`make views` writes those of release 1.1 into `build/views/` and `make
views_check` checks them, `make views VIEW_SOURCE=build/flow
VIEWS_DIR=build/views_1v0` writes those of release 1.0, `make GRADE=1ghz
views` those of the 1 GHz grade into `build/views_1ghz`, `make GRADE=occ
views` and `make GRADE=1ghz_occ views` those of the two release 1.3 layouts
into `build/views_occ` and `build/views_1ghz_occ`, and `make GRADE=1v4
views` and `make GRADE=1v5 views` those of releases 1.4 and 1.5 into
`build/views_1v4` and `build/views_1v5`. `make GRADE=1ghz lef_compare`,
`make GRADE=1v4 lef_compare` and `make GRADE=1v5 lef_compare` hold those
LEFs to 1.1's, and `make occ_signoff` and `make 1ghz_occ_signoff` hold the
release 1.3 LEFs to those of 1.1 and 1.2.

## What is closed and what is open

Closed: specification, review table and integration notes in `doc/`;
reference model; RTL (1.0 frozen at commit c693f8f, 1.1 as the patch in
`eco/`); the top-level bench; controller, four-state and scan shift
simulations; constraints for the three modes; the flow to GDS and the ECO
stage; the hand-off views and their check; sign-off and the release runs
of 1.0 and 1.1; the 1 GHz grade's plan and its review, its flow, layout,
sign-off, own checks and views (records r17 to r23); release 1.3's plan and
its review (rows R41 to R49), the controller bench and its bad inputs, the
RTL patch, both ECO layouts with their sign-off and release runs, own checks
and views (records r24 to r29); release 1.4's plan and its review (rows R50
to R55), its power trials, the clock gates and spare cells in its flow, its
layout with sign-off, recording and release runs, own checks and views, and
CI measured on an idle machine (records r30 to r35), and further DRC draws
of both release 1.3 layouts, which reached every window with a changed cell
(r32); tests or proofs for the mutant survivors of nine draws, with two
fresh draws of the main configuration and three of release 1.3's taken
before any test (r36); release 1.5's plan and its review (rows R56 to R63),
the controller bench with the APB select and its bad inputs on three seeds
(r37), the RTL patch, the metal-only ECO on 1.4's spares with its sign-off,
recording and release runs, own checks and views (r38, r40). Bench steps and proofs for
15 more mutant survivors, after which every draw taken passes both bars
(r41, r42), and a clean-checkout `make signoff` of all seven layouts,
each rebuilt to the byte (r43). Release 1.6: the mends of rows R64 to R73
with a directed test for each, the review of the mends that found R72 to
R74 (r44), its layout, sign-off, own checks and views (r45), and the
crossing entries narrowed to what their reasons state, with the open rows
of releases 1.0 to 1.5 (r46), DRC of its layout over seven draws (r47),
and its clock arrival, insertion, skew and scan chains for the integration
notes (r48). The controller simulation's listed miss of
release 1.2 (review row R40) is retired: release 1.3 changes mode with the
PLL clocks running, and releases 1.0 to 1.2 keep the rule that stops every
clock at a change, under which their controllers pass.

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
  equivalent (`make mutant_proofs`). r36 took the survivors of the draws of
  seeds 7, 11, 23, 41 and 53 on the main configuration, of seeds 41, 53 and
  61 on release 1.3 and of the 1 GHz draw: new tests catch the 1 GHz
  draw's 5 and 95 at both periods and four more, and proofs settle s7-11
  (the queue-state core never holds a wheel set and a validation of one
  queue in the same cycle) and others. r41 and r42 added bench steps that
  catch 13 more survivors and proofs for two. Every draw taken so far now
  passes both bars: on the main configuration seed 53 went from 83% / 70%
  (all / control) to 93% / 70%, seed 41 to 93% / 80%, seed 23 to 90% / 90%
  and the first seed 61 draw from 83% / 90% to 87% / 90%; on release 1.3
  seed 53 went from 83% / 70% to 93% / 70%, seed 41 to 93% / 85% and seed
  61 from 83% / 80% to 90% / 90%. The survivors left are listed with their
  reasons in `runs/r41_survivors_main.rst` and `runs/r42_survivors_1v3.rst`.
  Most change only orders or timing that the interface leaves free. Some
  are argued from the RTL without a proof (the low bits of a stored head
  timestamp, a maintenance result kind, the memory settings resent after
  every transfer), and a few have no step that reaches them (a wheel
  macro's write-port order, a sweep more than 16 buckets late). The
  dequeue queue's sizing stays a question (review row R23).
- Releases 1.0 to 1.5 keep the ten faults that release 1.6 mends (rows R64
  to R73 of the design review), among them the pick-order fault that r36
  found. Their benches do not run the new tests, and their sign-off lists
  the slot records' 1,248 crossings, in func and in capture, as open rows
  (`signoff/pending`, r46).
- In release 1.6 a lane can still send one pick from the word that it holds
  in the cycle in which it sees an older bucket marked meanwhile; the
  interface states it. It was argued from the RTL, not tested (r44).
- Release 1.6's two clocked reset synchronizers take a reset's assertion
  through one stage, which then drives the synchronous resets of the
  memory domain and of the request crossing's core side. A metastable
  stage has one clock period, less the reset tree's delay, to settle; no
  MTBF figure was worked out (r44).
- Release 1.6's bench runs took 73 s together in sign-off's simulator, over
  the 40 s that it advises, because its new tests end existing runs (r44,
  r45).
- Release 1.6 keeps release 1.1's outline for the top level's slot, and its
  mends add about 2,500 routed cells, so its utilization at the floorplan is
  53.1% against the specification's 52% within the floorplan check's 1%. It
  stands as an open row of that check in `signoff/pending` (r45).
- Release 1.6's mutant draw passes both bars (86.7% / 80%) with fewer to
  spare than release 1.5's; its eight survivors, four of them in logic that
  1.6 added, have no test yet (r45).
- The reset edges of release 1.6 (R70) are checked by the project's probe
  bound into the block (`make reset_edge_probe`), since sign-off's crossing
  search ends at the reset synchronizers and its bench may not look inside
  the block.
- DRC of release 1.6 ran on 195 of the 340 windows over 7 draws, every one
  clean; the 145 never drawn lie mostly over the RAM columns and along the
  west and east edges (`runs/r47_release_1v6_drc_windows.rst`).
- The formal proofs of mutant survivors (`make mutant_proofs`) run on
  release 1.0's RTL and say nothing of release 1.6's changed modules.
- A comment in release 1.6's RTL, at the pick unit's rollback counter in
  `eco/mends.patch`, names the second `clk_mem` edge after a reset's
  assertion as the engine's last possible issue and leaves out the third,
  which an assertion within a setup time of the first allows. The six-cycle
  wait covers both (*Kimbolton-QM specification, Resets*). The comment
  stays as it is, because a change to the patch changes release 1.6's
  signed-off sources.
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
- The 1 GHz grade closed at its first pass, with synthesis and repair at
  1,000 ps and no RTL change. Its worst setup path, in the enqueue
  pipeline's S5, has 36.8 ps at SS. The bench runs every test at the
  grade's period, but its line-rate run still offers arrivals in 25 of 27
  cycles, more than the grade's line rate needs. Its memory domain, whose
  clock did not change, has 25 ps less setup slack than in 1.1 (token
  buckets, +37.2 ps in the router's timing), for a reason not looked into.
  Sign-off's equivalence check leaves 52 bits of the admission multiply to
  random simulation; the project's own check proves the grade's netlists in
  full. The time base counts core cycles, so the top level chooses
  `ts_shift` again for the grade (integration notes).
- DRC ran on 245 of 340 windows over 25 draws of the grade's layout, every
  one clean. Of the 95 never drawn, 63 lie mostly over RAM columns, and the
  others along the west edge, the north edge and beside the wheel and
  memory columns (`runs/r20_grade_drc_windows.rst`).
- On the grade's draw of the mutants check, two mutants that the bench of
  its release caught at 900 MHz survived at 1 GHz (5 and 95, both in the
  lanes of `select_lane`, r19). The bench now catches both at either period,
  and the grade's draw reaches 93.3% / 85% (r36); the targets table keeps
  the figures of the release runs.
- Release 1.3's protocol asks the tester to keep `scan_clk` or `scan_en` low
  from 10 ns before a change of `test_mode` until 10 ns after it, and the
  resets released around a fall; the bench holds to it and does not show
  what happens when it is broken beyond the case of review row R41. The
  APB clock mux still switches on `test_mode` alone (row R46), so the APB
  domain can see a short phase at a change unless `pclk` and `scan_clk` are
  low; the integration notes say when that is harmless. Release 1.5 fixes
  this at 900 MHz; the 1 GHz line keeps the static mux and the rule. The simulations run
  without delays, so the synchronizers' metastability is not simulated, and
  the selects' delays rest on `make occ_select_timing`. The mutants of the
  select run on one seed each.
- DRC of the release 1.3 layouts ran over 26 and 40 draws, every one clean,
  and reached every window with a changed cell (13 at 900 MHz, 20 at
  1 GHz). Windows touched only by rerouted wires or fill were never drawn
  in 3 of 47 and 5 of 65 cases (`runs/r32_release_1v3_drc_windows.rst`).
  One draw at 1 GHz is left out of those figures, since the window script
  cannot place one of its windows.
- Release 1.4 gives away some margin for its power: setup at SS is
  +35.7 ps against 1.3's +44.4 ps, since registers behind a clock gate
  launch about 35 ps later, and hold at FF is +16.2 ps against +18.8 ps.
  Insertion rose to 317.2 ps (core, shift, SS) of the 350 ps allowed.
- Release 1.4's power was judged on routed trial layouts: sign-off's power
  check stops on a global-route DEF, since it extracts routed wires, so no
  step was judged at global route (`runs/r30_release_1v4_power_trials.rst`).
  Steps P2 and P3 of the plan were not run as trials of their own.
- Sign-off's RTL comparison of release 1.4 leaves 50 of 31,491 compare
  points (the admission multiply's upper bits) to random simulation; the
  project's own equivalence proves the final netlist in full.
- Release 1.5's fix used 12 spares with 4 flops; a fix the size of release
  1.3's (45 cells, 8 flops) in the spares is still not shown (review rows
  R53, R61). With two groups used, the whole groups reach every point
  within 17.3 um (16 um in 1.4), and the fourth group is 39.2 um from the
  far corner of the port strip, against the plan's 40 um.
- DRC of release 1.5 ran over 40 draws, every one clean, and reached 20 of
  the 21 windows with a changed wire, both spare groups and every new net.
  The one never drawn (column 9, row 3) holds a rerouted piece of the
  inverted `test_mode` net. One draw is left out of the figures, since the
  window script cannot place one of its windows (`runs/r39_release_1v5_drc_windows.rst`).
- Release 1.5's final netlist is proved equal to its RTL in parts (the
  fix's cells against the select, every other cell against 1.4's netlist,
  1.4's own proof, and the patch's scope). A proof of the whole netlist
  ended INCONCLUSIVE, since no synthesis stages match a netlist that no
  synthesis made (r38). Sign-off's RTL comparison leaves 51 of 31,503
  points to random runs, as in 1.4.
- Release 1.5's APB registers are clocked 10.1 ps later than in 1.4 (the
  select's loads on `pclk`'s input buffer), more than the plan's estimate;
  the integration notes give the new arrival.
- Release 1.5's protocol asks the tester to hold `scan_clk` low for five
  `pclk` periods after each change and to run `pclk` around every change
  and for five periods after power-up (review rows R56, R57). A block that
  powers up in test mode without `pclk` can miss shift edges.
- Release 1.4's worst setup path launches from a register behind a clock
  gate, about 35 ps later than a free one; a later layout can take that
  back by balancing the gated branches against the free tree.
- DRC of release 1.4 ran on 244 of the 340 windows over 25 draws, every one
  clean. Of the 96 never drawn, 74 lie mostly over RAM columns, and 22 along
  the west edge, the north end of the bank channel and around the memory
  block's RAMs; 7 of those hold a spare group
  (`runs/r33_release_1v4_drc_windows.rst`).
- Release 1.3's memory domain at 1 GHz keeps release 1.2's +37.2 ps: the
  cause is the grade's timing repair after the clock tree, not a flow fault,
  so the ECO does not swap Vt there (`runs/r24_memory_domain_at_1ghz.rst`).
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
sign-off's early checks on the stitched design; the floorplan and scan
check, also on a bad input (a turned bank, a grown die and a strap beside a
reserved track) that must fail; and for the 1 GHz grade the bench at its
period and its early check on its placed and stitched design (synthesis,
placement, timing in all three modes and sign-off's early checks); for
release 1.3 the bench on the patched sources under both configurations, and
the controller bench on five seeds at each core period with every bad input
and the four-state simulation on the patched RTL; for release 1.5 its bench
under its configuration and the controller bench on its sources with its bad
inputs; and for release 1.6 its bench under its configuration, its early
check on its placed and stitched design with the clock gates and spare cells
in (release 1.4's flow, which 1.6's settings extend, so 1.4's own early
check is no longer run), the floorplan and scan check on it and on the 1 GHz
grade, and the reset-edge probe, also on release 1.5's RTL, where it must
fail.

`make signoff` rebuilds release 1.0 to GDS and runs its whole sign-off and
the project's own checks on it, then builds the 1.1 ECO on that layout and
does the same for it: clock skew and insertion, SLVT share, equivalence of
the final netlists, the simulations on the final netlists, the worst-path
report, the pin tables of the integration notes, the hand-off views of 1.1
and their check. It ends with `make GRADE=1ghz grade_signoff`, `make
GRADE=1v4 grade_signoff` and `make GRADE=1v6 grade_signoff`, which build the
1 GHz grade and releases 1.4 and 1.6 from synthesis to GDS on release 1.1's
pins and run the same for each, with its views, their check and the
comparison of its abstract with 1.1's (for 1.4 and 1.6 also the controller
bench on 50 seeds of its final netlist, select timing and the spare-cell
check, and for 1.6 the reset-edge probe).

The ECOs that release 1.6 does not build on stay in the tree outside `make
signoff`: release 1.3's two layouts (`make modes_signoff`, which runs the
controller bench on 50 seeds at each core period with its bad inputs,
builds both release 1.3 ECOs and runs for each its own checks, its
sign-off, its views and their check) and release 1.5's metal-only fix
(`make GRADE=1v5 grade_signoff`). They ran as part of `make signoff` at
commit 8df474d (r43), and their layouts were rebuilt to the same final DEFs
for r46. Release 1.6 takes their patches as its sources.
Other targets: `make synth`, `make place`, `make layout`, `make eco`,
`make views`, `make worst_paths`, `make path_classes`, `make picture`, each
also with `GRADE=1ghz`, `GRADE=1v4` or `GRADE=1v6`. Results go to `build/`.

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
| `constraints/` | SDC by mode; `1ghz/` sets the grade's core period and reads them; `occ/` and `1ghz_occ/` add release 1.3's select case analysis, `1v5/` release 1.5's APB select |
| `flow/` | one script per stage of the layout flow and of the ECO, the hand-off views, settings by stage, the grade's settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | view generator, own checks and reports |
| `tests/` | formal proofs of the mutant survivors (`formal/`), bad inputs of the own checks, the views check's top and its constraints (`cases/`, with `1ghz/` for the grade) |
| `eco/` | the release 1.1, 1.3, 1.5 and 1.6 patches, their lists of changed registers and pins, release 1.5's spare-cell connections, and their design descriptions for sign-off |
| `signoff/` | sign-off configurations of 1.0, 1.1, the 1 GHz grade, both 1.3 layouts, 1.4, 1.5 and 1.6, the locked limits, and the open rows (`pending`) |
| `runs/` | table of runs and their records |
| `design_1ghz.json` | design description of the 1 GHz grade for sign-off: release 1.1's sources, the bench at `+period_ns=1.0` |
