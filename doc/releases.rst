===================
Bracer-ECC releases
===================

``bracer_ecc`` is released as routed ASAP7 layouts of one flat block, each
with its own views and sign-off configuration. Release 1.0 is the layout of
the frozen RTL, and releases 1.1 to 1.4 are ECOs on its routed database.
Releases 2.0 to 2.2 are the four-lane derivative for DDR5-6400 channels, laid
out again from the RTL in release 1.3's outline and pins, and releases 3.0 and
3.1 are the four-lane block at 0.9 ns for DDR5-7200 channels in the same
outline. The hand-offs are release 1.4 for DDR5-5600 channels, release 2.2 for
DDR5-6400 and release 3.1 for DDR5-7200. They keep a history change queued
after a lookup's acceptance out of that lookup's copy, and they replace
releases 1.3, 2.1 and 3.0, which stay buildable at their own commits. The
Bracer-ECC specification (section Releases) says how a release is made and
what an ECO keeps. Every figure below names the run that measured it, and
each run is recorded in ``runs/``.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Channel, lanes
     - Views
     - Configuration
     - Clean-checkout sign-off
   * - 1.0
     - cffcd82
     - DDR5-5600 (44.8 GB/s), 3
     - ``views/``
     - ``signoff/bracer_ecc.toml``
     - cffcd82, 28 minutes (run release-1)
   * - 1.1
     - a3843db
     - DDR5-5600 (44.8 GB/s), 3
     - ``views/eco1/`` at a3843db, written again by release 1.2
     - ``signoff/bracer_ecc_eco1.toml``
     - a3843db, 71 minutes (run eco-1)
   * - 1.2
     - 225ba8a
     - DDR5-5600 (44.8 GB/s), 3
     - ``views/eco1/``
     - ``signoff/bracer_ecc_eco1.toml``
     - 225ba8a, 62 minutes (run views-1)
   * - 1.3
     - b629d50, replaced as the hand-off by 1.4 and buildable at this commit
     - DDR5-5600 (44.8 GB/s), 3
     - ``views/eco2/``
     - ``signoff/bracer_ecc_eco2.toml``
     - b629d50, 114 minutes (run power-1)
   * - 1.4
     - 8171e06
     - DDR5-5600 (44.8 GB/s), 3
     - ``views/eco3/``
     - ``signoff/bracer_ecc_eco3.toml``
     - 8171e06, run later-1
   * - 2.0
     - a3f1b49 (layout)
     - DDR5-6400 (51.2 GB/s), 4
     - ``views/6400/``
     - ``signoff/bracer_ecc_6400.toml``
     - a1fe76b, 144 minutes (run derivative-1)
   * - 2.1
     - c7639e9 (layout scripts at b79b0a3), replaced as the hand-off by 2.2
       and buildable at this commit
     - DDR5-6400 (51.2 GB/s), 4
     - ``views/6400-spare/`` at c7639e9, Liberty written again by release 2.2
     - ``signoff/bracer_ecc_6400_spare.toml``
     - c7639e9, 184 minutes (run spare-1)
   * - 2.2
     - 8171e06
     - DDR5-6400 (51.2 GB/s), 4
     - ``views/6400-spare/``
     - ``signoff/bracer_ecc_6400_spare.toml``
     - 8171e06, run later-1
   * - 3.0
     - 84ba6c0, replaced as the hand-off by 3.1 and buildable at this commit
     - DDR5-7200 (57.6 GB/s), 4
     - ``views/7200/`` at 84ba6c0, Liberty written again by release 3.1
     - ``signoff/bracer_ecc_7200.toml``
     - 84ba6c0 (run grade-1)
   * - 3.1
     - 8171e06
     - DDR5-7200 (57.6 GB/s), 4
     - ``views/7200/``
     - ``signoff/bracer_ecc_7200.toml``
     - 8171e06, run later-1


Release 1.0
===========

Release 1.0 is commit cffcd82. Its RTL, testbench and layout scripts are
unchanged since, so ``make`` still rebuilds its database. ``make signoff``
from a clean checkout of it gave ``SIGNOFF PASS bracer_ecc: 30 passed`` in 28
minutes, and ``--release`` passed on the same commit (run release-1).


Release 1.1
===========

Release 1.1 is commit a3843db. It is release 1.0's routed layout with one
functional ECO, which makes IRQ_STATUS[4] see log entries lost in consecutive
``mclk`` cycles (``eco/lost-irq/``, run eco-1). The ECO adds 11 cells by
script and moves, removes or resizes none. Its clean ``make signoff`` and
``--release`` passed (run eco-1).


Release 1.2
===========

Release 1.2 is commit 225ba8a. It is release 1.1's routed layout, unchanged,
with hand-off views that a parent can use. The LEF keeps every signal pin and
supply strap clear of its obstructions, and Liberty views of the ``shift``
mode stand beside those of ``func`` (run views-1). ``make check-parent``
places the block from its views in a parent, routes to every pin, joins its
supply straps and times both modes. It fails on release 1.1's views and
passes on release 1.2's.

``make signoff`` from a clean checkout of commit 225ba8a gave ``SIGNOFF PASS
bracer_ecc: 30 passed`` and ``SIGNOFF PASS bracer_ecc_eco1: 31 passed``, with
every own check, view check and parent check passing on both layouts, in 62
minutes. ``signoff run signoff/bracer_ecc_eco1.toml --release`` on that build
passed in 22 minutes (run views-1). Release 1.2 is signed off, and its views
are in ``views/eco1/``.


Release 1.3
===========

Release 1.3 is commit b629d50. It is release 1.2's routed layout with its
leakage recovered by an ECO (``eco/leakage/``, run power-1). 59,831 cells
change to a higher Vt in their own footprint where their paths keep release
1.2's worst setup slack plus a 6 ps band, and 8 surplus hold cells leave the
lookup stems and 8 get smaller. No cell is added or moved, and the clock tree
is untouched. Standard-cell leakage falls from 0.910 to 0.290 mW at SS (-68%)
and from 0.096 to 0.027 mW at TT. Setup in ``func`` at SS rises from +32.5 to
+35.3 ps and hold at FF from +9.7 to +10.1 ps, and every port group keeps its
margin or 30 ps. The final netlist is proved equal to release 1.2's.

``make signoff`` from a clean checkout of commit b629d50 gave ``SIGNOFF PASS
bracer_ecc: 30 passed``, ``SIGNOFF PASS bracer_ecc_eco1: 31 passed`` and
``SIGNOFF PASS bracer_ecc_eco2: 31 passed``, with every own check, view
check, margin check and parent check passing on all three layouts, in 114
minutes. ``signoff run signoff/bracer_ecc_eco2.toml --release`` on that build
passed in 27 minutes (run power-1). Release 1.3 is signed off, and its views
are in ``views/eco2/``. It was the hand-off for DDR5-5600 channels until
release 1.4 replaced it.

Targets of release 1.3
----------------------

