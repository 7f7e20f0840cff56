# Kimbolton-QM

Kimbolton-QM is the age-based buffer admission and eviction manager for one
slice of a deep-buffer router. It keeps the on-chip bytes, off-chip bytes and
head age of 1,024 virtual output queues, admits or drops one enqueue
descriptor and applies one dequeue event every core cycle, and, when on-chip
fill crosses a threshold, evicts the queues with the oldest heads to HBM in
2 KB bursts on the memory clock. It is hardened as one flat ASAP7 block,
`kimbolton_qm`, at 900 MHz, with 14 SRAM macros and three modes (func,
shift, capture).

![Routed layout](doc/layout.png)

The block is **signed off**: the whole sign-off run on the layout of commit
5786e9f ended `SIGNOFF PASS` (run r05 in `runs/`), the project's own checks
pass on the same layout, and `make signoff` repeated both from a clean
checkout. The RTL is frozen at commit c693f8f; later
RTL changes cite the report, review row or failing test that needs them.

## Targets and results

Figures are from run r05 (commit 5786e9f) unless the row says otherwise.
Slack is extracted, with 5% derates and the specification's uncertainties.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, func / shift / capture | >= 0 | +43.5 / +72.5 / +43.5 ps | sign-off slack |
| Hold, SS, func / shift / capture | >= 0 | +27.1 / +24.8 / +27.1 ps | sign-off slack |
| Hold, FF, func / shift / capture | >= 0 | +9.5 / +7.1 / +9.5 ps (estimate: RAM views typical only) | sign-off slack |
| Skew, clk_core / clk_mem, every mode | <= 80 ps | 20.7 / 7.2 ps (worst corner) | `make clock_report` |
| Insertion delay from the port, clk_core / clk_mem | <= 350 ps | 300.6 / 272.9 ps (shift, SS) | `make clock_report` |
| SLVT share | <= 32% of cells | 6.6% (3,647 of 54,938) | `make slvt_share` |
| Static IR drop per rail | <= 3% | 1.76% (12.3 mV at TT 0.70 V; estimate, RAM power as stated) | sign-off ir |
| Verdict latency | <= 10 cycles | 8 cycles | bench, workload |
| Throughput, arrival and dequeue every cycle | >= 100% | 100.0% | bench, workload |
| Line rate, 160-byte packets, uniform / incast | >= 100% | 104.3% / 106.7% | bench, linerate |
| Controller simulation | exact pulses, no short phase | passes | `make occ-sim` |
| Scan shift through all 16 chains | every chain | passes (9,800 elements) | `make scan-sim` |
| Placed cells | about 50,000 | 50,564 at placement (r03), 54,938 routed | runs |
| Utilization at the floorplan | 52% | 52.1% (54.5% routed) | runs |
| Die, core | 1.2:1 | 192.78 x 160.65 um, core 190.62 x 158.49 um | sign-off placement |
| DRC, LVS, routing | clean | 0 judged markers, LVS clean, 0 router violations | sign-off decks, routing |
| Coverage, lines / branches | >= 90% | 98.5% / 96.9% | sign-off coverage |
| Mutants, all / control | >= 85% / 70% | 90% / 85% | sign-off mutants |

## What is closed and what is open

Closed: specification, review table (R1 to R22) and integration notes in
`doc/`; reference model; RTL (frozen); the top-level bench, twelve runs;
controller, four-state and scan shift simulations; constraints for the
three modes; the flow to GDS; sign-off.

Open and weak points, each written down in `runs/r05_signoff_pass.rst`:

- The DRC deck ran on a sample of 68 of the die's 340 windows.
- All four RAMs have typical-only timing views, so fast-corner hold (+7.1
  ps), power and IR drop are estimates.
- Three mutants survive; one of them shows that the fifth entry of the
  dequeue queue was never used by any test.
- `make signoff` was run once from a clean checkout of commit 6f6b3a9: it
  rebuilt every stage to GDS, the project's own checks passed, and the
  sign-off command ended `SIGNOFF PASS` with the record check within 2% of
  `runs/signoff.csv` (20 of 20 figures).
- The integration notes list what the top level still has to supply (the
  M8 pitch that the drop check assumes, 20 um, and a port for the time
  base).

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks; the
controller, four-state and scan shift simulations, each also on a bad input
that must fail; the flow through scan stitching with timing in all three
modes; equivalence of the synthesized and placed netlists with the RTL;
sign-off's early checks on the stitched design; and the floorplan and scan
check, also on a rotated macro that must fail.

`make signoff` rebuilds everything to GDS and runs the whole sign-off and
the project's own checks on the final layout (clock skew and insertion,
SLVT share, equivalence of the final netlist, the simulations on the final
netlist). Other targets: `make synth`, `make place`, `make layout`, `make
picture`. Results go to `build/`.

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
