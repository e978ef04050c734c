# Bracer-ECC

Bracer-ECC is the chipkill read-data decoder of one DDR5 channel, placed between the PHY and
the coherent fabric. It takes each BL16 read burst from the DFI, corrects it with a
Reed-Solomon code over GF(2^8) (RS(10,8) per subchannel, or RS(20,16) over both subchannels
in lockstep after a device is spared), retries a failed burst with the suspect device from its
error history as an erasure, and returns 64-byte lines with an ID and a status. The block is
`bracer_ecc`, flat, on ASAP7 at 1.0 GHz, with three decode lanes, ten 64x64 retry macros and
eight 256x32 history macros.

![placed layout](doc/placed.png)

The design is **not signed off**. The whole sign-off run on the routed layout passes every
check but IR drop and the run record, which stand in `signoff/pending`.

## Targets

Figures from the whole sign-off run name it "sign-off"; it ran on the routed layout of commit
51e1b01 (runs/route-1.rst). Other figures name their own run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 48.0 GB/s | 48.0 GB/s, no margin (three lanes give 48 B per cycle) | bench `+test=workload_normal`, `+test=workload_lockstep`, sign-off |
| First-pass latency | at most 10 cycles | 10 (lockstep), 9 (normal) | bench `+test=latency`, sign-off |
| Latency with a retry | at most 24 cycles | 21 (lockstep), 19 (normal) | bench `+test=latency`, sign-off |
| Setup, every mode at SS with 5% OCV | met | func +45.7 ps, shift +594 ps | sign-off |
| Hold at SS and FF | met | FF +9.4 ps, SS +27.2 ps | sign-off |
| Port budgets (DFI 550 ps, lookup 400 ps, return 450 ps, AHB 40%) | met | met | sign-off (sdc, slack) |
| Static IR drop per rail | at most 2% | VDD 4.72%, VSS 4.14%: **not met** | sign-off |
| Flops behind clock gates | at least 90% | 98.39% | `make check-gating`, 25d200b |
| SLVT share of instances | at most 32% | 6.13% (routed), 6.89% (placed) | `make check-vt`, 25d200b |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Outline | landscape, about 2.2:1, 46% starting utilization | core 254.66 x 115.83 um (2.20:1), 46.0% | `make place`, runs/lanes.rst |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | sign-off (routing) |
| Size | about 50,000 placed instances | 66,294 placed, 72,751 cells routed (no fill or taps) | runs/lanes.rst, sign-off |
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

- Static IR drop is 4.72% on VDD and 4.14% on VSS against 2%, at the middle retry macro.
  The macros' Liberty clock energy (102 mW of 127 mW in the workload) sits on the south row.
- Idle standard-cell power against full load has no check yet.
- runs/signoff.csv has no recorded row yet.
- The rate meets 48.0 GB/s with no margin, and the lockstep first pass sits on its 10-cycle
  bound, because three lanes come nearest the planned instance count (runs/lanes.rst).