The figures are those of release 1.3 (run power-1), with release 1.2's in
parentheses where they differ. Releases 1.1 and 1.2 share one layout (runs
eco-1 and views-1). Figures marked "sign-off" are recorded in
``runs/signoff.csv`` for each configuration.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Throughput
     - at least 48.0 GB/s
     - 48.0 GB/s, no margin (three lanes give 48 B per cycle)
     - bench ``+test=workload_normal``, ``+test=workload_lockstep``, sign-off
   * - First-pass latency
     - at most 10 cycles
     - 10 (lockstep), 9 (normal)
     - bench ``+test=latency``, sign-off
   * - Latency with a retry
     - at most 24 cycles
     - 21 (lockstep), 19 (normal)
     - bench ``+test=latency``, sign-off
   * - Setup, every mode at SS with 5% OCV
     - met
     - func +35.3 ps (+32.5), shift +569.1 ps (+611.7), ``scan_en`` +4,319 ps in the shift views (+4,719)
     - sign-off, runs power-1 and closure-1
   * - Hold at SS and FF
     - met
     - FF +10.1 ps (+9.7), SS +26.9 ps (+26.5)
     - sign-off, run power-1
   * - Port budgets (DFI 550 ps, lookup 400 ps, return 450 ps, AHB 40%)
     - met; in release 1.3 each group keeps release 1.2's margin or 30 ps
     - least setup margin 40.8 ps (lookup; 43.2), least hold margin 17.5 ps (AHB in; 13.5); all 34 groups of both modes at their floor or above
     - ``make check-liberty``, ``make eco-leakage-margins``, integration notes (Port timing margins)
   * - Standard-cell leakage, release 1.3
     - at least 40% below release 1.2's at SS, lower at TT
     - SS 0.290 mW (0.910), 68.1% lower; TT 0.027 mW (0.096)
     - ``make check-leakage``, run power-1
   * - Static IR drop per rail
     - at most 2%
     - 1.33% at the worst rail (1.34%; 16 um pads in rows 50 um apart)
     - sign-off, run power-grid
   * - Flops behind clock gates
     - at least 90%
     - 98.38% (12,689 of 12,898; 1.0: 98.39%)
     - ``make check-gating``
   * - Four-state control outputs after each reset
     - never unknown
     - none unknown
     - ``make check-xprop``
   * - Scan shift through all 16 chains
     - every chain
     - 16 of 16 on the routed netlist (chain 4 830 flops, chain 15 463)
     - ``make check-scan``
   * - SLVT share of instances
     - at most 32%
     - 0.18% (0.35%)
     - ``make check-vt``
   * - Idle standard-cell power
     - at most 15% of full load
     - 6.88% (1.901 mW against 27.649 mW, TT; 6.89%)
     - ``make check-idle-power``
   * - Outline
     - landscape, about 2.2:1, 46% starting utilization, fixed at RTL freeze
     - die 258.984 x 120.150 um (31,117 um2), core 2.20:1, 46.0%
     - sign-off (goals), run lanes-3
   * - Layers
     - signals M1 to M7, power M8 and M9
     - signals on M2 to M7
     - sign-off (routing)
   * - Size
     - 66,294 placed instances (measured, specification)
     - 66,294 placed (lanes-3), 71,267 cells routed without fill and taps (71,275)
     - runs lanes-3 and power-1
   * - Withdrawn 64x256 in a netlist, database or view
     - none
     - none
     - ``make ci-flow``, ``make handoff``
   * - Hand-off views against the layout
     - LEF, Liberty, netlist, SPEF and SDC agree
     - all agree; Liberty of both modes within 1.35 ps (1.16 ps)
     - ``make eco-leakage-checks``, ``make check-views``
   * - Views in a parent
     - every pin reached, supplies joined, every timed pin with its arcs in both modes
     - 1,329 pins reached, 0 open nets, 0 router violations, 94 of 94 straps joined, 0 pins without arcs (1.1: 1,329 pins unreached, 94 straps unjoined, ``scan_en`` without arcs in shift)
     - ``make check-parent``, run views-1
   * - DRC and LVS
     - clean
     - clean
     - sign-off
   * - ECO of release 1.1
     - start cells kept, few cells added
     - 11 added, none moved, removed or resized, 35 nets rerouted
     - sign-off (frozen, goals)
   * - ECO of release 1.3
     - function, ports, pins, outline, placement and clock tree kept
     - 0 added, 0 moved, 8 hold cells removed, 59,831 Vt swaps and 8 smaller hold cells, 30 nets rerouted; netlist proved equal to release 1.2's
     - sign-off (frozen, goals), ``make eco-leakage-equiv``
   * - Lost log entries (IRQ_STATUS[4])
     - set by every loss
     - set in all 16 cases of ``lost_entries`` (1.0: missed in 8)
     - bench ``+test=registers,lost_entries``, run eco-1
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 27 of 30, 19 of 20
     - sign-off
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
     - sign-off


Release 1.4
===========

Release 1.4 is commit 8171e06. It is release 1.3's routed layout with one
functional ECO (``eco/later-change/``, run later-1), which keeps a history
change queued after a lookup's acceptance out of that lookup's copy. ``make
eco-later`` (``flow/eco_later.mk``) applies the patches of ``eco/lost-irq/``
and ``eco/later-change/`` to a copy of the RTL and bench, synthesizes the
copy, runs ``flow/scripts/eco_later_change.tcl`` on release 1.3's routed
database and writes the GDS and the views, all in ``build/eco/later-change/``.
Its configuration is ``signoff/bracer_ecc_eco3.toml``, and its views are in
``views/eco3/``.

The Bracer-ECC specification (section Error history) lets a lookup's copy
hold only the changes queued for its tables and region at its acceptance, and
changes merged into them. Releases 1.3, 2.1 and 3.0 break this rule for a
lockstep lookup, which waits for both tables of its rank. A change allocated
after the acceptance formed its wait set (``same_region`` into
``entry_wait``) from all three table bits, while the lookup's wait set
matches tables by bits 1:0. A later change to the rank's other table, or to a
table whose entries the lookup no longer waited for, could then start and be
written before the lookup read. Release 3.0 fails this way only after the
lookup has left the skid entry. In the failing sequence (lockstep,
``conf_min`` 3, MARK0 on device 7 of table 0) lookup L of rank 0, region 1 is
accepted at edge A while three changes to table 0 are queued. The corrected
verdict of read R, formed at A + 2, queues a change of table 4, region 1 that
raises its word from (3, 2) to (3, 3). That change was written at A + 5,
before L read at A + 7, so L's first half was retried and corrected (status
2) where the specification gives poisoned (status 3, counted in CNT_UE) with
no retry. Its second half returned status 0.

The mend (``eco/later-change/rtl.patch``) sets an entry's own wait bit
``entry_wait[i][i]`` when the change is allocated while the lookup register
holds a waiting lookup (``lookup_valid`` and not ``lookup_go``) of the same
tables and region, with tables matched by bits 1:0 in lockstep. The bit stays
set while the lookup waits and clears at its read, so the entry starts in the
cycle after the read. Entries held this way never delay the lookup's own
changes, and the copy bound stays 13 cycles.

The ECO adds 62 cells and removes the 16 cells of the old own-bit logic. 44
of the new cells form the condition from registers and an AO22 on the D input
of each entry's own wait bit. The other 18 are BUFx2 cells beside the
registers that lie more than 8 um from the new logic, so that those
registers' other paths keep their slew. No start cell is moved or resized, no
register is added and the clock tree is held. The ``[frozen]`` table keeps
ports, pins, pin order, outline, placement and clock tree, with the 16
removed cells excepted by name. The router routes 122 nets again with no
violation, and sign-off counts 155 nets rerouted against release 1.3's
layout. The final netlist is proved equal to the patched RTL in two steps,
the synthesis netlist against the RTL and the final netlist against the
synthesis netlist (``make eco-later-check-netlist``).

