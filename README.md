# Bracer-ECC

Bracer-ECC is the chipkill read-data decoder of one DDR5 channel, placed between the PHY and
the coherent fabric. It takes each BL16 read burst from the DFI, corrects it with a
Reed-Solomon code over GF(2^8) (RS(10,8) per subchannel, or RS(20,16) over both subchannels
in lockstep after a device is spared), retries a failed burst with the suspect device from its
error history as an erasure, and returns 64-byte lines with an ID and a status. The block is
`bracer_ecc`, flat, on ASAP7 at 1.0 GHz, with ten 64x64 retry macros and eight 256x32 history
macros. The hand-offs are drop-ins for one another in the same outline and pins:

| Product | Channel | Lanes, rate | Release | Views |
|---|---|---|---|---|
| release 1.3 | DDR5-5600, 44.8 GB/s | 3, 48 B per cycle | commit b629d50 | `views/eco2/` |
| release 2.1, the four-lane derivative with spare cells | DDR5-6400, 51.2 GB/s | 4, 64 B per cycle up to 53 cycles of DFI arrival time | commit c7639e9 (layout scripts at b79b0a3); `derivative/6400/`, `derivative/6400-spare/` | `views/6400-spare/` |
| release 2.0, kept | DDR5-6400, 51.2 GB/s | as release 2.1 | commit a3f1b49 (layout), `derivative/6400/` | `views/6400/` |

![routed layout of release 2.1: cells in grey, signal routing on M2 to M7, macros outlined, spare-cell groups in cyan; power not drawn](doc/routed_6400_spare.png)

**Release 2.1** is release 2.0's RTL laid out again with 82 groups of spare cells (1,366 cells,
192.7 um2) and decap fill, so that a logic fix after tape-out can be made in metal alone
(runs/spare-1.rst, specification section Spare cells and decap fill). Every core site outside
the macros lies within 19.3 um of a spare of every type (`make check-spares`, at most 20), and
every spare keeps its master and place from placement to the final layout. The spare flops sit
in the scan chains behind their group's clock gate, whose functional enable is tied high, since
tied low it left 142 endpoints unconstrained at sign-off. The gaps hold 53,632 decap cells
(10,775 um2) and 42,850 fillers. `signoff run signoff/bracer_ecc_6400_spare.toml --record` on
the working build gave `SIGNOFF PASS bracer_ecc_6400_spare: 29 passed`, with every own check,
view check, drop-in, lane, spare and parent check passing: setup `func` +51.3 ps and `shift`
+510.4 ps at SS, hold +10.4 ps at FF, standard-cell leakage 0.329 mW at SS. Release 2.1 is commit c7639e9.
`make signoff` from a clean checkout of it (empty HOME, JOBS=8, 184 minutes) gave `SIGNOFF PASS`
for `bracer_ecc` (30 passed), `bracer_ecc_eco1` (31), `bracer_ecc_eco2` (31), `bracer_ecc_6400`
(30) and `bracer_ecc_6400_spare` (30), with every own, view, drop-in, lane, spare, rate and
parent check passing. `signoff run signoff/bracer_ecc_6400_spare.toml --release` on that clean build passed (`SIGNOFF PASS bracer_ecc_6400_spare: 30 passed`) in 17 minutes. Release 2.1 is signed off and is the hand-off for DDR5-6400
channels; its views are in `views/6400-spare/`. The same release
measured the derivative's rate claims (`make bench-6400-rate`) and corrected two of them
(design review D-10, D-11).

