# Bracer-ECC

Bracer-ECC is the chipkill read-data decoder of one DDR5 channel, placed between the PHY and
the coherent fabric. It takes each BL16 read burst from the DFI, corrects it with a
Reed-Solomon code over GF(2^8) (RS(10,8) per subchannel, or RS(20,16) over both subchannels
in lockstep after a device is spared), retries a failed burst with the suspect device from its
error history as an erasure, and returns 64-byte lines with an ID and a status. The block is
`bracer_ecc`, flat, on ASAP7, with ten 64x64 retry macros and eight 256x32 history macros.
It is delivered as one hard block for each channel speed. Release 1.4 has three decode lanes
(48 B per cycle), and releases 2.0, 2.2 and 3.1 have four (64 B per cycle up to 53 cycles of
DFI arrival time). Releases 2.0, 2.2 and 3.1 keep release 1.3's outline and pins, so each is a
drop-in for the others.

<img src="doc/routed_7200.png" width="640" alt="routed layout of release 3.1">

*Routed layout of release 3.1, the DDR5-7200 grade at 0.9 ns: cells in grey, signal routing on M2 to
M7, macros outlined, spare-cell groups in cyan, power not drawn.*

## Products

| Release | Channel | mclk | Commit | Views | Sign-off configuration | State |
|---|---|---|---|---|---|---|
| 1.4 | DDR5-5600 | 1.0 ns | 8171e06 | `views/eco3/` | `signoff/bracer_ecc_eco3.toml` | signed off, hand-off |
| 2.2 | DDR5-6400 | 1.0 ns | 8171e06 | `views/6400-spare/` | `signoff/bracer_ecc_6400_spare.toml` | signed off, hand-off |
| 3.1 | DDR5-7200 | 0.9 ns | 8171e06 | `views/7200/` | `signoff/bracer_ecc_7200.toml` | signed off, hand-off; one view figure 3.00 ps off (`signoff/pending`) |
| 2.0, kept | DDR5-6400 | 1.0 ns | a3f1b49 (layout), signed off at a1fe76b | `views/6400/` | `signoff/bracer_ecc_6400.toml` | signed off, kept as built |
| 1.3 | DDR5-5600 | 1.0 ns | b629d50 | `views/eco2/` | `signoff/bracer_ecc_eco2.toml` | signed off, replaced by 1.4: a lockstep lookup's copy can take a change queued after its acceptance |
| 2.1, 3.0 | DDR5-6400, DDR5-7200 | 1.0, 0.9 ns | c7639e9, 84ba6c0 | at those commits | at those commits | signed off, replaced by 2.2 and 3.1 for the same reason |

Releases 1.4, 2.2 and 3.1 keep a history change queued after a lookup's acceptance out of the
lookup's copy in lockstep too (Bracer-ECC interface, section Where requests meet). Release 1.4
is an ECO on release 1.3's routed database, and releases 2.2 and 3.1 are laid out again by the
flows of releases 2.1 and 3.0 (run later-1).

What each release changed, its runs and its full target tables are in
[Bracer-ECC releases](doc/releases.rst).

## Targets

Limits are each configuration's locked limits and the release's own targets. The figures are
from run later-1, on the working build of commit 8171e06; a clean checkout of that commit with
an empty HOME rebuilt the same layouts and views (run later-1). Macro timing, power and IR rest
on typical-only abstract models and are estimates.