Two earlier forms of the ECO missed setup at SS on the layout's timer. Setting
a new entry's wait bits from ``lookup_mask`` and the next value of
``entry_valid`` (64 AO21 cells) read -201.2 ps, because the D input of
``entry_valid`` arrives late. The own-bit form read -118.3 ps without buffers
and -3.8 ps with buffers beside registers more than 20 um away, since
``chg_table[0]``, 20.0 um away and unbuffered, slowed its merge path by 38 ps.
With buffers beside every register more than 8 um away it reads +2.4 ps,
which is the figure of release 1.3's own database at the same worst path
(lane 1, ``s4_lambda_second`` to ``s5_fail``).

The bench run ``later_change`` (``eco/later-change/tb.patch``) repeats the
failing sequence in eleven rounds, with L's acceptance swept from 4 cycles
before to 5 cycles after R's verdict edge. Each round checks that L waited
and judges L's first half by the rule of the Bracer-ECC interface (section
Where requests meet): accepted at or before the verdict edge, it is poisoned
with no retry and CNT_UE rises by one, and accepted two or more cycles after
the return was first offered, it is retried and corrected with erasure.
``make eco-later-bench`` requires the run to pass on release 1.4's RTL and to
fail on the same RTL with the mend reversed. The bench patch is applied to
the bench copies of releases 1.4, 2.2 and 3.1. The run is not in the sign-off
bench lists, which hold at most 12 runs.

``signoff run signoff/bracer_ecc_eco3.toml`` on the working build of commit
8171e06 passed in 35 minutes (run later-1), with setup +31.2 ps in ``func``
and +570.4 ps in ``shift`` at SS, hold +10.1 ps at FF and an IR drop of
1.33%. A clean checkout of the same commit, with an empty HOME, rebuilt the
final DEF, LEF, Liberty views and netlists of releases 1.4, 2.2 and 3.1 byte
for byte, their GDS differing only in time stamps, and its own checks gave
the figures below. The sign-off runs themselves were made on the working
build. Release 1.4 is the hand-off for DDR5-5600 channels, and its views are
in ``views/eco3/``.

Targets of release 1.4
----------------------

Release 1.4 is held to release 1.3's targets (section Targets of release
1.3). The table gives the figures of run later-1, with release 1.3's in
parentheses where they differ.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Later change kept out of a lockstep copy
     - a lookup accepted at or before the verdict edge poisoned with no retry
     - passes, and fails with the mend reversed
     - ``make eco-later-bench``
   * - Throughput
     - at least 48.0 GB/s
     - 48.00 GB/s in both workloads
     - sign-off
   * - First-pass latency, with a retry
     - at most 10, at most 24 cycles
     - 10, 21
     - sign-off
   * - Setup, every mode at SS with 5% OCV
     - met
     - func +31.2 ps (+35.3), shift +570.4 ps (+569.1)
     - sign-off
   * - Hold at SS and FF
     - met
     - FF +10.1 ps, SS +26.9 ps
     - sign-off
   * - Port budgets
     - each group keeps release 1.3's margin, or 30 ps where that is
       smaller, less 1 ps
     - least setup margin 40.3 ps (lookup; 40.8), least hold 17.5 ps (AHB in)
     - ``make eco-later-margins``, integration notes (Releases 1.4, 2.2 and 3.1)
   * - Standard-cell leakage
     - at least 40% below release 1.2's at SS, lower at TT
     - SS 0.2907 mW, 68.1% below release 1.2's 0.910 mW; TT 0.0273 mW, and
       2.347 mW with the macros
     - ``make check-leakage``, sign-off
   * - Static IR drop per rail
     - at most 2%
     - 1.33% (9.3 mV), 126.78 mW in the sustained workload
     - sign-off
   * - Flops behind clock gates
     - at least 90%
     - 98.38% (12,689 of 12,898)
     - ``make check-gating``
   * - Four-state control outputs after each reset
     - never unknown
     - none unknown
     - ``make check-xprop``
   * - Scan shift through all 16 chains
     - every chain
     - 16 of 16
     - ``make check-scan``
   * - SLVT share of instances
     - at most 32%
     - 0.18% (136 of 76,561)
     - ``make check-vt``
   * - Idle standard-cell power
     - at most 15% of full load
     - 6.87% (1.902 mW against 27.669 mW, TT; 6.88%)
     - ``make check-idle-power``
   * - Hand-off views against the layout
     - LEF, Liberty, netlist, SPEF and SDC agree
     - all agree; Liberty of both modes within 1.35 ps
     - ``make eco-later-checks``
   * - Views in a parent
     - every pin reached, supplies joined, every timed pin with its arcs
     - passes
     - ``make check-parent``
   * - ECO of release 1.4
     - function mended; ports, pins, pin order, outline, placement and clock
       tree kept
     - 62 added, 16 removed, none moved or resized, no register added, 155
       nets rerouted, 0 router violations
     - sign-off (frozen, goals)
   * - Netlist against the patched RTL
     - equal
     - equal in two steps
     - ``make eco-later-check-netlist``
   * - Size
     - recorded
     - 56,338 cells at synthesis, 71,295 at sign-off without fill and taps
       (71,267), 53.9% utilization at sign-off
     - sign-off
   * - DRC and LVS
     - clean
     - clean
     - sign-off
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 90% caught, 95% in control logic
     - sign-off
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
     - sign-off

Release 2.0
===========

Release 2.0 is the four-lane derivative for DDR5-6400 channels (run
derivative-1, specification section Four-lane derivative). Its RTL is release
1.1's with ``derivative/6400/rtl.patch``, which builds the fixed four-lane
scheduler and a copy-valid bit in the slot table, so that the egress waits for
a late history copy and never reads a stale one. It is laid out by the whole
flow in ``build/6400/``, with release 1.3's outline and pins read from release
1.3's abstract, a leakage recovery stage and a repair stage after routing. The
twelve locked runs at ``+lanes=4`` read 64.0 GB/s in both workloads, first
pass 9 and retry 19 cycles, and clean reads at the longest arrival time of 64
cycles give 54.78 and 53.94 GB/s.
``derivative/6400/`` holds its RTL patch, design description, leakage
settings and the patches of its own bench checks.

``signoff run signoff/bracer_ecc_6400.toml`` on the working build of commit
a3f1b49 gave ``SIGNOFF PASS bracer_ecc_6400: 28 passed``, with every own
check, view check, drop-in check and parent check passing, and ``--release``
on the same build passed (30 passed) in 22 minutes. ``make signoff`` from a
clean checkout of commit a1fe76b (empty HOME, JOBS=6, 144 minutes) gave
``SIGNOFF PASS bracer_ecc: 30 passed``, ``SIGNOFF PASS bracer_ecc_eco1: 31
passed``, ``SIGNOFF PASS bracer_ecc_eco2: 31 passed`` and ``SIGNOFF PASS
bracer_ecc_6400: 30 passed``, with every own check, view check, drop-in check
and parent check passing. Release 2.0 is signed off, and its views are in
``views/6400/``. The late-copy hold check (``make check-late-copy-hold``) came
after that commit and was run on the working build. Release 2.1 replaces it as
the hand-off, and it is kept as built.