**Release 2.0** is the four-lane derivative for DDR5-6400 channels (runs/derivative-1.rst,
specification section Four-lane derivative). Its RTL is release 1.1's with
`derivative/6400/rtl.patch`: the fixed four-lane scheduler and a copy-valid bit in the slot
table, so that the egress waits for a late history copy and never reads a stale one. It is laid
out by the whole flow in `build/6400/`, with release 1.3's outline and pins read from release
1.3's abstract, a leakage recovery stage and a repair stage after routing. The twelve locked
runs at `+lanes=4` read 64.0 GB/s in both workloads, first pass 9 and retry 19 cycles, and clean
reads at the longest arrival time of 64 cycles give 54.78 and 53.94 GB/s. `signoff run
signoff/bracer_ecc_6400.toml` on the working build of commit a3f1b49 gave `SIGNOFF PASS
bracer_ecc_6400: 28 passed`, with every own check, view check, drop-in check and parent check
passing, and `--release` on the same build passed (30 passed) in 22 minutes. `make signoff`
from a clean checkout of commit a1fe76b (empty HOME, JOBS=6, 144 minutes) gave `SIGNOFF PASS
bracer_ecc: 30 passed`, `SIGNOFF PASS bracer_ecc_eco1: 31 passed`, `SIGNOFF PASS
bracer_ecc_eco2: 31 passed` and `SIGNOFF PASS bracer_ecc_6400: 30 passed`, with every own check,
view check, drop-in check and parent check passing. Release 2.0 is signed off; its views are in
`views/6400/`. The late-copy hold check (`make check-late-copy-hold`) came after that commit and
was run on the working build.

