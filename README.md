# Bracer-ECC

Bracer-ECC is the chipkill read-data decoder of one DDR5 channel, placed between the PHY and
the coherent fabric. It takes each BL16 read burst from the DFI, corrects it with a
Reed-Solomon code over GF(2^8) (RS(10,8) per subchannel, or RS(20,16) over both subchannels
in lockstep after a device is spared), retries a failed burst with the suspect device from its
error history as an erasure, and returns 64-byte lines with an ID and a status. The block is
`bracer_ecc`, flat, on ASAP7 at 1.0 GHz, with three decode lanes, ten 64x64 retry macros and
eight 256x32 history macros.

![routed layout](doc/routed.png)

The design is **signed off**: `make signoff` from a clean checkout of commit 0bca3bf built the
layout to GDS, passed the project's own checks and gave `SIGNOFF PASS bracer_ecc: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults` in 22 minutes (runs/signoff-2.rst).

## Targets

Figures marked "sign-off" come from that run; its figures are recorded in runs/signoff.csv.
Other figures name their own run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 48.0 GB/s | 48.0 GB/s, no margin (three lanes give 48 B per cycle) | bench `+test=workload_normal`, `+test=workload_lockstep`, sign-off |
| First-pass latency | at most 10 cycles | 10 (lockstep), 9 (normal) | bench `+test=latency`, sign-off |
| Latency with a retry | at most 24 cycles | 21 (lockstep), 19 (normal) | bench `+test=latency`, sign-off |
| Setup, every mode at SS with 5% OCV | met | func +17.8 ps, shift +607 ps | sign-off |
| Hold at SS and FF | met | FF +9.0 ps, SS +23.3 ps | sign-off |
| Port budgets (DFI 550 ps, lookup 400 ps, return 450 ps, AHB 40%) | met | met | sign-off (sdc, slack) |
| Static IR drop per rail | at most 2% | VDD 1.27%, VSS 1.28% (16 um pads in rows 50 um apart) | sign-off, runs/power-grid.rst |
| Flops behind clock gates | at least 90% | 98.39% (12,687 of 12,894) | `make check-gating`, clean `make signoff` at 0bca3bf |
| Four-state control outputs after each reset | never unknown | none unknown | `make check-xprop`, clean `make signoff` at 0bca3bf |
| Scan shift through all 16 chains | every chain | 16 of 16 on the routed netlist | `make check-scan`, clean `make signoff` at 0bca3bf |
| SLVT share of instances | at most 32% | 6.15% (routed), 6.89% (placed) | `make check-vt`, clean `make signoff` at 0bca3bf; runs/lanes.rst |
| Idle standard-cell power | at most 15% of full load | 7.41% (2.184 mW against 29.474 mW, TT) | `make check-idle-power`, clean `make signoff` at 0bca3bf |
| Outline | landscape, about 2.2:1, 46% starting utilization | core 254.66 x 115.83 um (2.20:1), 46.0% | `make place`, runs/lanes.rst |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | sign-off (routing) |
| Size | about 50,000 placed instances | 66,294 placed, 73,244 cells routed (no fill or taps) | runs/lanes.rst, sign-off |
| Withdrawn 64x256 in a netlist or database | none | none | `make ci-flow` |
| DRC and LVS | clean | clean | sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off |

## Use

The project needs the `signoff` command installed on the machine, the ASAP7 platform under
`$FLOW_HOME`, OpenROAD, Yosys, KLayout, Verilator and Python 3, and the tools named in
[tools/](tools/README.rst), which lists their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: model tests, lock, design, bench, coverage and mutants in `signoff`, the flow through detailed placement with its constraint, floorplan and macro-list checks, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, and the own checks |
| `make place` | synthesis and the layout flow through detailed placement, in `build/flow/` |
| `make final gds views` | clock trees, routing, fill, the GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | the whole sign-off run |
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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a particular tool |

## Open items

- The rate meets 48.0 GB/s with no margin, and the lockstep first pass sits on its 10-cycle
  bound, because three lanes come nearest the planned instance count (runs/lanes.rst).
- The design places at 66,294 instances against the plan's 50,000: the kit's scan flops have
  only an inverted output (about 11,800 inverters) and taps add over 5,000 cells.
- The history copy reaches the slot table one cycle ahead of its fetch in the worst case, with
  no copy-valid bit (doc/design_review.rst, M1 and T1).
- The macro views are the kit's abstract models with typical tables only, so macro timing,
  power and IR drop are estimates (doc/integration.rst).
- The hand-off LEF, Liberty, SPEF and SDC views are written by `make views` but not yet
  checked against the layout.