Targets of release 2.0
----------------------

Figures of run derivative-1 (commit a3f1b49), against
``signoff/bracer_ecc_6400.limits.toml`` and the release's own targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Throughput
     - at least 64.0 GB/s
     - 64.0 GB/s in both workloads
     - bench at ``+lanes=4``, sign-off
   * - Rate at the longest DFI arrival time (64 cycles)
     - at least 51.2 GB/s with clean reads
     - 54.78 (normal), 53.94 (lockstep); every read retried 32.11 and 32.00, which the lanes limit
     - ``make bench-6400-arrival``
   * - First-pass latency
     - at most 10 cycles
     - 9
     - bench ``+test=latency``, sign-off
   * - Latency with a retry
     - at most 24 cycles
     - 19
     - bench ``+test=latency``, sign-off
   * - Late history copy
     - never read stale, within the bounds
     - copy one cycle late: all twelve runs pass (release 1.1 at four lanes fails ``copy_before_fetch``); 13 cycles late: the hold rises at every corner, no stale copy
     - ``make check-late-copy``, ``make check-late-copy-hold``
   * - Setup, every mode at SS with 5% OCV and 30 ps
     - met
     - func +49.5 ps, shift +508.8 ps, ``scan_en`` margin 4,101.6 ps in the shift views
     - sign-off, ``make check-liberty``
   * - Hold at SS and FF with 8 ps
     - met
     - FF +9.0 ps, SS +29.8 ps
     - sign-off
   * - Port budgets
     - met in both modes
     - least setup margin 49.0 ps (AHB out), least hold 19.5 ps (AHB in); table beside release 1.3's in the integration notes (Release 2.0, the four-lane derivative)
     - ``make check-liberty``
   * - Drop-in
     - pins, layers, M9 straps equal to release 1.3's
     - equal (1,331 pins, 94 straps)
     - ``make check-dropin``, ``make check-parent``
   * - Standard-cell leakage at SS
     - at most 0.40 mW
     - 0.315 mW (0.954 before recovery); TT 0.030 mW
     - ``make check-leakage``
   * - Leakage at TT, macros included
     - at most 2.40 mW
     - 2.349 mW
     - sign-off (goals)
   * - SLVT share of instances
     - at most 32%
     - 0.21%
     - ``make check-vt``
   * - Flops behind clock gates
     - at least 90%
     - 98.41%
     - ``make check-gating``
   * - Idle standard-cell power
     - at most 15% of full load
     - 5.60% (1.546 against 27.630 mW, TT)
     - ``make check-idle-power``
   * - Static IR drop per rail
     - at most 2%
     - 1.28% (VSS), 1.20% (VDD)
     - sign-off
   * - DRC and LVS
     - clean
     - clean
     - sign-off
   * - Scan shift through all 16 chains
     - every chain
     - 16 of 16 (846 or 847 flops on ``mclk``)
     - ``make check-scan``
   * - Four-state control outputs after each reset
     - never unknown
     - none unknown
     - ``make check-xprop``
   * - Cells
     - under the locked ceiling of 100,000
     - 59,948 at synthesis, 68,774 placed instances, 73,181 cells at sign-off
     - run derivative-1
   * - Outline
     - release 1.3's, not sized again
     - die 258.984 x 120.150 um; 47.6% starting, 52% placed utilization
     - run derivative-1
   * - Routability
     - no overflow, the lane band and R2/R7 channels read
     - no overflow, no router violation, no tile of the lane band or channels over 80%
     - ``make congestion-map``
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 27 of 30, 19 of 20
     - sign-off, ``make test``
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
     - sign-off


Release 2.1
===========

Release 2.1 is release 2.0's RTL laid out again with 82 groups of spare cells
(1,366 cells, 192.7 um2) and decap fill, so that a logic fix after tape-out
can be made in metal alone (run spare-1, specification section Spare cells and
decap fill). Every core site outside the macros lies within 19.3 um of a spare
of every type (``make check-spares``, at most 20), and every spare keeps its
master and place from placement to the final layout. The spare flops sit in
the scan chains behind their group's clock gate, whose functional enable is
tied high, since tied low it left 142 endpoints unconstrained at sign-off. The
gaps hold 53,632 decap cells (10,775 um2) and 42,850 fillers.
``derivative/6400-spare/`` holds the spare settings, the leakage settings and
the rate runs' bench patch.

``signoff run signoff/bracer_ecc_6400_spare.toml --record`` on the working
build gave ``SIGNOFF PASS bracer_ecc_6400_spare: 29 passed``, with every own
check, view check, drop-in, lane, spare and parent check passing. Its figures
are setup ``func`` +51.3 ps and ``shift`` +510.4 ps at SS, hold +10.4 ps at
FF, and standard-cell leakage 0.329 mW at SS.

Release 2.1 is commit c7639e9. ``make signoff`` from a clean checkout of it
(empty HOME, JOBS=8, 184 minutes) gave ``SIGNOFF PASS`` for ``bracer_ecc``
(30 passed), ``bracer_ecc_eco1`` (31), ``bracer_ecc_eco2`` (31),
``bracer_ecc_6400`` (30) and ``bracer_ecc_6400_spare`` (30), with every own,
view, drop-in, lane, spare, rate and parent check passing. ``signoff run
signoff/bracer_ecc_6400_spare.toml --release`` on that clean build passed
(``SIGNOFF PASS bracer_ecc_6400_spare: 30 passed``) in 17 minutes. Release
2.1 is signed off, and its views are in ``views/6400-spare/`` at commit
c7639e9. It was the hand-off for DDR5-6400 channels until release 2.2
replaced it. Release 2.1 also measured the derivative's rate claims
(``make bench-6400-rate``) and corrected two of them (design review D-10 and
D-11).

Targets of release 2.1
----------------------

