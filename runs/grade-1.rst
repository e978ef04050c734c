Grade 1: release 3.0, the four-lane block at 0.9 ns
===================================================

Release 3.0 runs ``mclk`` at 0.9 ns for DDR5-7200 channels (``make grade``, build folder
``build/7200``, configuration ``signoff/bracer_ecc_7200.toml``, constraints ``flow/sdc/7200``).
The run went through five placement trials, three routed layouts and two sign-off runs. The
specification's sections Port registers at 0.9 ns and Layout at 0.9 ns give the result, and
the design review rows DR-19 to DR-23 and 3.0-a to 3.0-l its review.

Trials at placement
-------------------

Each trial times the placed database at SS with ideal clocks, scan flops, clock gates, OCV and
uncertainty (``make grade-trial``, ``scripts/placement_trial.tcl``). Trials 0 to 2 ran release
2.0's RTL, trials 3 and 4 the port-register patch.

.. list-table:: Trials at placement, func mode
   :header-rows: 1
   :widths: 8 34 10 12 12 24

   * - Trial
     - Change
     - Worst setup (ps)
     - SLVT cells
     - SS leakage (mW)
     - Worst stage
   * - 0
     - release 2.1's flow at 0.9 ns, leakage unpriced in synthesis
     - +32.4
     - 1,926 (2.71%)
     - 0.850
     - lane 1, errata positions to Forney weights (stage 5 to 6)
   * - 1
     - synthesis leakage price 0.04
     - +21.5
     - 1,557 (2.19%)
     - 0.830
     - lane 2, retry read to partial syndromes
   * - 2
     - synthesis leakage price 0.2
     - +38.8
     - 576 (0.81%)
     - 0.780
     - lane 2, erasure positions to erasure locator (stage 1 to 2)
   * - 3
     - port registers (``derivative/7200/ports.patch``)
     - +43.0
     - 1,759 (2.44%)
     - 0.850
     - history table address from the lookup register
   * - 4
     - port registers, no SLVT placed by layout
     - +36.9
     - 91 (0.12%)
     - 0.780
     - lane 0, errata positions to Forney weights

Trial 0 met the -10 ps bar but not the SLVT share. Synthesis had mapped 14,006 cells to SLVT,
and placement kept 1,926 of them, 491 on paths into the erasure locator, 356 into the Chien
verdict, 222 into the Forney weights and 205 into the partial syndromes. With leakage priced
in synthesis the same stages met with 576. The placed paths name the lane's stage 1 to 2 and
stage 5 to 6 as the worst, and every lane stage met by more than 38 ps, so no lane register
was added (DR-20). Every port group met at placement in both modes (trial 2, func: DFI
+196.6 ps, lookup +65.3, ``lk_ready`` +123.1, ``rr_ready`` +97.2, return +213.4; shift worst
+488.1 ps).

Trial 2 was taken through routing and repair. Sign-off on its repaired database read setup
+25.3 ps at SS, with the worst path from ``lk_data[23]`` into ``u_history.lookup_go``, and the
leakage stage's timer read the lookup inputs as the worst group (4.9 ps). The lookup port was
then the limit of the design, as DR-19 foresaw, and the port-register patch followed.

With the patch, placement repair took trial 3 to 1,759 SLVT cells from 1,157 in synthesis.
Trial 4 bars SLVT in layout (``FLOW_LAYOUT_DONT_USE``), and placement closed every path with
LVT cells at +36.9 ps. The layout went on to the clock tree from trial 4's settings.

Routed layouts
--------------