**Release 1.3** is commit b629d50: release 1.2's routed layout with its leakage recovered by an
ECO (`eco/leakage/`, runs/power-1.rst). 59,831 cells change to a higher Vt in their own footprint
where their paths keep release 1.2's worst setup slack plus a 6 ps band, and 8 surplus hold cells
leave the lookup stems and 8 get smaller; no cell is added or moved, and the clock tree is
untouched. Standard-cell leakage falls from 0.910 to 0.290 mW at SS (-68%) and from 0.096 to
0.027 mW at TT, setup in `func` at SS rises from +32.5 to +35.3 ps and hold at FF from +9.7 to
+10.1 ps, and every port group keeps its margin or 30 ps. The final netlist is proved equal to
release 1.2's. `make signoff` from a clean checkout of commit b629d50 gave `SIGNOFF PASS
bracer_ecc: 30 passed`, `SIGNOFF PASS bracer_ecc_eco1: 31 passed` and `SIGNOFF PASS
bracer_ecc_eco2: 31 passed`, with every own check, view check, margin check and parent check
passing on all three layouts, in 114 minutes, and `signoff run signoff/bracer_ecc_eco2.toml
--release` on that build passed in 27 minutes (runs/power-1.rst). Release 1.3 is signed off and
is the hand-off for DDR5-5600 channels; its views are in `views/eco2/`.

**Release 1.2** is commit 225ba8a: release 1.1's routed layout, unchanged, with hand-off views
that a parent can use. The LEF keeps every signal pin and supply strap clear of its
obstructions, and Liberty views of the `shift` mode stand beside those of `func`
(runs/views-1.rst). `make check-parent` places the block from its views in a parent, routes
to every pin, joins its supply straps and times both modes; it fails on release 1.1's views
and passes on release 1.2's. `make signoff` from a clean checkout of commit 225ba8a gave
`SIGNOFF PASS bracer_ecc: 30 passed` and `SIGNOFF PASS bracer_ecc_eco1: 31 passed`, with every
own check, view check and parent check passing on both layouts, in 62 minutes, and
`signoff run signoff/bracer_ecc_eco1.toml --release` on that build passed in 22 minutes
(runs/views-1.rst). Release 1.2 is signed off; its views are in `views/eco1/`.

**Release 1.1** is commit a3843db: release 1.0's routed layout with one
functional ECO, which makes IRQ_STATUS[4] see log entries lost in consecutive `mclk` cycles
(`eco/lost-irq/`, runs/eco-1.rst). The ECO adds 11 cells by script and moves, removes or
resizes none. Its clean `make signoff` and `--release` passed (runs/eco-1.rst).

**Release 1.0** is commit cffcd82. Its RTL, testbench and layout scripts are unchanged since,
so `make` still rebuilds its database. `make signoff` from a clean checkout of it gave
`SIGNOFF PASS bracer_ecc: 30 passed` in 28 minutes, and `--release` passed on the same commit
(runs/release-1.rst).

## Targets of release 2.1

Figures of run spare-1 (working build of commit b79b0a3), against
`signoff/bracer_ecc_6400.limits.toml` and the release's own targets.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 64.0 GB/s | 64.0 GB/s in both workloads | bench at `+lanes=4`, sign-off |
| First-pass latency, with a retry | at most 10, at most 24 cycles | 9, 19 | bench `+test=latency`, sign-off |
| Setup, every mode at SS with 5% OCV and 30 ps | met | func +51.3 ps, shift +510.4 ps, `scan_en` margin 4,535.3 ps in the shift views | sign-off, `make check-liberty` |
| Hold at SS and FF with 8 ps | met | FF +10.4 ps, SS +31.2 ps | sign-off |
| Port budgets | met in both modes | least setup margin 44.4 ps (AHB out), least hold 17.7 ps (AHB in); table beside release 2.0's in doc/integration.rst | `make check-liberty` |
| Drop-in | pins, layers, M9 straps equal to release 1.3's | equal (1,331 pins, 94 straps); parent check passes in release 1.3's parent | `make check-dropin`, `make check-parent` |
| Spare reach | every type within 20 um of every core site outside the macros and halos | at most 19.28 um (`hclk` gate), 18.68 um for the other types | `make check-spares` |
| Spares kept | every spare's master and place unchanged from placement to final | 1,366 of 1,366 unchanged | `make check-spares` |
| Standard-cell leakage at SS | at most 0.40 mW, spares counted | 0.329 mW (0.982 before recovery; spares 0.004); TT 0.032 mW | `make check-leakage` |
| Leakage at TT, macros included | at most 2.40 mW | 2.351 mW | sign-off (goals) |
| SLVT share of instances | at most 32% | 0.24% | `make check-vt` |
| Flops behind clock gates | at least 90% | 98.44% (the spare flops counted) | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 8.12% (2.355 against 29.008 mW, TT) | `make check-idle-power` |
| Static IR drop per rail | at most 2% | 1.29% (VSS), 1.20% (VDD) | sign-off |
| DRC and LVS | clean | clean, with the decap fill | sign-off |
| Scan shift through all 16 chains | every chain, spare flops in them | 16 of 16 (858 or 856 flops on `mclk`, 499 on `hclk`) | `make check-scan` |
| Four-state control outputs after each reset | never unknown | none unknown (on the RTL) | `make check-xprop` |
| Cells | under the locked ceiling of 100,000 | 61,296 in the synthesis netlist with the spares, 70,494 placed instances, 77,500 cells at sign-off | runs/spare-1.rst |
| Outline | release 1.3's, not sized again | 47.6% starting utilization, 48.2% with the spares, 53.2% placed | runs/spare-1.rst |
| Routability | no overflow, lane band and R2/R7 channels read | no overflow, no router violation, lane tiles at most 51.7% | `make congestion-map` |
| Rate against retry share and history changes | recorded beside the specification's bound | 13 runs, figures in runs/spare-1.rst; two claims corrected | `make bench-6400-rate` |
| Mutants, coverage | 26 of 30, 14 of 20 in control; 90% | 27 of 30, 19 of 20; 100% and 100% | sign-off |

## Targets of release 2.0

Figures of run derivative-1 (commit a3f1b49), against `signoff/bracer_ecc_6400.limits.toml` and
the release's own targets.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 64.0 GB/s | 64.0 GB/s in both workloads | bench at `+lanes=4`, sign-off |
| Rate at the longest DFI arrival time (64 cycles) | at least 51.2 GB/s with clean reads | 54.78 (normal), 53.94 (lockstep); every read retried 32.11 and 32.00, which the lanes limit | `make bench-6400-arrival` |
| First-pass latency | at most 10 cycles | 9 | bench `+test=latency`, sign-off |
| Latency with a retry | at most 24 cycles | 19 | bench `+test=latency`, sign-off |
| Late history copy | never read stale, within the bounds | copy one cycle late: all twelve runs pass (release 1.1 at four lanes fails `copy_before_fetch`); 13 cycles late: the hold rises at every corner, no stale copy | `make check-late-copy`, `make check-late-copy-hold` |
| Setup, every mode at SS with 5% OCV and 30 ps | met | func +49.5 ps, shift +508.8 ps, `scan_en` margin 4,101.6 ps in the shift views | sign-off, `make check-liberty` |
| Hold at SS and FF with 8 ps | met | FF +9.0 ps, SS +29.8 ps | sign-off |
| Port budgets | met in both modes | least setup margin 49.0 ps (AHB out), least hold 19.5 ps (AHB in); table beside release 1.3's in doc/integration.rst | `make check-liberty` |
| Drop-in | pins, layers, M9 straps equal to release 1.3's | equal (1,331 pins, 94 straps) | `make check-dropin`, `make check-parent` |
| Standard-cell leakage at SS | at most 0.40 mW | 0.315 mW (0.954 before recovery); TT 0.030 mW | `make check-leakage` |
| Leakage at TT, macros included | at most 2.40 mW | 2.349 mW | sign-off (goals) |
| SLVT share of instances | at most 32% | 0.21% | `make check-vt` |
| Flops behind clock gates | at least 90% | 98.41% | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 5.60% (1.546 against 27.630 mW, TT) | `make check-idle-power` |
| Static IR drop per rail | at most 2% | 1.28% (VSS), 1.20% (VDD) | sign-off |
| DRC and LVS | clean | clean | sign-off |
| Scan shift through all 16 chains | every chain | 16 of 16 (846 or 847 flops on `mclk`) | `make check-scan` |
| Four-state control outputs after each reset | never unknown | none unknown | `make check-xprop` |
| Cells | under the locked ceiling of 100,000 | 59,948 at synthesis, 68,774 placed instances, 73,181 cells at sign-off | runs/derivative-1.rst |
| Outline | release 1.3's, not sized again | die 258.984 x 120.150 um; 47.6% starting, 52% placed utilization | runs/derivative-1.rst |
| Routability | no overflow, the lane band and R2/R7 channels read | no overflow, no router violation, no tile of the lane band or channels over 80% | `make congestion-map` |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | sign-off, `make test` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off |

## Targets of release 1.3

Figures are those of release 1.3 (run power-1), with release 1.2's in parentheses where they
differ; releases 1.1 and 1.2 share one layout (runs eco-1 and views-1). Figures marked
"sign-off" are recorded in runs/signoff.csv for each configuration.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 48.0 GB/s | 48.0 GB/s, no margin (three lanes give 48 B per cycle) | bench `+test=workload_normal`, `+test=workload_lockstep`, sign-off |
| First-pass latency | at most 10 cycles | 10 (lockstep), 9 (normal) | bench `+test=latency`, sign-off |
| Latency with a retry | at most 24 cycles | 21 (lockstep), 19 (normal) | bench `+test=latency`, sign-off |
| Setup, every mode at SS with 5% OCV | met | func +35.3 ps (+32.5), shift +569.1 ps (+611.7), `scan_en` +4,319 ps in the shift views (+4,719) | sign-off, runs/power-1.rst, runs/closure-1.rst |
| Hold at SS and FF | met | FF +10.1 ps (+9.7), SS +26.9 ps (+26.5) | sign-off, runs/power-1.rst |
| Port budgets (DFI 550 ps, lookup 400 ps, return 450 ps, AHB 40%) | met; in release 1.3 each group keeps release 1.2's margin or 30 ps | least setup margin 40.8 ps (lookup; 43.2), least hold margin 17.5 ps (AHB in; 13.5); all 34 groups of both modes at their floor or above | `make check-liberty`, `make eco-leakage-margins`, doc/integration.rst |
| Standard-cell leakage, release 1.3 | at least 40% below release 1.2's at SS, lower at TT | SS 0.290 mW (0.910), 68.1% lower; TT 0.027 mW (0.096) | `make check-leakage`, runs/power-1.rst |
| Static IR drop per rail | at most 2% | 1.33% at the worst rail (1.34%; 16 um pads in rows 50 um apart) | sign-off, runs/power-grid.rst |
| Flops behind clock gates | at least 90% | 98.38% (12,689 of 12,898; 1.0: 98.39%) | `make check-gating` |
| Four-state control outputs after each reset | never unknown | none unknown | `make check-xprop` |
| Scan shift through all 16 chains | every chain | 16 of 16 on the routed netlist (chain 4 830 flops, chain 15 463) | `make check-scan` |
| SLVT share of instances | at most 32% | 0.18% (0.35%) | `make check-vt` |
| Idle standard-cell power | at most 15% of full load | 6.88% (1.901 mW against 27.649 mW, TT; 6.89%) | `make check-idle-power` |
| Outline | landscape, about 2.2:1, 46% starting utilization, fixed at RTL freeze | die 258.984 x 120.150 um (31,117 um2), core 2.20:1, 46.0% | sign-off (goals), runs/lanes.rst |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | sign-off (routing) |
| Size | 66,294 placed instances (measured, doc/plan.rst) | 66,294 placed (lanes-3), 71,267 cells routed without fill and taps (71,275) | runs/lanes.rst, runs/power-1.rst |
| Withdrawn 64x256 in a netlist, database or view | none | none | `make ci-flow`, `make handoff` |
| Hand-off views against the layout | LEF, Liberty, netlist, SPEF and SDC agree | all agree; Liberty of both modes within 1.35 ps (1.16 ps) | `make eco-leakage-checks`, `make check-views` |
| Views in a parent | every pin reached, supplies joined, every timed pin with its arcs in both modes | 1,329 pins reached, 0 open nets, 0 router violations, 94 of 94 straps joined, 0 pins without arcs (1.1: 1,329 pins unreached, 94 straps unjoined, `scan_en` without arcs in shift) | `make check-parent`, runs/views-1.rst |
| DRC and LVS | clean | clean | sign-off |
| ECO of release 1.1 | start cells kept, few cells added | 11 added, none moved, removed or resized, 35 nets rerouted | sign-off (frozen, goals) |
| ECO of release 1.3 | function, ports, pins, outline, placement and clock tree kept | 0 added, 0 moved, 8 hold cells removed, 59,831 Vt swaps and 8 smaller hold cells, 30 nets rerouted; netlist proved equal to release 1.2's | sign-off (frozen, goals), `make eco-leakage-equiv` |
| Lost log entries (IRQ_STATUS[4]) | set by every loss | set in all 16 cases of `lost_entries` (1.0: missed in 8) | bench `+test=registers,lost_entries`, runs/eco-1.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off |

## Use

The project needs the `signoff` command installed on the machine, the ASAP7 platform under
`$FLOW_HOME`, OpenROAD, Yosys, KLayout, Verilator and Python 3, and the tools named in
[tools/](tools/README.rst), which lists their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: model tests, lock, design, bench, coverage and mutants in `signoff`, lock, design and bench of the configurations of releases 1.1 to 1.3, lock, design, bench and mutants of release 2.0, the parent check of the committed views of releases 1.2, 1.3, 2.0 and 2.1, the flow through detailed placement with its constraint, floorplan and macro-list checks, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, and the own checks |
| `make place` | synthesis and the layout flow through detailed placement, in `build/flow/` |
| `make final gds views` | clock trees, routing, fill, the GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | the whole sign-off of every layout: layout to GDS and views, the own checks on the routed design, the view checks and `signoff run` for release 1.0, the same for the ECO of releases 1.1 and 1.2 (`make eco-signoff`), for release 1.3 (`make eco-leakage-signoff`), for release 2.0 (`make derivative-signoff`) and for release 2.1 (`make spare-signoff`), then `make handoff` |
| `make eco` | the layout of releases 1.1 and 1.2: the patches of `eco/lost-irq/` applied to a copy, its synthesis, the ECO script on release 1.0's routed database, the GDS and the views, in `build/eco/lost-irq/` |
| `make eco-checks` | the own checks, leakage, view checks and parent check on the lost-irq ECO's layout |
| `make eco-leakage` | the layout of release 1.3: the leakage ECO on release 1.2's routed database, the GDS and the views, in `build/eco/leakage/` |
| `make eco-leakage-checks` | the own checks, leakage against release 1.2's, view checks, parent check, port margins against release 1.2's and the netlist's equivalence with release 1.2's, on release 1.3 |
| `make check-leakage` | standard-cell leakage at SS and TT by Vt flavour, unit and setup slack, beside idle and full-load power |
| `make eco-bench-lanes4` | the patched bench against a four-lane copy of the patched RTL |
| `make check-views` | the hand-off views against the routed layout: LEF, the Liberty of both modes at both corners, the netlist's equivalence with the RTL, SPEF and each mode's SDC, and the parent check |
| `make check-parent` | the LEF and Liberty views in a parent floorplan: ports on the interface edges, the M9 straps on the block's, routing to every pin, timing of both modes at SS and FF |
| `make handoff` | the views, the parent check's summary, the idle-power figure and the macro-list check of release 1.0's layout in `build/handoff/`, of release 1.2's in `build/eco/lost-irq/handoff/`, of release 1.3's in `build/eco/leakage/handoff/` and of releases 2.0 and 2.1 in `build/6400/handoff/` and `build/6400-spare/handoff/`, with their checksums |
| `make bench-lanes4` | the bench against a four-lane copy of the RTL |
| `make derivative` | release 2.0: the patches of `eco/lost-irq/` and `derivative/6400/` applied to a copy, the whole flow with the leakage and repair stages, the GDS and the views, in `build/6400/` |
| `make derivative-checks` | the own checks, view checks, parent check, drop-in and lane checks, slack histograms, congestion map, the runs at 64 cycles and the late-copy check on release 2.0 |
| `make bench-6400-arrival` | both workloads with every burst 64 cycles after its lookup, clean and with every read retried |
| `make check-late-copy` | the bench on copies of the RTL with the history copy one cycle late |
| `make check-late-copy-hold` | the bench on a copy of release 2.0's RTL with the copy 13 cycles late and counters, plus a run that resets `mclk` in a late-copy hold |
| `make spare` | release 2.1: release 2.0's patched RTL, the whole flow with the spare, port-buffer, repair, leakage and repair stages and decap fill, the GDS and the views, in `build/6400-spare/` |
| `make spare-checks` | the own checks, view checks, parent, drop-in, lane and spare checks, congestion map, slack histograms and the rate runs on release 2.1 |
| `make check-spares` | every spare type's reach over the core sites of the placed and final layouts, and every spare unchanged between them |
| `make bench-6400-rate` | the derivative's rate with a share of the reads retried and with a share of history changes, beside the specification's bound |
| `make own-checks` | clock-gated flop share, SLVT share, four-state reset check, scan shift through all chains |
| `make model` | the reference model's tests and the two protocol models (needs Debian's `rumur`) |
| `make cases` | regenerates the bench's directed cases in `tests/cases/` |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs
changes, not its date.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macro/` holds the macro models |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `model/` | the Python reference model, the case generator and the Murphi protocol models |
| `tests/cases/` | directed cases written by `model/gen_cases.py` |
| `flow/` | constraints by mode (`flow/sdc/`), layout scripts and settings, make fragments |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes, pictures |
| `views/` | the LEF and the SS and FF Liberty of both modes, written by `make views` from release 1.0's layout; those of the lost-irq ECO's layout (release 1.2) in `views/eco1/`, those of release 1.3 in `views/eco2/`, those of release 2.0 in `views/6400/` and those of release 2.1 in `views/6400-spare/` |
| `eco/` | each ECO's RTL and testbench patches and its design description, or its settings |
| `derivative/6400/` | release 2.0: its RTL patch, design description, leakage settings and the patches of its own bench checks |
| `derivative/6400-spare/` | release 2.1: the spare settings, its leakage settings and the rate runs' bench patch |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a particular tool |