Figures of run spare-1 (working build of commit b79b0a3), against
``signoff/bracer_ecc_6400.limits.toml`` and the release's own targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Throughput
     - at least 64.0 GB/s
     - 64.0 GB/s in both workloads
     - bench at ``+lanes=4``, sign-off
   * - First-pass latency, with a retry
     - at most 10, at most 24 cycles
     - 9, 19
     - bench ``+test=latency``, sign-off
   * - Setup, every mode at SS with 5% OCV and 30 ps
     - met
     - func +51.3 ps, shift +510.4 ps, ``scan_en`` margin 4,535.3 ps in the shift views
     - sign-off, ``make check-liberty``
   * - Hold at SS and FF with 8 ps
     - met
     - FF +10.4 ps, SS +31.2 ps
     - sign-off
   * - Port budgets
     - met in both modes
     - least setup margin 44.4 ps (AHB out), least hold 17.7 ps (AHB in); table beside release 2.0's in the integration notes (Release 2.1, spare cells and decap fill)
     - ``make check-liberty``
   * - Drop-in
     - pins, layers, M9 straps equal to release 1.3's
     - equal (1,331 pins, 94 straps); parent check passes in release 1.3's parent
     - ``make check-dropin``, ``make check-parent``
   * - Spare reach
     - every type within 20 um of every core site outside the macros and halos
     - at most 19.28 um (``hclk`` gate), 18.68 um for the other types
     - ``make check-spares``
   * - Spares kept
     - every spare's master and place unchanged from placement to final
     - 1,366 of 1,366 unchanged
     - ``make check-spares``
   * - Standard-cell leakage at SS
     - at most 0.40 mW, spares counted
     - 0.329 mW (0.982 before recovery; spares 0.004); TT 0.032 mW
     - ``make check-leakage``
   * - Leakage at TT, macros included
     - at most 2.40 mW
     - 2.351 mW
     - sign-off (goals)
   * - SLVT share of instances
     - at most 32%
     - 0.24%
     - ``make check-vt``
   * - Flops behind clock gates
     - at least 90%
     - 98.44% (the spare flops counted)
     - ``make check-gating``
   * - Idle standard-cell power
     - at most 15% of full load
     - 8.12% (2.355 against 29.008 mW, TT)
     - ``make check-idle-power``
   * - Static IR drop per rail
     - at most 2%
     - 1.29% (VSS), 1.20% (VDD)
     - sign-off
   * - DRC and LVS
     - clean
     - clean, with the decap fill
     - sign-off
   * - Scan shift through all 16 chains
     - every chain, spare flops in them
     - 16 of 16 (858 or 856 flops on ``mclk``, 499 on ``hclk``)
     - ``make check-scan``
   * - Four-state control outputs after each reset
     - never unknown
     - none unknown (on the RTL)
     - ``make check-xprop``
   * - Cells
     - under the locked ceiling of 100,000
     - 61,296 in the synthesis netlist with the spares, 70,494 placed instances, 77,500 cells at sign-off
     - run spare-1
   * - Outline
     - release 1.3's, not sized again
     - 47.6% starting utilization, 48.2% with the spares, 53.2% placed
     - run spare-1
   * - Routability
     - no overflow, lane band and R2/R7 channels read
     - no overflow, no router violation, lane tiles at most 51.7%
     - ``make congestion-map``
   * - Rate against retry share and history changes
     - recorded beside the specification's bound
     - 13 runs, figures in run spare-1; two claims corrected
     - ``make bench-6400-rate``
   * - Mutants, coverage
     - 26 of 30, 14 of 20 in control; 90%
     - 27 of 30, 19 of 20; 100% and 100%
     - sign-off


Release 2.2
===========

Release 2.2 is commit 8171e06. It is release 2.1's flow (``make spare`` in
``build/6400-spare/``) run on release 2.0's RTL with
``eco/later-change/rtl.patch``, the mend of release 1.4, applied in its own
source copy ``build/6400-spare/src``. It keeps a history change queued after
a lookup's acceptance out of that lookup's copy, as the Bracer-ECC
specification (section Error history) requires and release 2.1 did not (see
Release 1.4). Its design description is
``derivative/6400-spare/design.json``, its configuration
``signoff/bracer_ecc_6400_spare.toml``, and its views are in
``views/6400-spare/``, where its Liberty views replace release 2.1's and the
LEF is unchanged. The copy bound stays 13 cycles.

The layout is made again from synthesis, with 59,854 cells at synthesis and
47.5% starting utilization. It has 82 spare groups of 1,366 cells (192.7
um2). The worst spare reach is 19.278 um (the ``hclk`` gate), against 20 um,
and all 1,366 spares keep their master and place from placement to the final
layout. ``make spare-later-bench`` runs ``later_change`` on release 2.2's RTL
and on the same RTL with the mend reversed, where it fails with::

    ERROR ... id 3318 return 0: data differs (status 2, expected status 3)

Release 2.0 (``views/6400/``, ``signoff/bracer_ecc_6400.toml``) is unchanged
and kept as built.

``signoff run signoff/bracer_ecc_6400_spare.toml`` on the working build of
commit 8171e06 passed in 42 minutes (run later-1), with setup +33.3 ps in
``func`` and +525.9 ps in ``shift`` at SS, hold +8.1 ps at FF and an IR drop
of 1.31%. The clean checkout of that commit rebuilt release 2.2's files byte
for byte (see Release 1.4), and its own checks gave the figures below.
Release 2.2 is the hand-off for DDR5-6400 channels.

Targets of release 2.2
----------------------

Release 2.2 is held to release 2.1's limits and targets. The table gives the
figures of run later-1, with release 2.1's in parentheses.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Later change kept out of a lockstep copy
     - a lookup accepted at or before the verdict edge poisoned with no retry
     - passes, and fails with the mend reversed
     - ``make spare-later-bench``
   * - Throughput
     - at least 64.0 GB/s
     - 64.00 GB/s in both workloads
     - sign-off
   * - First-pass latency, with a retry
     - at most 10, at most 24 cycles
     - 9, 19
     - sign-off
   * - Setup, every mode at SS with 5% OCV and 30 ps
     - met
     - func +33.3 ps (+51.3), shift +525.9 ps (+510.4)
     - sign-off
   * - Hold at SS and FF with 8 ps
     - met
     - FF +8.1 ps (+10.4), SS +32.7 ps (+31.2)
     - sign-off
   * - Port budgets
     - met in both modes
     - least setup margin 40.2 ps (lookup; 44.4, AHB out), least hold 17.2 ps
       (AHB in; 17.7)
     - ``make check-liberty``, integration notes (Releases 1.4, 2.2 and 3.1)
   * - Hand-off views against the layout
     - every figure within 1% or 1 ps
     - all agree; Liberty of both modes within 1.87 ps
     - ``make spare-checks``
   * - Drop-in, lanes, parent
     - pins, layers, M9 straps equal to release 1.3's
     - equal, LEF unchanged; lane and parent checks pass
     - ``make check-dropin``, ``make check-lanes``, ``make check-parent``
   * - Spare reach
     - every type within 20 um of every core site outside the macros and halos
     - at most 19.278 um (``hclk`` gate)
     - ``make check-spares``
   * - Spares kept
     - every spare's master and place unchanged from placement to final
     - 1,366 of 1,366 unchanged
     - ``make check-spares``
   * - Standard-cell leakage at SS
     - at most 0.40 mW, spares counted
     - 0.3452 mW (0.329); TT 0.0333 mW (0.032)
     - ``make check-leakage``
   * - Leakage at TT, macros included
     - at most 2.40 mW
     - 2.353 mW (2.351)
     - sign-off (goals)
   * - SLVT share of instances
     - at most 32%
     - 0.34% (276 of 81,119; 0.24%)
     - ``make check-vt``
   * - Flops behind clock gates
     - at least 90%
     - 98.44% (13,158 of 13,367)
     - ``make check-gating``
   * - Idle standard-cell power
     - at most 15% of full load
     - 9.24% (2.767 against 29.950 mW, TT; 8.12%)
     - ``make check-idle-power``
   * - Static IR drop per rail
     - at most 2%
     - 1.31% (VSS, 9.1 mV), 1.21% (VDD); 127.66 mW in the sustained workload
     - sign-off
   * - DRC and LVS
     - clean
     - clean, with the decap fill
     - sign-off
   * - Scan shift through all 16 chains
     - every chain, spare flops in them
     - 16 of 16
     - ``make check-scan``
   * - Four-state control outputs after each reset
     - never unknown
     - none unknown (on the RTL)
     - ``make check-xprop``
   * - Cells
     - under the locked ceiling of 100,000
     - 59,854 at synthesis, 61,202 in the synthesis netlist with the spares
       (61,296), 75,853 at sign-off without fill and taps (77,500)
     - sign-off
   * - Outline
     - release 1.3's, not sized again
     - 47.5% starting utilization (47.6%), 56.2% at sign-off
     - sign-off
   * - Rate against retry share and history changes
     - recorded beside the specification's bound
     - every run passes; one table at a share of 0.125 gives 51.28 GB/s
       against a bound of 51.22 GB/s
     - ``make spare-rate``
   * - Mutants, coverage
     - 26 of 30, 14 of 20 in control; 90%
     - 27 of 30, 19 of 20; 100% and 100%
     - sign-off

