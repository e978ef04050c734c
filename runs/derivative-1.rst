Derivative 1: the four-lane derivative, release 2.0
==================================================

Release 2.0 is the block with four decode lanes for DDR5-6400 channels, laid out from release
1.1's RTL with ``derivative/6400/rtl.patch`` in release 1.3's outline (``make derivative``, build
folder ``build/6400``). The specification's section Four-lane derivative gives the design, and
the design review rows DR-14, DR-15 and D-1 to D-9 its review.

Synthesis and floorplan
-----------------------

The first build set only ``LANES = 4``. Synthesis kept the rotating scheduler's carry count and
tags and the egress lane tags as registers, so the patch builds the fixed four-lane scheduler
as its own branch. The copy-valid bit and the later copy fetch then added about 420 cells:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Cell and macro area (um2)
   * - release 1.1, three lanes
     - 56,101
     - 12,898
     - 13,468
   * - ``LANES = 4`` alone
     - 59,700
     - 13,250
     - 13,920
   * - fixed scheduler, without the copy-valid bit
     - 59,526
     - 13,119
     - 13,888
   * - release 2.0 patch
     - 59,948
     - 13,167
     - 13,927

The floorplan stage reads release 1.3's abstract::

    floorplan: cells 8882 um2, macros 5150 um2, core 254.664 x 115.830 um, starting utilization 47.6%

``make check-dropin`` passes on the derivative's LEF (1,331 pins, 94 M9 straps and the M8 and
M9 obstructions equal to release 1.3's). It was seen to fail on a copy of release 1.3's LEF
with one pin moved by 0.054 um::

    pin dfi_rddata[0]: {DIRECTION INPUT} {M5 72.342 0.000 72.366 0.240} {USE SIGNAL}, released {DIRECTION INPUT} {M5 72.288 0.000 72.312 0.240} {USE SIGNAL}
    check_dropin: FAIL, 1 differences

Placement and routing
---------------------

Placement gave 68,774 instances (taps and macros included), 52% utilization and +33.9 ps of
setup with ideal clocks. The lanes stand in order under their return slices
(``make check-lanes``, centroids of each lane's registers):

.. list-table::
   :header-rows: 1

   * - Lane
     - Quarter (um)
     - Centroid (um)
     - Margin to the quarter's edge (um)
   * - 0
     - 72.1 to 113.3
     - 89.1
     - 16.9
   * - 1
     - 113.3 to 154.5
     - 144.4
     - 10.1
   * - 2
     - 154.5 to 195.6
     - 192.4
     - 3.3
   * - 3
     - 195.6 to 236.8
     - 232.1
     - 4.7

The check fails on release 1.0's three-lane layout, whose lanes rotate (lane 0 centred at
200.7 um, lane 3 without registers), and on a copy with lanes 1 and 2 renamed. Lanes 1 to 3 sit
east of their quarters' middles, lane 2 with only 3.3 um to spare.

