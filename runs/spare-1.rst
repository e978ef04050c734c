Spare 1: spare cells and decap fill, release 2.1
================================================

Release 2.1 is release 2.0's RTL laid out again with spare-cell groups and decap fill
(``make spare``, build folder ``build/6400-spare``, configuration
``signoff/bracer_ecc_6400_spare.toml``). The specification's section Spare cells and decap fill
gives the design, and the design review rows DR-16 to DR-18, D-10 and D-11 its review. The run
made three layouts. The third is release 2.1.

Spare groups
------------

The spare stage (``2_3_spares``) set 67 groups on the staggered lattice of 15 um and added 15
where a sampled site was still more than 19 um from a type, 82 groups, 18 of them with the
``hclk`` row. ``make check-spares`` on the placed and the final layout of the third layout::

    check_spares: 6_final.def: 179248 components, 82 groups (18 with hclk cells), 1366 spare cells, 192.66 um2
    check_spares: 6_final.def: 429 rows, 1587324 core sites, 269108 of them in the hclk regions, core 2.160 2.160 to 256.824 117.990 um
    check_spares: 6_final.def against 3_3_detail_place.def: 1366 and 1366 spares, 0 differences
    check_spares: PASS

.. list-table:: Spares by type, worst Manhattan reach over the core sites of the final layout
   :header-rows: 1

   * - Type
     - Cells
     - Worst reach (um)
   * - inverter, buffer
     - 164, 164
     - 18.31, 18.31
   * - NAND2, NOR2
     - 164, 164
     - 18.28, 18.28
   * - AOI22, OAI22, XOR2
     - 82, 82, 82
     - 17.85, 18.39, 17.87
   * - scan flop and clock gate on ``mclk``
     - 164, 82
     - 17.12, 18.14
   * - TIELO, TIEHI
     - 82, 82
     - 18.31, 18.68
   * - scan flop and clock gate on ``hclk`` (register column and block)
     - 36, 18
     - 18.09, 19.28

The check failed on a copy of the layout with group g031 removed, and on copies with one spare
moved by a site or given another master::

    check_spares: 2_3_spares_no_g031.def: inv     168 cells  worst reach  28.620 um at site 149.661 60.075  above 20.0 um
    check_spares:   spare_g050_nand1 at 240.408 88.830 FS, placed at 240.354 88.830 FS
    check_spares: FAIL, 1 spare differing between the layouts

The functional enable of the spare gates
----------------------------------------

The plan tied each spare gate's functional enable low. An early sign-off run on a stitched
placement of that form (``--early`` on ``3_2_scan_stitch.def``) failed::

    FAIL  constrained  17 of 19 items passed, 190 s
            fail endpoints/func: 142 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[12], scan_out[14], scan_out[15] and 137 more
            fail endpoints/shift: 142 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[12], scan_out[14], scan_out[15] and 137 more

The timer takes the clock of a spare flop as constant, so the scan input of every flop that
follows one in a chain, and every scan output behind one, has no arrival. An early run on the
synthesis netlist had passed, since the chains are stitched only after placement. With the
enable tied high, the same run on the placed layout passed (``PASS  constrained  19 of 19 items
passed``), and the spare flops are clocked and timed in both modes.

Three layouts
-------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares
     - What failed
     - Fix
   * - first
     - 85 groups, spare gates ``ICGx2_ASAP7_75t_R``, reach sampled on every second row
     - sign-off passed all but ``record``; ``make check-scan``: ``error: no module, interface,
       program or primitive is named ICGx2_ASAP7_75t_R``
     - the spare gates take the design's own ``ICGx2_ASAP7_75t_L``, which the project's models
       cover; the reach is sampled on every row at 0.54 um
   * - second
     - 82 groups, gates ``ICGx2_ASAP7_75t_L``
     - the leakage stage stopped (``eco: FAIL, hold ff -0.297 ps``): the lookup inputs' hold was
       -4.1 ps on the routed database where gate inputs are timed one by one, against +10.5 ps in
       the routing stage's own view; then sign-off failed ``electrical``: ``port_buffers: 1 ports
       meet logic with no buffer or pad between: rr_ready``
     - the repair stage runs before leakage recovery too (``5_2_repair``, 1,942 hold cells), and
       ``5_2_ports`` gives ``rr_ready`` a buffer of its own (timing repair after the tree had
       split its net)
   * - third
     - 82 groups, as the second
     - nothing
     - release 2.1

The second layout's ``check-leakage`` also read the wrong database, since the variable that set
the leakage stage's input also set the check's. It was renamed.

Utilization and stages
----------------------

The floorplan reads release 1.3's abstract as release 2.0's does::

    floorplan: cells 8882 um2, macros 5150 um2, core 254.664 x 115.830 um, starting utilization 47.6%

With the spares' 192.7 um2 the starting utilization is 48.2%. Placement gave 70,494 instances
(release 2.0: 68,774), 53.2% utilization (52.5% without the spares) and +38.4 ps of setup with
ideal clocks. The lanes still stand in their quarters (``make check-lanes``): lane 0 8.7 um
inside its quarter, lane 1 4.6, lane 2 2.8 (release 2.0: 3.3) and lane 3 5.2 um, so no
placement region was needed.