Release 3.0
===========

Release 3.0 is the four-lane block of release 2.1 with ``mclk`` at 0.9 ns, for
DDR5-7200 channels. It is built by ``make grade`` at commit 84ba6c0 in
``build/7200/``, its configuration is ``signoff/bracer_ecc_7200.toml``, and
its views are committed under ``views/7200/`` at that commit. Its RTL is
release 2.0's with registers at the ``mclk`` ports
(``derivative/7200/ports.patch``). Run grade-1 records its placement trials,
its layouts and a sign-off run on the working build: SIGNOFF PASS, setup +26.2
ps at SS in ``func``, hold +9.5 ps at FF, standard-cell leakage 0.365 mW at
SS, 2.354 mW at TT with macros, IR drop 1.42% at VSS. The release commit, and
the clean ``make signoff`` and ``--release`` made on it, are named in the
README's table of products and in run grade-1. Its limits and own targets are
release 2.1's except for those below. The clock, the rate and the macro power
stand in its locked limits (``signoff/bracer_ecc_7200.limits.toml``), the
leakage at TT in its configuration, and the standard-cell leakage at SS is the
release's own target, as it is for release 2.1. Release 3.1 replaces it as the
hand-off.

.. list-table:: Limits of release 3.0 that differ from release 2.1's
   :header-rows: 1

   * - Limit
     - Release 2.1
     - Release 3.0
   * - ``mclk`` period
     - 1.0 ns
     - 0.9 ns
   * - read rate of the bench
     - at least 64.0 GB/s
     - at least 71.1 GB/s
   * - leakage at TT, macros included (``leakage_power_mw``)
     - at most 2.40 mW
     - at most 2.45 mW
   * - standard-cell leakage at SS
     - at most 0.40 mW
     - at most 0.60 mW
   * - macro power for IR analysis, 64x64 and 256x32
     - 1.5 and 1.2 mW
     - 1.67 and 1.34 mW


Release 3.1
===========

Release 3.1 is commit 8171e06. It is release 3.0's flow (``make grade`` in
``build/7200/``) with ``derivative/7200/later_change.patch`` added to release
3.0's RTL patches, laid out again at 0.9 ns. Its configuration is
``signoff/bracer_ecc_7200.toml``, and its views are in ``views/7200/``, where
its Liberty views replace release 3.0's and the LEF is unchanged.

Release 3.0 held a later change back while the lookup waited in the skid
entry (``skid_later``), but not once it had moved to the lookup register, so
its copy could hold such a change (see Release 1.4). The patch holds back
every valid entry of the lookup register's tables and region that is outside
its wait set (``lookup_mask``) while the lookup is in the lookup register, as
the Bracer-ECC specification (section Error history) requires. The copy bounds
stay 14 cycles, and 25 for a lookup accepted behind a waiting one.

The layout is made again from synthesis, with 61,532 cells at synthesis and
48.2% starting utilization. It has 81 spare groups of 1,389 cells (203.6
um2). The worst spare reach is 18.684 um (``tiehi``) and that of the ``hclk``
gate 14.931 um, against 20 um, and all 1,389 spares keep their master and
place from placement to the final layout. ``make grade-later-bench`` runs
``later_change`` at 0.9 ns on release 3.1's RTL and on the same RTL with the
mend reversed.

``signoff run signoff/bracer_ecc_7200.toml`` on the working build of commit
8171e06 passed in 30 minutes (run later-1), with setup +29.2 ps in ``func``
and +325.0 ps in ``shift`` at SS, hold +9.4 ps at FF, an IR drop of 1.44% at
VSS and 140.56 mW in the sustained workload at 0.9 ns. The clean checkout of
that commit rebuilt release 3.1's files byte for byte (see Release 1.4). Its
own checks gave the figures below, except that ``make check-liberty`` fails
on one figure of the ``ff`` and ``shift_ff`` views (``ahb_hrdata[1]`` early,
236.99 ps against 239.99 ps in the database, 3.00 ps where 1% or 1 ps is
allowed). The miss stands in ``signoff/pending``, and
since ``grade-checks`` stops at that check, the remaining checks and the
sign-off run were started on their own. Release 3.1 is the hand-off for
DDR5-7200 channels.

Targets of release 3.1
----------------------

Release 3.1 is held to release 3.0's limits and targets (section Release 3.0).
The table gives the figures of run later-1, with release 3.0's in parentheses
where run grade-1 gives them.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Later change kept out of a lockstep copy
     - a lookup accepted at or before the verdict edge poisoned with no retry
     - passes at 0.9 ns, and fails with the mend reversed
     - ``make grade-later-bench``
   * - Throughput
     - at least 71.1 GB/s
     - 71.11 GB/s in both workloads
     - sign-off
   * - First-pass latency, with a retry
     - at most 10, at most 24 cycles
     - 9, 19
     - sign-off
   * - Rate at the longest DFI arrival time (64 cycles)
     - at least 57.6 GB/s with clean reads
     - 60.87 (normal), 59.94 (lockstep); every read retried 35.68 and 35.56
     - ``make grade-arrival``
   * - Copy margins
     - each derived margin reached, none undercut
     - passes with release 3.0's margins; latest copy through the skid entry
       at A + 16
     - ``make grade-late-copy``
   * - Setup, every mode at SS with 5% OCV and 30 ps
     - met
     - func +29.2 ps (+26.2), shift +325.0 ps (+381.6)
     - sign-off
   * - Hold at SS and FF with 8 ps
     - met
     - FF +9.4 ps (+9.5), SS +26.8 ps (+29.7)
     - sign-off
   * - Port budgets
     - met in both modes
     - least setup margin 40.0 ps (DFI read data; 39.8), least hold 24.4 ps
       (read return; 22.2)
     - ``make check-liberty``, integration notes (Releases 1.4, 2.2 and 3.1)
   * - Hand-off views against the layout
     - every figure within 1% or 1 ps
     - one figure 3.00 ps off (``ahb_hrdata[1]`` early, ``ff`` and
       ``shift_ff``), every other within 1.74 ps
     - ``make check-liberty``, ``signoff/pending``
   * - Drop-in, lanes, parent
     - pins, layers, M9 straps equal to release 1.3's
     - equal, LEF unchanged; lane and parent checks pass
     - ``make check-dropin``, ``make check-lanes``, ``make check-parent``
   * - Spare reach
     - every type within 20 um
     - at most 18.684 um (``tiehi``), ``hclk`` gate 14.931 um
     - ``make grade-check-spares``
   * - Spares kept
     - every spare's master and place unchanged from placement to final
     - 1,389 of 1,389 unchanged
     - ``make grade-check-spares``
   * - Standard-cell leakage at SS
     - at most 0.60 mW
     - 0.3719 mW (0.365); TT 0.0351 mW (0.034)
     - ``make check-leakage``
   * - Leakage at TT, macros included
     - at most 2.45 mW
     - 2.354 mW (2.354)
     - sign-off (goals)
   * - SLVT share of instances
     - at most 32%
     - 0.03% (25 of 84,480)
     - ``make check-vt``
   * - Flops behind clock gates
     - at least 90%
     - 98.45% (13,248 of 13,457)
     - ``make check-gating``
   * - Idle standard-cell power
     - at most 15% of full load
     - 8.96% (2.626 against 29.319 mW, TT; 9.02%)
     - ``make check-idle-power``
   * - Static IR drop per rail
     - at most 2%
     - 1.44% (VSS, 10.1 mV), 1.34% (VDD); 1.42% and 1.32% in release 3.0
     - sign-off
   * - DRC and LVS
     - clean
     - clean, with the decap fill
     - sign-off
   * - Scan shift through all 16 chains
     - every chain, spare flops in them
     - 16 of 16
     - ``make check-scan``
   * - Four-state control outputs after each reset
     - never unknown
     - none unknown (on the RTL)
     - ``make check-xprop``
   * - Cells
     - under the locked ceiling of 100,000
     - 61,532 at synthesis, 62,903 in the synthesis netlist with the
       spares (62,648), 79,214 at sign-off without fill and taps (78,637)
     - sign-off
   * - Outline
     - release 1.3's, not sized again
     - 48.2% starting utilization, 57.1% at sign-off
     - sign-off
   * - Mutants, coverage
     - 26 of 30, 14 of 20 in control; 90%
     - 28 of 30, 19 of 20; 100% and 100%
     - sign-off