| Target | Limit | Release 1.4 | Release 2.2 | Release 3.1 | Check |
|---|---|---|---|---|---|
| Read rate, both workloads | at least 48.0 / 64.0 / 71.1 GB/s | 48.0 GB/s, no margin | 64.0 GB/s | 71.11 GB/s | bench, sign-off |
| First-pass latency | at most 10 cycles | 10 (lockstep), 9 (normal) | 9 | 9 | bench, sign-off |
| Latency with a retry | at most 24 cycles | 21 (lockstep), 19 (normal) | 19 | 19 | bench, sign-off |
| Setup, every mode at SS, 5% OCV, 30 ps | met at mclk 1.0 / 1.0 / 0.9 ns | func +31.2 ps, shift +570.4 ps | func +33.3 ps, shift +525.9 ps | func +29.2 ps, shift +325.0 ps | sign-off |
| Hold at SS and FF, 8 ps | met | FF +10.1 ps, SS +26.9 ps | FF +8.1 ps, SS +32.7 ps | FF +9.4 ps, SS +26.8 ps | sign-off |
| Port budgets | met in both modes | least setup 40.3 ps (lookup), least hold 17.5 ps (AHB in), each group within 0.3 ps of release 1.3's | least setup 40.2 ps (lookup), least hold 17.2 ps (AHB in) | least setup 40.0 ps (DFI in), least hold 24.4 ps (return out) | `make check-liberty`, `make eco-later-margins` |
| Standard-cell leakage at SS | at least 40% below release 1.2's / at most 0.40 / 0.60 mW | 0.291 mW, 68.1% below release 1.2's 0.910 | 0.345 mW, spares counted | 0.372 mW, spares counted | `make check-leakage` |
| Leakage at TT, macros included | below 2.4146 / 2.40 / 2.45 mW | 2.347 mW | 2.353 mW | 2.354 mW | sign-off goals |
| SLVT share of instances | at most 32% | 0.18% | 0.34% | 0.03% | `make check-vt` |
| Flops behind clock gates | at least 90% | 98.38% | 98.44% | 98.45% | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 6.87% | 9.24% | 8.96%, power bench at 1.0 ns | `make check-idle-power` |
| Static IR drop per rail, macros at 1.5/1.2 mW (3.1: 1.67/1.34) | at most 2% | 1.33% at the worst rail | 1.31% (VSS), 1.21% (VDD) | 1.44% (VSS), 1.34% (VDD) | sign-off |
| DRC and LVS | clean | clean | clean, with the decap fill | clean, with the decap fill | sign-off |
| Scan shift through all 16 chains | every chain | 16 of 16 | 16 of 16, spare flops in them | 16 of 16, spare flops in them | `make check-scan` |
| Control outputs after each reset | never unknown | none unknown | none unknown (on the RTL) | none unknown (on the RTL) | `make check-xprop` |
| Outline | 46% at about 2.2:1, then release 1.3's | die 258.984 x 120.150 um, core 2.20:1, 46.0% | release 1.3's, 47.5% starting | release 1.3's, 48.2% starting | sign-off goals, `make check-dropin` |
| Drop-in and parent check | pins and M9 straps of release 1.3 | LEF equal to release 1.3's, parent check passes | equal (1,331 pins, 94 straps), parent check passes | equal, parent check at 0.9 ns passes | `make check-dropin`, `make check-parent` |
| Spares | every type within 20 um, kept to the end | not a target | at most 19.28 um, 1,366 of 1,366 kept | at most 18.68 um, 1,389 of 1,389 kept | `make check-spares` |
| Cells | under 100,000 | 71,295 at sign-off | 75,853 at sign-off | 79,214 at sign-off | sign-off |
| Mutants, coverage | 26 of 30, 14 of 20 in control, 90% | 27 of 30, 19 of 20, 100% and 100% | 27 of 30, 19 of 20, 100% and 100% | 28 of 30, 19 of 20, 100% and 100% | sign-off |
| A later history change kept out of a lookup's copy | the interface's rule | the later-change run passes, and fails on release 1.3's RTL | the same against release 2.1's RTL | the same against release 3.0's RTL | `make eco-later-bench`, `spare-later-bench`, `grade-later-bench` |

## Closed and open

Closed:
- IRQ_STATUS[4] sees log entries lost in consecutive `mclk` cycles (release 1.1).
- The LEF keeps pins and straps clear, and `shift` has Liberty views (release 1.2).
- Leakage at SS is 68% lower, and 8 surplus stem hold cells are removed (release 1.3).
- Four lanes wait for a late history copy (copy-valid bit, release 2.0).
- The lost-irq ECO's views follow a remade database, and releases are named by commits.
- Release 3.0 (DDR5-7200, 0.9 ns) and its copy margins (run grade-1).
- A history change queued after a lookup's acceptance never reaches the lookup's copy, in lockstep too: releases 1.4, 2.2 and 3.1 (run later-1, design review H-1). On the working build of 8171e06, whose final DEF, views and netlists a clean checkout with an empty HOME rebuilt byte for byte: SIGNOFF PASS bracer_ecc_eco3 (30 passed), SIGNOFF PASS bracer_ecc_6400_spare (29), SIGNOFF PASS bracer_ecc_7200 (29).
- The interface states when a position counts as corrected, what the retry bit and a history-write entry mean, when a counter counts, what restarts set no IRQ_STATUS bit, that STATUS[1] stays up while a change drains, that `lk_data` may change in any cycle, when the two resets count as applied together, and that `hclk` must be no faster than `mclk`.