Stage figures from the layout timer (SS setup, FF hold, in ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup before repair
     - Hold before repair
     - Setup after
     - Hold after
     - Cells
   * - clock tree
     - -129.7
     - -47.0
     - +4.2
     - +9.9
     - 69,877
   * - global route
     - +11.8
     - -6.2
     - +34.8
     - +10.0
     - 71,869
   * - detailed route
     - +40.5
     - +5.6
     - +40.4
     - +10.5
     - 73,199

Global routing ended without overflow, and detailed routing with no violation. The routed
wire fill (``make congestion-map``, tiles of about 5.4 um, worst of M2 to M7) stays under 80%
in every tile of the lane band, the channels beside R2 and R7 and the ingress band:

.. list-table::
   :header-rows: 1

   * - Region
     - Mean
     - Maximum
   * - lane 0 / 1 / 2 / 3
     - 31.3 / 31.3 / 30.4 / 30.7%
     - 42.5 / 48.6 / 46.2 / 54.6%
   * - channel R1-R2 (R2's pin side, lanes 0 and 1)
     - 31.7%
     - 45.4%
   * - channel R7-R8 (R7's pin side, lanes 2 and 3)
     - 27.3%
     - 39.0%
   * - ingress band
     - 31.9%
     - 50.1%

The only tiles over 80% lie more than half under macros. The three-lane release's fullest
tile outside the macros, 82.4% on M6 under the middle of the north pins, has no match here: the
derivative's fullest lane tile is 54.6%, since each lane's return runs up to its own slice
(``doc/congestion_6400.png``). Four lanes brought no long path of their own. The worst path at
sign-off runs inside lane 3, from the erasure positions of the lane input register to the
erasure locator (+49.5 ps), and the port groups keep the margins in the table of
doc/integration.rst.

Leakage recovery and repair
---------------------------

The leakage stage (``5_3_leakage``, band 4 ps, specification section Four-lane derivative)::

    eco: swap candidates 72171, kept clock tree 692, synchronizers 198, ...
    eco: bulk swaps 24225, taken back 0, setup ss 41.01 ps
    eco: graded swaps 35892 of 47554, refused 11662, setup ss 43.80 ps
    eco: changes 60117: {L to R} 60033 {SL to R} 50 {SL to L} 34
    eco: setup ss wns 43.8 tns 0.0, hold ff wns 9.5 tns 0.0, hold ss wns 29.8, cells 73199

On the first layout of this run, before the copy-valid bit, the stage stopped on the lookup
inputs' hold floor: their worst hold paths run through two buffers on one input net, each a
side load of the other's paths, so both were kept and neither could be swapped alone. The
joint swap of such pairs (``hold_joint_swaps``) raised that group's hold from 18.6 to 24.5 ps
there. Release 1.3's own run keeps it off and stays byte-identical.

The first sign-off of the finished layout failed on slew alone::

    fail slew/func/SS: 2 pins over; worst hold12968/A 0.3301 ns (at most 0.32), load_slew5760/Y 0.3289 ns (at most 0.32)

The driver, a hold buffer on a ``scan_in`` path, had gone to RVT in the leakage stage. The layout
timer read 319.2 ps against sign-off's 330.1 on that long net. The repair stage (``5_4_eco``) now
counts a slew within 5% of the limit as a violation and returns such a driver to its LVT twin::

    eco: load_slew5760/Y over 304 ps, driver load_slew5760 HB1xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_L
    eco: drivers swapped back for slew 1
    eco: setup 43.9 ps, hold 9.5 ps, within margins of 0.0 and 8.0, nothing to repair

.. list-table:: Standard-cell leakage (``make check-leakage``, full-load pin states)
   :header-rows: 1

   * - Database
     - SS (mW)
     - TT (mW)
     - LVT / RVT / SLVT at SS (mW)
   * - routed, before the stage
     - 0.9544
     - 0.1006
     - 0.9341 / 0 / 0.0203
   * - final
     - 0.3154
     - 0.0300
     - 0.1931 / 0.1081 / 0.0141

Setup slack at SS by endpoint and by cell (``make slack-histograms``) shows the wall that the
stage builds at its band:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoints before
     - Endpoints after
     - Cells before
     - Cells after
   * - 30 to 50
     - 9
     - 607
     - 210
     - 12,651
   * - 50 to 100
     - 493
     - 1,145
     - 9,317
     - 17,382
   * - 100 to 200
     - 991
     - 1,796
     - 17,307
     - 10,862
   * - 200 to 400
     - 4,047
     - 2,884
     - 20,210
     - 10,481
   * - over 400
     - 35,971
     - 35,079
     - 24,421
     - 20,089

No endpoint is under 30 ps in either. Worst endpoint 40.75 ps before, 43.92 ps after.

Rate
----

The twelve locked runs at ``+lanes=4`` read 64.0 GB/s in both workloads, first pass 9 and retry
19 cycles. ``make bench-6400-arrival`` delivers every burst 64 cycles after its lookup::

    normal clean: 2000 reads, 0 retried, read_gbps 54.78, bound 51.2, PASS
    lockstep clean: 1000 reads, 0 retried, read_gbps 53.94, bound 51.2, PASS
    normal retried: 2000 reads, 2000 retried, read_gbps 32.11, bound none, PASS
    lockstep retried: 1000 reads, 1000 retried, read_gbps 32.00, bound none, PASS

The plan's 48.8 GB/s with every read retried counted slots only. Each retried burst passes the
lanes twice, so the lanes cap it at 32 GB/s. The target was seen to fail on the first version
of the arrival patch, whose throttle halved the normal rate (``read_gbps 32.00 ... FAIL, below
51.2 GB/s``).

``make check-late-copy`` delays the history copy by one cycle in copies of the RTL: the
derivative passes all twelve runs, and release 1.1 at four lanes fails ``review_timing``::

    release review_timing: FAIL, [1814000] %Error: bracer_retry.sv:421: Assertion failed in bracer_ecc_tb.dut.u_retry.copy_before_fetch: slot 42: ...
    check-late-copy: PASS

Before the copy-valid bit was in the patch the same check failed on the derivative's side with
that message, and a delay of zero failed it on the release's side.

The one-cycle delay never raises the hold, since the derivative's copy margin is one cycle (D-4).
``make check-late-copy-hold`` delays the copy by 13 cycles in a copy of the RTL with counters,
runs the twelve locked runs and an own run, ``late_copy_reset``, that resets ``mclk`` in the
first cycle of a late-copy hold and then checks that the reads in flight are dropped, bursts
during and right after the reset are ignored, ``lk_ready`` rises 258 cycles after the reset,
and the first lookup returns correctly::

    hold in normal mode: reached, cycles 145
    hold in lockstep: reached, cycles 114
    hold with rr_ready low: reached, cycles 1
    hold with a lockstep second return waiting behind the first: reached, cycles 114
    mrst_n during or right after the hold: reached, cycles 5
    second return held for its own copy: never
    check-late-copy-hold: PASS

Every run but ``review_timing`` passes, and that one fails only on its exact-latency check of
F1, whose reference read now waits for its copy. The check failed with a delay of 2 (four
corners not reached), with the reset 5 cycles early (``mrst_n`` corner not reached), and on an
RTL change that lets the DFI register take a burst during reset (``CNT_DROP 1, expected 0``).
The locked ``resets`` run passes on that change, since it sends no burst in the first cycle
after the reset.

Sign-off
--------

``signoff run signoff/bracer_ecc_6400.toml --record`` on the finished layout (working build of
commit a3f1b49)::

    SIGNOFF PASS bracer_ecc_6400: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - setup, ``func`` at SS
     - +35.3 ps
     - +49.5 ps
   * - setup, ``shift`` at SS
     - +569.1 ps
     - +508.8 ps
   * - hold at FF / SS
     - +10.1 / +26.9 ps
     - +9.0 / +29.8 ps
   * - cells at sign-off (without fill and taps)
     - 71,267
     - 73,181
   * - standard-cell leakage at SS / TT
     - 0.290 / 0.027 mW
     - 0.315 / 0.030 mW
   * - leakage at TT with macros (goal at most 2.40 mW)
     - 2.347 mW
     - 2.349 mW
   * - power of the sustained workload
     - 126.76 mW
     - 125.52 mW
   * - static IR drop, worst rail
     - 1.33%
     - 1.28%
   * - idle standard-cell power
     - 6.88%
     - 5.60%
   * - flops behind clock gates
     - 98.38%
     - 98.41%
   * - SLVT share
     - 0.18%
     - 0.21%

``signoff run signoff/bracer_ecc_6400.toml --release`` on the same build, with the views of
``views/6400/`` committed and rebuilt, at commit cc4e8b3, took 22 minutes::

    SIGNOFF PASS bracer_ecc_6400: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` from a clean checkout of commit a1fe76b (empty HOME, JOBS=6) took 144 minutes::

    SIGNOFF PASS bracer_ecc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bracer_ecc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bracer_ecc_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bracer_ecc_6400: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks on the same build (``make derivative-checks``): gating, Vt, scan through 16 chains,
four-state, idle power, leakage, LEF, Liberty of both modes at both corners (largest gap 1.10 ps),
netlist equivalence with the RTL, SPEF, SDC, the parent check in release 1.3's parent, the
drop-in and lane checks, the slack histograms, the congestion map, the runs at 64 cycles and
the late-copy check all passed; ``make check-late-copy-hold`` passed on its own.

Not checked
-----------

The rate at retry shares between none and all, and under a stream of history changes
(D-3), was not run. A reset that cuts a long late-copy hold while the copy is still on its way
is not covered, and the hold with ``rr_ready`` low rests on one cycle. The macros' figures are estimates, as for release 1.3.