Commands
========

Each release after 1.0 is built in a folder of its own under ``build/``. Its
``-checks`` target runs the own checks, the view checks and the parent check
on that folder's layout, together with the release's own checks given below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it does
   * - ``make check-leakage``
     - standard-cell leakage at SS and TT by Vt flavour, unit and setup slack,
       beside idle and full-load power
   * - ``make check-views``
     - the hand-off views against the routed layout: LEF, the Liberty of both
       modes at both corners, the netlist's equivalence with the RTL, SPEF and
       each mode's SDC, and the parent check
   * - ``make check-parent``
     - the LEF and Liberty views in a parent floorplan: ports on the interface
       edges, the M9 straps on the block's, routing to every pin, timing of
       both modes at SS and FF
   * - ``make eco``
     - the layout of releases 1.1 and 1.2: the patches of ``eco/lost-irq/``
       applied to a copy, its synthesis, the ECO script on release 1.0's
       routed database, the GDS and the views, in ``build/eco/lost-irq/``
   * - ``make eco-checks``
     - the own checks, leakage, view checks and parent check on the lost-irq
       ECO's layout
   * - ``make eco-bench-lanes4``
     - the patched bench against a four-lane copy of the patched RTL
   * - ``make eco-leakage``
     - the layout of release 1.3: the leakage ECO on release 1.2's routed
       database, the GDS and the views, in ``build/eco/leakage/``
   * - ``make eco-leakage-checks``
     - the own checks, leakage against release 1.2's, view checks, parent
       check, port margins against release 1.2's and the netlist's equivalence
       with release 1.2's, on release 1.3
   * - ``make eco-later``
     - the layout of release 1.4: the patches of ``eco/lost-irq/`` and
       ``eco/later-change/`` applied to a copy, its synthesis, the ECO script
       on release 1.3's routed database, the GDS and the views, in
       ``build/eco/later-change/``
   * - ``make eco-later-checks``
     - the own checks, leakage against release 1.3's, view checks, parent
       check, port margins against release 1.3's, the netlist's equivalence
       with the patched RTL and the later-change run, on release 1.4
   * - ``make eco-later-margins``
     - every port group of both modes against release 1.3's margin, or 30 ps
       where that is smaller, with 1 ps allowed
   * - ``make eco-later-check-netlist``
     - the synthesis netlist proved equal to the patched RTL, then the final
       netlist proved equal to the synthesis netlist
   * - ``make eco-later-bench``
     - the run ``later_change`` on release 1.4's RTL, which must pass, and on
       the same RTL with the mend reversed, which must fail
   * - ``make eco-later-signoff``
     - ``make eco-later-checks``, then the sign-off run of
       ``signoff/bracer_ecc_eco3.toml``
   * - ``make bench-lanes4``
     - the bench against a four-lane copy of the RTL
   * - ``make derivative``
     - release 2.0: the patches of ``eco/lost-irq/`` and ``derivative/6400/``
       applied to a copy, the whole flow with the leakage and repair stages,
       the GDS and the views, in ``build/6400/``
   * - ``make derivative-checks``
     - the own checks, view checks, parent check, drop-in and lane checks,
       slack histograms, congestion map, the runs at 64 cycles and the
       late-copy check on release 2.0
   * - ``make bench-6400-arrival``
     - both workloads with every burst 64 cycles after its lookup, clean and
       with every read retried
   * - ``make check-late-copy``
     - the bench on copies of the RTL with the history copy one cycle late
   * - ``make check-late-copy-hold``
     - the bench on a copy of release 2.0's RTL with the copy 13 cycles late
       and counters, plus a run that resets ``mclk`` in a late-copy hold
   * - ``make spare``
     - release 2.2 (release 2.1 at commit c7639e9): release 2.0's patched RTL
       with ``eco/later-change/rtl.patch``, the whole flow with the spare,
       port-buffer, repair, leakage and repair stages and decap fill, the GDS
       and the views, in ``build/6400-spare/``
   * - ``make spare-checks``
     - the own checks, view checks, parent, drop-in, lane and spare checks,
       congestion map, slack histograms, the rate runs and the later-change
       run on release 2.2
   * - ``make spare-later-bench``
     - the run ``later_change`` on release 2.2's RTL and on the same RTL with
       the mend reversed
   * - ``make check-spares``
     - every spare type's reach over the core sites of the placed and final
       layouts, and every spare unchanged between them
   * - ``make bench-6400-rate``
     - the derivative's rate with a share of the reads retried and with a
       share of history changes, beside the specification's bound
   * - ``make grade``
     - release 3.1 (release 3.0 at commit 84ba6c0): release 2.0's patched RTL
       with ``derivative/7200/ports.patch`` and
       ``derivative/7200/later_change.patch``, its own constraints at 0.9 ns
       and release 2.1's flow with the spare groups and decap fill, the GDS
       and the views, in ``build/7200/``
   * - ``make grade-trial``
     - release 3.1 at placement: worst setup at SS with every port group, the
       stages of the worst paths, the Vt mix and a leakage estimate, in each
       mode, before the clock tree
   * - ``make grade-later-bench``
     - the run ``later_change`` at 0.9 ns on release 3.1's RTL and on the
       same RTL with the mend reversed


Open items
==========

* Release 3.1 misses ``make check-liberty`` on one figure. The early delay
  of ``ahb_hrdata[1]`` is 236.99 ps in the ``ff`` and ``shift_ff`` views and
  239.99 ps in the routed database, 3.00 ps apart where 1% or 1 ps is
  allowed. Every other figure is within 1.74 ps. The miss is listed in
  ``signoff/pending``.
* Release 3.1's sign-off run is not reached by ``make signoff``, because
  ``grade-checks`` stops at ``check-liberty``.