## Open items

- `signoff run signoff/bracer_ecc_6400.toml --release` (release 2.0) was run on the working
  build, not on the clean checkout's build. Release 2.1's ran on the clean build.
- A comment in `derivative/6400-spare/spares.tcl` says the timer reports the spare flops
  unclocked with the gate's enable tied low; the run found the flops' neighbours' scan inputs
  and the scan outputs behind them unconstrained instead (runs/spare-1.rst).
- Release 2.0's cells and macros take 47.6% of release 1.3's core at the start, above the 46%
  that sized that outline at RTL freeze. The outline is kept so that the derivative stays a
  drop-in (doc/design_review.rst, DR-14 and D-1).
- The four-lane rate is 64 B per cycle only while bursts arrive within 53 cycles of their lookup
  (52 in lockstep); at 64 cycles clean reads give 53.9 to 54.8 GB/s, but a twentieth of the
  reads retried already gives 50.2 to 50.3 GB/s, below the channel's 51.2, and a fifth 46.5 to
  48.0 GB/s. With a fifth retried the channel's rate holds up to 52 cycles. Changes spread over
  the history tables held the rate at every share measured (54.6 GB/s with every return
  queueing one); on one table it holds up to a share of 0.125 with no margin. The runs use one
  seed, and change runs in lockstep or at 64 cycles were not made (runs/spare-1.rst, D-10, D-11).