.. list-table:: Stage figures from the layout timer (SS setup, FF hold, in ps)
   :header-rows: 1

   * - Stage
     - Setup before repair
     - Hold before repair
     - Setup after
     - Hold after
     - Cells
   * - clock tree
     - -122.5
     - -28.2
     - +4.9
     - +9.9
     - 72,125
   * - global route
     - -9.7
     - +0.9
     - +26.9
     - +10.0
     - 74,227
   * - detailed route
     - +41.3
     - +4.8
     - +41.3
     - +10.5
     - 75,575
   * - repair before leakage (gate inputs one by one)
     - +41.8
     - -4.1
     - +41.6
     - +10.7
     - 77,518
   * - leakage stage
     - +41.6
     - +10.7
     - +43.8
     - +10.6
     - 77,518

Global routing ended without overflow and detailed routing with no violation. The routed wire
fill (``make congestion-map``, worst of M2 to M7 by tile) stays at most 51.7% in the lane
quarters (lane 0 to 3: 51.7, 45.4, 43.2, 49.8%), 43.3% in the channel R1-R2, 37.2% in R7-R8 and
54.0% in the ingress band. The only tiles over 80% lie more than half under macros.

Leakage recovery
----------------

The leakage stage used release 2.0's band of 4 ps::

    eco: swap candidates 74901, kept clock tree 634, synchronizers 198, on port hold paths 96, beside critical captures 52, without a twin 0
    eco: changes 62789: {L to R} 62667 {SL to R} 69 {SL to L} 53

.. list-table:: Standard-cell leakage (``make check-leakage``, full-load pin states)
   :header-rows: 1

   * - Database
     - SS (mW)
     - TT (mW)
     - spares at SS (mW)
   * - after the repair, before the stage
     - 0.9819
     - 0.1038
     -
   * - final
     - 0.3294
     - 0.0316
     - 0.0043

.. list-table:: Setup slack at SS by endpoint and by cell (``make slack-histograms``)
   :header-rows: 1

   * - Slack (ps)
     - Endpoints before
     - Endpoints after
     - Cells before
     - Cells after
   * - 30 to 50
     - 9
     - 552
     - 200
     - 11,146
   * - 50 to 100
     - 496
     - 1,255
     - 9,633
     - 19,353
   * - 100 to 200
     - 993
     - 2,213
     - 17,867
     - 12,811
   * - 200 to 400
     - 4,241
     - 2,478
     - 21,806
     - 9,483
   * - over 400
     - 36,272
     - 35,513
     - 25,108
     - 21,821

Decap fill
----------

The final stage filled the rows with decap cells where they fit and fillers in the rest
(``build/6400-spare/flow/reports/decap.txt``). DRC and LVS passed with them.

.. list-table::
   :header-rows: 1

   * - Region
     - Decap cells
     - Decap area (um2)
     - Fillers
     - Filler area (um2)
   * - west column
     - 11,805
     - 2,777.7
     - 6,897
     - 145.2
   * - ingress band and retry row
     - 10,388
     - 2,195.2
     - 7,794
     - 161.2
   * - lane band
     - 20,107
     - 3,603.9
     - 17,987
     - 373.9
   * - egress band (north 16.2 um)
     - 5,538
     - 934.5
     - 6,255
     - 129.6
   * - east column
     - 5,794
     - 1,263.5
     - 3,917
     - 80.6
   * - total
     - 53,632
     - 10,774.8
     - 42,850
     - 890.5

The kit has no Liberty view of its decap cells, so their leakage and capacitance are not
modelled in any figure.

Rate runs
---------

``make bench-6400-rate`` (in ``make spare-checks``) on the derivative's RTL at ``+lanes=4``::

    retry_normal q 0.05 at 64 cycles: share 0.0500, read_gbps 50.29, bound 54.29, ring 48.76, claim none, PASS
    retry_lockstep q 0.05 at 64 cycles: share 0.0501, read_gbps 50.21, bound 53.54, ring 47.63, claim none, PASS
    retry_normal q 0.2 at 64 cycles: share 0.1994, read_gbps 47.96, bound 53.34, ring 48.76, claim none, PASS
    retry_lockstep q 0.2 at 64 cycles: share 0.2000, read_gbps 46.48, bound 52.51, ring 47.63, claim none, PASS
    retry_normal q 0.25 at 64 cycles: share 0.2500, read_gbps 47.70, bound 51.20, ring 48.76, claim none, PASS
    retry_lockstep q 0.25 at 64 cycles: share 0.2488, read_gbps 46.55, bound 51.25, ring 47.63, claim none, PASS
    retry_normal q 0.2 at 52 cycles: share 0.2000, read_gbps 53.33, bound 53.33, ring 53.33, claim 51.2, PASS
    retry_lockstep q 0.2 at 52 cycles: share 0.2000, read_gbps 53.33, bound 53.33, ring 53.33, claim 51.2, PASS
    change_spread c 0.625 at 32 cycles: share 0.6243, read_gbps 63.89, bound 64.00, claim 51.2, PASS
    change_spread c 0.75 at 32 cycles: share 0.7491, read_gbps 63.31, bound 64.00, claim 51.2, PASS
    change_spread c 1 at 32 cycles: share 0.9993, read_gbps 54.59, bound 64.00, claim 51.2, PASS
    change_table c 0.125 at 32 cycles: share 0.1248, read_gbps 51.28, bound 51.22, claim 51.2, PASS
    change_table c 0.25 at 32 cycles: share 0.2496, read_gbps 42.90, bound 42.69, claim none, PASS