* Release 3.0's locked bench reaches the lookup skid entry once and never
  holds a later history change back for it. Four mutants of the new port
  logic pass all twelve locked runs and are caught only by the project's own
  runs (``make grade-ports-bench``, ``make grade-ports-mutants``; design
  review, 3.0-j).
* The up-to-25-cycle copy of a lookup accepted behind a waiting one, in
  releases 3.0 and 3.1, is a bound that no run reaches. On both releases the
  copy search of ``make grade-late-copy`` brought such copies to A + 16 at
  the latest (one cycle after the check), and on release 3.0 the locked
  bench's 29 races returned in 17 and 19 cycles. The admission rule may
  bound it lower; that is not shown.
* The copy margins of release 3.0, which release 3.1 keeps, are measured
  only in simulation, over one seed of the copy search, and on release 3.0
  each derived margin is reached by one to three reads of some 900,000
  (``make grade-late-copy``, design review 3.0-n).
* In releases 3.0 and 3.1 ``mrst_n`` reaches the ``lk_ready`` register
  through one gate, the one ``mclk`` input with logic before its register
  (3.0-i).
* The history model of release 3.0 leaves out regions sharing a table,
  lockstep lookups, the copy's fetch, the slot and configuration conditions
  of ``lk_ready``, resets of the port register and skid entry, and a change
  merging in the cycle its entry starts (model/murphi/README.rst).
* Releases 3.0 and 3.1 start at 48.2% of the core, above the 46% that sized
  the outline. Release 3.0's ``hclk`` spare gates were within 19.76 um of
  every ``hclk`` register, against 20 um.
* Release 3.0's rate runs at 0.9 ns use one seed each, and no change run is
  made at 64 cycles or in lockstep.
* ``signoff run signoff/bracer_ecc_6400.toml --release`` (release 2.0) was run
  on the working build, not on the clean checkout's build. Release 2.1's ran
  on the clean build.
* A comment in ``derivative/6400-spare/spares.tcl`` says the timer reports the
  spare flops unclocked with the gate's enable tied low. The run found the
  flops' neighbours' scan inputs and the scan outputs behind them
  unconstrained instead (run spare-1).
* Release 2.0's cells and macros take 47.6% of release 1.3's core at the
  start, above the 46% that sized that outline at RTL freeze. The outline is
  kept so that the derivative stays a drop-in (design review, DR-14 and D-1).
* The four-lane rate is 64 B per cycle only while bursts arrive within 53
  cycles of their lookup (52 in lockstep). At 64 cycles clean reads give 53.9
  to 54.8 GB/s, but a twentieth of the reads retried already gives 50.2 to
  50.3 GB/s, below the channel's 51.2, and a fifth 46.5 to 48.0 GB/s. With a
  fifth retried the channel's rate holds up to 52 cycles. Changes spread over
  the history tables held the rate at every share measured (54.6 GB/s with
  every return queueing one), and on one table it holds up to a share of 0.125
  with no margin. The runs use one seed, and change runs in lockstep or at 64
  cycles were not made (run spare-1, D-10, D-11).
* The spare flops of releases 2.1 and 2.2 are clocked in ``func`` (their
  gates' functional enable is tied high, see above), which raised idle power
  from 5.60% of full load in release 2.0 to 8.12% in release 2.1 (9.24% in
  release 2.2). The ``hclk`` spares cover the register column and the region
  where release 2.0 placed its ``hclk`` registers, and the reach check does not
  trace these layouts' ``hclk`` registers. No metal-only change has been made
  with the spares, and the four-state check runs on the RTL, which has no
  spares.
* The decap cells have no Liberty view in the kit, so their leakage and
  capacitance are in no power, timing or IR figure.
* The late-copy hold of release 2.0 never rises in the locked runs, since the
  copy margin is one cycle. ``make check-late-copy-hold`` raises it with the
  copy 13 cycles late, at every corner, but a reset that cuts a long hold
  while the copy is still on its way is not covered, and its corner with
  ``rr_ready`` low rests on one cycle.
* The locked bench's ``resets`` run sends no DFI burst in the first cycle
  after ``mrst_n`` rises. Release 2.0's own run ``late_copy_reset`` (in ``make
  check-late-copy-hold``) does, and checks that it is ignored.
* The lanes are not fenced. Lane 2 centres 3.3 um inside its quarter in
  release 2.0 and 2.8 um in release 2.1.
* Releases 1.3 and 1.4 meet 48.0 GB/s with no margin, and their lockstep
  first pass sits on its 10-cycle bound, because three lanes come nearest the
  planned instance count (run lanes-3). Release 2.0 serves the faster
  channel.
* The slot table of releases 1.3 and 1.4 has no copy-valid bit. The assertion
  ``copy_before_fetch`` holds in every run, and the margin in the worst case
  is 1 cycle in normal mode and 3 in lockstep (design review, F1, M1 and T1).
  Release 2.0 adds the bit.
* Release 1.0 keeps its IRQ_STATUS[4] fault (closed in release 1.1, below), so
  ``make bench-lanes4`` on the frozen RTL still fails ``+test=latency``.
* The macro views are the kit's abstract models with typical tables only, so
  macro timing, power and IR drop are estimates (integration notes, section
  Estimates).
* Leakage recovery stops at the 6 ps band over release 1.2's worst setup.
  0.149 mW of the 0.290 mW left at SS sits on cells within 50 ps of their
  limit, and 0.051 mW in the clock tree and gates, which are kept (run
  power-1).
* The stem of the worst lookup path keeps its two hold cells, since without
  them its hold path to the slot table would fall below the lookup inputs'
  margin (run power-1).
* The parent check applies the router's rules and the obstruction overlap
  only. It does not analyse the parent's IR drop, and ``make check-lef`` does
  not read the kit's end-of-line and corner rules. The views' clock-pin arcs
  are checked for presence, not value (run views-1).


Closed items
============

* A four-lane build had no copy-valid bit, and a history copy one cycle late
  made the fetch read a stale copy (``copy_before_fetch`` fails on release
  1.1's RTL at four lanes). Release 2.0 waits for the copy (``make
  check-late-copy``).
* The lost-irq ECO's views were not remade when release 1.0's database was
  remade in an existing build, because its sub-make took that database as old.
  It now takes the database's stage digest as old, so the views follow the
  database.
* The README named releases by tags, which a fresh clone does not hold.
  Releases are named by their commits.
* Release 1.2 had no leakage recovery and kept more hold cells on the lookup
  stems than it needed. Release 1.3 swaps 59,831 cells to a higher Vt and
  takes 8 hold cells off the stems and makes 8 smaller, with leakage at SS 68%
  lower (run power-1).
* IRQ_STATUS[4] (log entries lost) came from a one-bit Gray count in release
  1.0, so two losses in consecutive ``mclk`` cycles could leave it unset.
  Release 1.1 widens the count to two bits by an ECO. ``lost_entries`` passes
  in all 16 cases and ``make eco-bench-lanes4`` passes every run (run eco-1).
* The LEF obstructed the whole die on M1 to M9, over the pins and supply
  straps too, and the Liberty views covered ``func`` only, so ``scan_en`` had
  no arc. Release 1.2 writes a LEF with each pin and strap clear and Liberty
  views of ``shift``, and ``make check-parent`` routes to every pin and times
  both modes in a parent (run views-1).