- Release 2.1's spare flops are clocked in `func` (their gates' functional enable is tied high,
  see above), which raises idle power from 5.60% to 8.12% of full load. The `hclk` spares cover
  the register column and the region where release 2.0 placed its `hclk` registers; the reach
  check does not trace this layout's `hclk` registers. No metal-only change has been made with
  the spares, and the four-state check runs on the RTL, which has no spares.
- The decap cells have no Liberty view in the kit, so their leakage and capacitance are in no
  power, timing or IR figure.
- The late-copy hold of release 2.0 never rises in the locked runs, since the copy margin is one
  cycle. `make check-late-copy-hold` raises it with the copy 13 cycles late, at every corner,
  but a reset that cuts a long hold while the copy is still on its way is not covered, and its
  corner with `rr_ready` low rests on one cycle.
- The locked bench's `resets` run sends no DFI burst in the first cycle after `mrst_n` rises.
  Release 2.0's own run `late_copy_reset` (in `make check-late-copy-hold`) does, and checks that
  it is ignored.
- The lanes are not fenced; lane 2 centres 3.3 um inside its quarter in release 2.0 and 2.8 um
  in release 2.1.

- Release 1.3 meets 48.0 GB/s with no margin, and its lockstep first pass sits on its 10-cycle
  bound, because three lanes come nearest the planned instance count (runs/lanes.rst).
  Release 2.0 serves the faster channel.