Open (in full in Bracer-ECC releases, section Open items):
- Release 3.1's Liberty views at FF give `ahb_hrdata[1]` an early time 3.00 ps below the database's, where `make check-liberty` allows 2.40 ps; `grade-checks` stops there, so `make signoff` does not reach release 3.1's sign-off run, which is run on its own (`signoff/pending`).
- Releases 3.0 and 3.1: the locked bench reaches the lookup skid entry once; four mutants of the port logic pass it and are caught only by the project's own runs (`make grade-ports-mutants`).
- Release 3.1's copy margins (0 and 2 cycles, 1 in lockstep behind a waiting lookup) are reached by one seed of a copy search in simulation.
- Release 3.1's `mrst_n` reaches the `lk_ready` register through one gate, the one `mclk` input with logic before its register.
- Release 3.1 starts at 48.2% of the core, and release 2.2 at 47.5%, above the 46% rule.
- Rate runs at 0.9 ns use one seed each, and no change run is made at 64 cycles or in lockstep.
- The later-change run is not in the sign-off bench lists, which hold at most 12 runs; make runs it on each release's bench copy.
- Release 2.0's `--release` ran on the working build, not the clean checkout's.
- A comment in `derivative/6400-spare/spares.tcl` names the wrong unconstrained endpoints.
- At 64 cycles of arrival, a twentieth of reads retried takes four lanes below 51.2 GB/s.
- Release 2.2's clocked spare flops raise idle power to 9.24%, and no metal-only change was made.
- No power, timing or IR figure counts the decap cells, which have no Liberty view.
- Only `make check-late-copy-hold` raises the late-copy hold, and a reset that cuts it is untested.
- The locked `resets` run sends no DFI burst in the first cycle after `mrst_n` rises.
- The lanes are not fenced.
- Release 1.4 meets 48.0 GB/s and its lockstep 10-cycle bound with no margin.
- Release 1.4 has no copy-valid bit, and its copy margin is 1 cycle in normal mode.
- Release 1.0 keeps its IRQ_STATUS[4] fault, so `make bench-lanes4` fails on it.
- Macro timing, power and IR are estimates from typical-only models.
- Leakage recovery stops at its 6 ps band, and the worst lookup stem keeps its hold cells.
- The parent check applies no end-of-line or corner rule, no parent IR drop and no arc value.

## Use

The project needs the `signoff` command installed on the machine, the ASAP7 platform under
`$FLOW_HOME`, OpenROAD, Yosys, KLayout, Verilator and Python 3, and the tools named in
[tools/](tools/README.rst), which lists their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: model tests, lock, design, bench, coverage and mutants in `signoff`, lock, design and bench of the configurations of releases 1.1 to 1.4, lock, design, bench and mutants of release 2.0, lock, design and bench of releases 2.2 and 3.1, the parent check of the committed views of releases 1.2, 1.3, 1.4, 2.0, 2.2 and 3.1, the flow through detailed placement with its constraint, floorplan and macro-list checks, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, and the own checks |
| `make place` | synthesis and the layout flow through detailed placement, in `build/flow/` |
| `make final gds views` | clock trees, routing, fill, the GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every layout of releases 1.0 to 1.4, 2.0, 2.2 and 3.1 rebuilt, checked and run through `signoff run`, then `make handoff` |
| `make handoff` | each layout's views, parent-check summary, idle-power figure and macro-list check |
| `make eco`, `make eco-leakage`, `make eco-later`, `make derivative`, `make spare`, `make grade` | releases 1.1 and 1.2, 1.3, 1.4, 2.0, 2.2 and 3.1, each with a `-checks` target (Bracer-ECC releases, section Commands) |
| `make own-checks` | clock-gated flop share, SLVT share, four-state reset check, scan shift through all chains |
| `make check-views` | the hand-off views against the routed layout, and the parent check |
| `make model` | the reference model's tests and the protocol models, the history model in release 2.1's and 3.0's form (needs Debian's `rumur`) |
| `make cases` | regenerates the bench's directed cases in `tests/cases/` |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs
changes, not its date.