Against release 2.0's text the check failed on two claims::

    retry_normal q 0.2 at 64 cycles: share 0.1994, read_gbps 47.96, formula 53.34, claim 51.2, FAIL, below 51.2 GB/s
    change_spread c 0.625 at 32 cycles: share 0.6243, read_gbps 63.89, formula 51.26, claim 51.2, FAIL, more than 2% over the formula

A fifth of the reads retried at 64 cycles reads 47.96 GB/s, not the 53.3 of the formula, because
slots are taken in ring order and a retried read holds up every lookup behind it; changes spread
over the tables go at up to one a cycle, not one every two. The specification's section Rate
against arrival time and retry share is corrected (D-10, D-11). The channel's 51.2 GB/s holds
with a fifth retried up to 52 cycles of arrival time and, at 64 cycles, only without retries.
The runs use one seed. Change runs in lockstep and at 64 cycles were not made.

Sign-off
--------

``signoff run signoff/bracer_ecc_6400_spare.toml --record`` on the third layout (working build,
commit b79b0a3 with the views of this run)::

    SIGNOFF PASS bracer_ecc_6400_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup, ``func`` at SS / TT / FF
     - +49.5 / +192.2 / +266.6 ps
     - +51.3 / +199.2 / +268.0 ps
   * - setup, ``shift`` at SS / TT / FF
     - +508.8 / +661.9 / +739.5 ps
     - +510.4 / +666.2 / +756.0 ps
   * - hold at FF / TT / SS (both modes)
     - +9.0 / +17.8 / +29.8 ps
     - +10.4 / +17.6 / +31.2 ps
   * - cells at synthesis (sign-off's synthesis netlist)
     - 59,930
     - 61,296 (the spares included)
   * - cells at sign-off, without fill and taps
     - 73,181
     - 77,500
   * - standard-cell leakage at SS / TT
     - 0.315 / 0.030 mW
     - 0.329 / 0.032 mW
   * - leakage at TT with macros (goal at most 2.40 mW)
     - 2.349 mW
     - 2.351 mW
   * - power of the sustained workload
     - 125.52 mW
     - 126.82 mW
   * - static IR drop, VSS / VDD
     - 1.28% / 1.20%
     - 1.29% / 1.20%
   * - idle standard-cell power
     - 5.60%
     - 8.12% (2.355 of 29.008 mW)
   * - flops behind clock gates
     - 98.41%
     - 98.44% (13,158 of 13,367, the 200 spare flops among them)
   * - SLVT share
     - 0.21%
     - 0.24%

The idle figure rises with the spare flops, which are clocked on every edge: at idle the spare
flops draw 0.23 mW and their gates 0.17 mW (a report of the spare instances on the idle
activity), and the clock group rises from 1.37 to 1.95 mW.

``make signoff`` from a clean checkout of the release commit c7639e9 (empty HOME, JOBS=8) took
184 minutes::

    SIGNOFF PASS bracer_ecc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bracer_ecc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bracer_ecc_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bracer_ecc_6400: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bracer_ecc_6400_spare: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/bracer_ecc_6400_spare.toml --release`` on that clean build took 17
minutes::

    SIGNOFF PASS bracer_ecc_6400_spare: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check, view check, drop-in, lane, spare, arrival, late-copy, rate and parent check of
that run passed, and release 2.1's rebuilt LEF and Liberty views are byte for byte those of
``views/6400-spare/``. CI (``.ci/run``) passed on a clean clone of c7639e9 in 643 seconds.

Own checks on the same build (``make spare-checks``): gating, Vt, scan through 16 chains (858
or 856 flops on ``mclk``, 499 on ``hclk``), four-state, idle power, leakage, LEF, Liberty of
both modes at both corners (largest gap 1.72 ps), netlist equivalence with the RTL
(EQUIVALENT), SPEF, SDC, the parent check in release 1.3's parent, the drop-in check against
release 1.3's LEF, lanes, congestion map, slack histograms, the spare check and the rate runs
all pass.

Not checked: the four-state check runs on the RTL, which has no spares. No metal-only change
was made with the spares, so their use rests on the integration notes' procedure. The decap
cells' effect on IR drop is not modelled. The spare flops' ``hclk`` regions come from release
2.0's placement of its ``hclk`` registers, and the check measures the reach over those regions,
not over the ``hclk`` registers of this layout.