- Release 1.3's slot table has no copy-valid bit. The assertion `copy_before_fetch` holds in
  every run, and the margin in the worst case is 1 cycle in normal mode and 3 in lockstep
  (doc/design_review.rst, F1, M1 and T1). Release 2.0 adds the bit.
- Release 1.0 keeps its IRQ_STATUS[4] fault (closed in release 1.1, below), so `make bench-lanes4`
  on the frozen RTL still fails `+test=latency`.
- The macro views are the kit's abstract models with typical tables only, so macro timing,
  power and IR drop are estimates (doc/integration.rst).
- Leakage recovery stops at the 6 ps band over release 1.2's worst setup: 0.149 mW of the
  0.290 mW left at SS sits on cells within 50 ps of their limit, and 0.051 mW in the clock tree
  and gates, which are kept (runs/power-1.rst).
- The stem of the worst lookup path keeps its two hold cells, since without them its hold path
  to the slot table would fall below the lookup inputs' margin (runs/power-1.rst).
- The parent check applies the router's rules and the obstruction overlap only. It does not
  analyse the parent's IR drop, and `make check-lef` does not read the kit's end-of-line and
  corner rules. The views' clock-pin arcs are checked for presence, not value (runs/views-1.rst).

## Closed items

- A four-lane build had no copy-valid bit, and a history copy one cycle late made the fetch read
  a stale copy (`copy_before_fetch` fails on release 1.1's RTL at four lanes). Release 2.0 waits
  for the copy (`make check-late-copy`).
- The lost-irq ECO's views were not remade when release 1.0's database was remade in an
  existing build, because its sub-make took that database as old. It now takes the database's
  stage digest as old, so the views follow the database.
- The README named releases by tags, which a fresh clone does not hold. Releases are named by
  their commits.

- Release 1.2 had no leakage recovery and kept more hold cells on the lookup stems than it
  needed. Release 1.3 swaps 59,831 cells to a higher Vt and takes 8 hold cells off the stems
  and makes 8 smaller, with leakage at SS 68% lower (runs/power-1.rst).

- IRQ_STATUS[4] (log entries lost) came from a one-bit Gray count in release 1.0, so two losses in
  consecutive `mclk` cycles could leave it unset. Release 1.1 widens the count to two bits by an
  ECO; `lost_entries` passes in all 16 cases and `make eco-bench-lanes4` passes every run
  (runs/eco-1.rst).
- The LEF obstructed the whole die on M1 to M9, over the pins and supply straps too, and the
  Liberty views covered `func` only, so `scan_en` had no arc. Release 1.2 writes a LEF with each
  pin and strap clear and Liberty views of `shift`, and `make check-parent` routes to every pin
  and times both modes in a parent (runs/views-1.rst).