The first routed layout of trial 4 ended detailed routing at -24.5 ps, and sign-off on its
repaired database read -19.8 ps at SS, 76 endpoints, worst
``u_history.skid_valid`` to the address of history table 4. The tree had clocked the memories
two buffers below the root, about 200 ps ahead of the registers that drive their addresses,
and with useful skew it delayed ``u_retry.arrive_ptr`` further (331 ps against 131.9 ps at the
retry memory's clock pin). Two fixes were tried from the same placement:

.. list-table:: Routed variants, the layout's own timer at SS
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Variant
     - After the tree (ps)
     - After global route
     - After detailed route
     - SLVT after routing
   * - memory clock two buffers down, SLVT barred
     - -68.0
     - -32.4
     - -24.5
     - 54
   * - memory clock two buffers down, SLVT free
     - +4.7
     - +10.5
     - +18.5
     - 4,640
   * - memory clock four buffers down, SLVT barred
     - -3.3
     - +19.3
     - +23.3
     - 59

The memories now take their clock four buffers below the root, and SLVT stays barred.

The first full layout passed every check but one in its sign-off run (27 passed): static IR
drop read 2.0024% on VSS, against 2%::

    fail drop/VSS: 2.0024 % (at most 2), 14 mV at clkbuf_leaf_36_mclk (18.036, 89.1)

The drop fell from 10.5 mV to 14.0 mV along one M1 rail in the 7 um strip between the
history memory columns, where two tree buffers (BUFx12f) stood at its end. The core grid's m5
straps run at 5.4 um, and over the memories and their halos the memories' own grid takes their
place, so the strip kept one m5 pair and its rails ran up to 5 um to it. With the core's m5
straps at 2.7 um the same flow read VSS 1.42% and VDD 1.32% (slack and IR only), and that
layout is release 3.0.

Release layout
--------------

Synthesis gave 61,274 cells (62,648 in the synthesis netlist with the spares). The floorplan
from release 1.3's abstract starts at 48.2% (48.8% with the spares). The spare stage set 81
groups, 32 of them with ``hclk`` spares, 1,392 cells and 204.6 um2. Placement gave 73,622
instances at 54.3% (53.7% without the spares) and +44.1 ps at SS with ideal clocks (trial of
the release layout: worst stage lane 2 partial syndromes from the retry read, 70 SLVT cells,
shift +489.2 ps). The tree ended at -6.7 ps before global routing, global and detailed
routing at +12.0 and +18.4 ps, with no overflow and no router violation. Leakage recovery
(``5_3_leakage``, release 2.1's 4 ps band) made 59,557 swaps (59,516 LVT to RVT, 27 SLVT to
LVT, 14 SLVT to RVT), and the layout's timer then read +21.0 ps setup and +10.0 ps hold at FF.

.. list-table:: Setup slack at SS of the register endpoints and cells before and after leakage recovery (make slack-histograms)
   :header-rows: 1

   * - Slack (ps)
     - Endpoints before
     - Cells before
     - Endpoints after
     - Cells after
   * - 50-100
     - 0
     - 0
     - 3
     - 52
   * - 100-200
     - 1,252
     - 21,560
     - 2,762
     - 41,668
   * - 200-400
     - 2,498
     - 26,439
     - 2,313
     - 11,327
   * - >400
     - 38,536
     - 27,732
     - 37,208
     - 22,684

The congestion map of the routed layout (``make congestion-map``) has no tile of the lane band,
of the channels beside R2 and R7 or of the ingress band over 80%: the lane quarters reach
43.4, 48.6, 49.1 and 43.6%, the R1-R2 channel 47.3%, the R7-R8 channel 41.9% and the ingress
band 61.8%. ``make check-lanes`` passes.

Sign-off
--------

``signoff run signoff/bracer_ecc_7200.toml --record`` on the working build::

    SIGNOFF PASS bracer_ecc_7200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run had read the configuration before the ``[[rebuilt]]`` entries were added, so that check
ran alone afterwards (``--only rebuilt``: 5 of 5 passed).

.. list-table:: Release 3.0 against release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.1 (spare-1)
     - Release 3.0
   * - setup, ``func`` at SS / TT / FF
     - +51.3 / +199.2 / +268.0 ps
     - +26.2 / +132.6 / +182.5 ps
   * - setup, ``shift`` at SS / TT / FF
     - +510.4 / +666.2 / +756.0 ps
     - +381.6 / +548.0 / +638.6 ps
   * - hold at FF / TT / SS (both modes)
     - +10.4 / +17.6 / +31.2 ps
     - +9.5 / +19.1 / +29.7 ps
   * - worst setup path at SS
     -
     - lane 2, ``s1_era_pos`` to ``s2_xi``
   * - cells at synthesis (sign-off's synthesis netlist)
     - 61,296
     - 62,648
   * - cells at sign-off, without fill and taps
     - 77,500
     - 78,637
   * - SLVT cells
     - 200 (0.24%)
     - 26 (0.03%)
   * - standard-cell leakage at SS / TT
     - 0.329 / 0.032 mW
     - 0.365 / 0.034 mW
   * - leakage at TT with macros
     - 2.351 mW (goal 2.40)
     - 2.354 mW (goal 2.45)
   * - power in the workload
     - 126.8 mW at 1.0 ns
     - 140.6 mW at 0.9 ns
   * - static IR drop, VSS / VDD
     - 1.29% / 1.20%
     - 1.42% / 1.32%
   * - idle power, locked power bench at 1.0 ns
     - 8.12%
     - 9.02%
   * - flops behind clock gates
     - 98.44%
     - 98.45%
   * - scan chains
     - 858 x 14, 856, 499
     - 863 x 14, 850, 527
   * - mutants, coverage
     - 27 of 30, 19 of 20, 100%, 100%
     - 28 of 30, 19 of 20, 100%, 100%

Own checks on the release layout: ``check-gating``, ``check-vt``, ``check-scan`` (16 chains),
``check-xprop`` (RTL with the port patch), ``check-idle-power``, ``check-leakage`` (with its
0.60 mW bound at SS, seen to fail with a bound of 0.30 mW), ``check-lef``, ``check-liberty``
(largest gap 1.67 ps), ``check-netlist``, ``check-spef``, ``check-sdc``, ``check-parent``
(release 1.3's parent at 0.9 ns: func setup +29.0 ps at SS, hold +20.2 ps at FF),
``check-dropin``, ``check-lanes``, ``grade-check-spares`` (worst reach 19.76 um, for the
``hclk`` gate at the registers; 1,392 of 1,392 spares unchanged) and ``grade-trial`` all passed.
The port margins stand beside release 2.1's in the integration notes.

Rate at 0.9 ns
--------------

``make grade-arrival`` and ``make grade-rate`` on the release's sources (GB/s, one seed each):

.. list-table::
   :header-rows: 1

   * - Run
     - Share
     - Arrival (cycles)
     - Measured
     - Bound
     - Claim
   * - normal / lockstep, clean
     - 0
     - 64
     - 60.87 / 59.94
     - 60.68 / 59.88
     - 57.6
   * - normal / lockstep, every read retried
     - 1
     - 64
     - 35.68 / 35.56
     - 35.56 / 35.56
     - none
   * - normal / lockstep, retries
     - 0.05
     - 64
     - 55.87 / 55.79
     - 60.32 / 59.49
     - none
   * - normal / lockstep, retries
     - 0.2
     - 64
     - 53.29 / 51.64
     - 59.26 / 58.35
     - none
   * - normal / lockstep, retries
     - 0.25
     - 64
     - 52.99 / 51.17
     - 56.89 / 56.91
     - none
   * - normal / lockstep, retries
     - 0.2
     - 52
     - 59.26 / 59.26
     - 59.26 / 59.26
     - 57.6
   * - changes spread over the tables
     - 0.625 / 0.75 / 1
     - 32
     - 71.11 / 70.10 / 60.44
     - 71.11
     - 57.6
   * - changes on one table
     - 0.11 / 0.125 / 0.25
     - 32
     - 58.29 / 56.89 / 47.66
     - 58.32 / 56.95 / 47.43
     - 57.6 at 0.11 only

Port tests and late copies
--------------------------

Four mutants of the new port logic pass all twelve locked runs. The runs of
``derivative/7200/ports_tb.patch`` catch each (``make grade-ports-mutants``), and pass on the
release's RTL together with the locked runs (``make grade-ports-bench``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing run
     - First message
   * - hold-back of later changes removed
     - ``skid_changes``
     - ``CNT_RETRY 0, expected 1``
   * - skid wait set taken from the current match
     - ``skid_changes``, ``skid_pair``
     - ``CNT_RETRY 0, expected 1``
   * - configuration change ignores the port register
     - ``port_config``
     - ``configuration applied while reads were in flight``
   * - DFI valid mask after reset removed
     - ``port_reset``
     - ``CNT_DROP 2, expected 1``

``make grade-late-copy-hold`` (copy 12 cycles late) passes: the hold rose for 133 cycles in
normal mode and 101 in lockstep, with ``rr_ready`` low 2, around ``mrst_n`` 5, and no stale copy
taken.

``make grade-late-copy`` first failed. In its first form it scanned copy delays of 1 to 4
cycles over the locked runs with the hold's counters, and the hold first rose at delays of 2
(normal) and 4 (lockstep), against the margins of 0 and 2 that the specification derives::

    delay  normal cycles  lockstep cycles  assertion  failing runs
    1      0              0                0          all pass
    2      4              0                0          review_timing
    4      16             4                0          review_timing

The locked bench's copy races are placed for release 2.1's edges. The latest copy needs the last
change of a lookup's set queued at its acceptance edge A and a lookup to the same table accepted
at A - 1, whose table read now comes in the cycle that ends at A + 1. A copy search run
(``derivative/7200/copy_search_tb.patch``: reads to one table and two regions with corrected
symbols at the shortest DFI latency, 6,000 rounds in normal mode and 32,000 in lockstep,
3.5 million cycles) reached it, and the delay scan then raised the hold at every delay, since a
lookup that goes through the skid entry gets its copy up to a cycle after its check without any
delay. The check now measures each read's margin with a monitor read only by simulation
(``derivative/7200/copy_margin.patch``) and requires the derived margins, reached and never
undercut. The search found one more case that the specification did not state: a lockstep pair
behind a waiting lookup keeps a margin of 1 (review 3.0-n, specification corrected)::

    grade with the late copy: PASS, 0 of 13 runs failed
    grade without the copy wait, with the late copy: PASS, 1 of 13 runs failed, 0 for another cause
    copy search with the margin monitor: PASS
    normal class 0, derived 0: PASS; normal class 0 reads 107205 least 0 at least 1, latest copy A+14, earliest check A+14
    normal class 1, derived 0: PASS; normal class 1 reads 10265 least 0 at least 1, latest copy A+14, earliest check A+14
    normal class 2, derived -11: PASS; normal class 2 reads 26530 least -1 at least 62, latest copy A+16, earliest check A+14
    lockstep class 0, derived 2: PASS; lockstep class 0 reads 462357 least 2 at least 1, latest copy A+14, earliest check A+15
    lockstep class 1, derived 1: PASS; lockstep class 1 reads 103006 least 1 at least 3, latest copy A+14, earliest check A+15
    lockstep class 2, derived -10: PASS; lockstep class 2 reads 202637 least 0 at least 7, latest copy A+16, earliest check A+15
    grade-late-copy: PASS

Class 0 has nothing waiting ahead of the lookup at its acceptance, class 1 a lookup waiting in the
skid entry or the lookup register, class 2 is a lookup that itself goes to the skid entry (its
bound is the 25-cycle copy, 11 and 10 cycles after the check). Without the copy-valid wait only
the copy search fails, on ``copy_before_fetch``. With the margins claimed one cycle larger in two
entries (``GRADE_COPY_MARGINS="normal:0:1 normal:1:0 normal:2:-11 lockstep:0:2 lockstep:1:2
lockstep:2:-10"``) the check failed as it should::

    normal class 0, derived 1: FAIL, below 1; normal class 0 reads 107205 least 0 at least 1, ...
    lockstep class 1, derived 2: FAIL, below 2; lockstep class 1 reads 103006 least 1 at least 3, ...
    grade-late-copy: FAIL

``make grade-late-copy`` took 5 minutes 21 seconds; it now runs in ``make grade-checks``.

The history protocol model in its 3.0
form passed (367,995 states) and found one wording fault in the specification (review 3.0-m).

Release checks on one commit
----------------------------

The release commit is 84ba6c0: every later commit changes README.md and runs/ only. From a fresh
clone of it, with an empty HOME, ``JOBS=8`` and the build folder under /var/cache, ``make
signoff`` ran the six configurations in three chains in 1 hour 57 minutes 41 seconds (peak
resident memory 13.5 GB) and exited 0, with every own, view, drop-in, lane, spare, rate,
late-copy and parent check passing::

    SIGNOFF PASS bracer_ecc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bracer_ecc_6400: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bracer_ecc_eco1: 31 passed; not applicable: antenna, levels, faults
    grade-late-copy: PASS
    SIGNOFF PASS bracer_ecc_6400_spare: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bracer_ecc_7200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bracer_ecc_eco2: 31 passed; not applicable: antenna, levels, faults

Its build of release 3.0 gave the committed LEF and the four Liberty views byte for byte and the
figures of the working build above (setup +26.2 ps in ``func`` at SS, hold +9.5 ps at FF,
leakage_power_mw 2.354, IR 1.42%, 78,637 cells). ``signoff run signoff/bracer_ecc_7200.toml
--release`` on that build passed in 16 minutes 30 seconds::

    SIGNOFF PASS bracer_ecc_7200: 30 passed; not applicable: frozen, antenna, levels, faults

An earlier clean ``make signoff`` of commit e515452, before the port tests, the protocol model and
the copy search, had passed all six in 124 minutes, and ``--release`` on it in 17 minutes.

Not run or unchecked
--------------------

The copy of a lookup accepted behind a waiting one is derived as up to 25 cycles after
acceptance; the copy search brought such copies to A + 16 at the latest, and the locked bench's
29 races returned in 17 and 19 cycles. The copy margins rest on one seed of the copy search. The
decap cells are in no power, timing or IR figure.
