Runs
====

One row per run that decided something. WNS and TNS are mclk setup at SS with 5% OCV and
30 ps uncertainty: with ideal clocks for placed runs, and with propagated clocks and extracted
wires for routed ones. Hold is at SS with ideal clocks for placed runs and at FF for routed
ones. Cell area is the placed standard-cell area without macros, taps and fill. Instances count
every placed cell, taps and the 18 macros included, for placed runs; for routed runs the
figure is sign-off's count of cells without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Instances
   * - `lanes-4 <lanes.rst>`_
     - d39a848
     - 4
     - detailed placement
     - +41.1
     - 0
     - +18.2
     -
     -
     - 10,180
     - 69,249
   * - `lanes-3 <lanes.rst>`_
     - 4fa4633
     - 3
     - detailed placement
     - +43.5
     - 0
     - +27.7
     -
     -
     - 9,788
     - 66,294
   * - `route-1 <route-1.rst>`_
     - 51e1b01
     - 3
     - routed, filled, GDS
     - +45.7
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 10,659
     - 72,751 cells
   * - `signoff-1 <signoff-1.rst>`_
     - 51e1b01
     - 3
     - whole sign-off
     - +45.7
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 10,659
     - 72,751 cells
   * - `power-grid <power-grid.rst>`_
     - 6e9b9bd
     - 3
     - IR, grid, DRC, routing, slack, placement
     - +17.8
     - 0
     - +9.0 (FF)
     - 0
     - 0
     -
     -
   * - `signoff-2 <signoff-2.rst>`_
     - 0bca3bf
     - 3
     - whole sign-off, clean checkout: SIGNOFF PASS
     - +17.8
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 10,772
     - 73,244 cells
   * - `closure-1 <closure-1.rst>`_
     - ae2db39
     - 3
     - whole sign-off in the main build (recorded): SIGNOFF PASS
     - +32.5
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 10,579
     - 71,264 cells
   * - `release-1 <release-1.rst>`_
     - cffcd82
     - 3
     - whole sign-off, clean checkout, and --release: SIGNOFF PASS
     - +32.5
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 10,579
     - 71,264 cells
   * - `eco-1 <eco-1.rst>`_
     - a3843db
     - 3
     - ECO on release-1's routed layout, GDS, clean-checkout sign-off of releases 1.0 and 1.1: SIGNOFF PASS
     - +32.5
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 10,581
     - 71,275 cells
   * - `views-1 <views-1.rst>`_ (before)
     - af0a5ce
     - 3
     - parent check on release 1.1's views (commit a3843db): FAIL, 1,329 pins unreached, 94 straps unjoined, no shift view
     -
     -
     -
     -
     -
     -
     -
   * - `views-1 <views-1.rst>`_
     - 225ba8a
     - 3
     - release 1.2 views on eco-1's layout, parent check PASS, clean-checkout sign-off of both configurations and --release: SIGNOFF PASS
     - +32.5
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 10,581
     - 71,275 cells
   * - `power-1 <power-1.rst>`_
     - c6e90b8
     - 3
     - release 1.3 leakage ECO on release 1.2's routed layout, own and view checks PASS, signoff run of bracer_ecc_eco2: SIGNOFF PASS; SS leakage 0.910 -> 0.290 mW
     - +35.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 10,580
     - 71,267 cells
   * - `power-1 <power-1.rst>`_ (release)
     - b629d50
     - 3
     - release 1.3, clean-checkout sign-off of all three configurations and --release of bracer_ecc_eco2: SIGNOFF PASS
     - +35.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 10,580
     - 71,267 cells
   * - `derivative-1 <derivative-1.rst>`_ (placed)
     - 00872c5
     - 4
     - release 2.0 placed in release 1.3's outline, 47.6% starting and 52% placed utilization, lanes in order under their slices
     - +33.9
     - 0
     -
     -
     -
     - 10,295
     - 68,774
   * - `derivative-1 <derivative-1.rst>`_
     - a3f1b49
     - 4
     - release 2.0 routed, leakage stage and repair stage, own, view, parent and drop-in checks PASS, signoff run of bracer_ecc_6400: SIGNOFF PASS; SS leakage 0.954 -> 0.315 mW
     - +49.5
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 10,943
     - 73,181 cells
   * - `derivative-1 <derivative-1.rst>`_ (release)
     - a1fe76b
     - 4
     - clean-checkout make signoff of all four configurations: SIGNOFF PASS; --release of bracer_ecc_6400 on the working build (cc4e8b3): SIGNOFF PASS
     - +49.5
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 10,943
     - 73,181 cells
   * - `spare-1 <spare-1.rst>`_ (plan's form)
     - 2bd6063
     - 4
     - release 2.1 stitched placement with the spare gates' functional enable tied low: signoff --early FAIL, 142 endpoints unconstrained in each mode
     -
     -
     -
     -
     -
     -
     -
   * - `spare-1 <spare-1.rst>`_ (placed)
     - b79b0a3
     - 4
     - release 2.1 placed with 82 spare groups (1,366 cells), 48.2% starting and 53.2% placed utilization, lanes in their quarters
     - +38.4
     - 0
     -
     -
     -
     - 10,510
     - 70,494
   * - `spare-1 <spare-1.rst>`_
     - b79b0a3
     - 4
     - release 2.1 routed, port-buffer, repair, leakage and repair stages, decap fill, own, view, parent, drop-in, lane and spare checks PASS, signoff run of bracer_ecc_6400_spare: SIGNOFF PASS; SS leakage 0.982 -> 0.329 mW
     - +51.3
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,325
     - 77,500 cells
   * - `spare-1 <spare-1.rst>`_ (release)
     - c7639e9
     - 4
     - clean-checkout make signoff of all five configurations: SIGNOFF PASS; --release of bracer_ecc_6400_spare on that build: SIGNOFF PASS
     - +51.3
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,325
     - 77,500 cells
   * - `grade-1 <grade-1.rst>`_ (trial 0)
     - b13c063
     - 4
     - release 3.0 at 0.9 ns on release 2.0's RTL, placed, synthesis without a leakage price: 1,926 SLVT (2.71%)
     - +32.4
     - 0
     -
     -
     -
     -
     - 71,053
   * - `grade-1 <grade-1.rst>`_ (trial 2)
     - b13c063
     - 4
     - the same with leakage priced in synthesis: 576 SLVT; routed and repaired, sign-off slack +25.3 ps with the lookup input as the worst path
     - +38.8
     - 0
     -
     -
     -
     -
     - 71,071
   * - `grade-1 <grade-1.rst>`_ (trial 4)
     - 21486d7
     - 4
     - port-register RTL, no SLVT placed by layout: 91 SLVT; with the memories clocked two buffers down, routing ended at -24.5 ps and sign-off read -19.8 ps
     - +36.9
     - 0
     -
     -
     -
     -
     - 73,348
   * - `grade-1 <grade-1.rst>`_ (first layout)
     - 21486d7
     - 4
     - memories clocked four buffers down, routed, recovered and filled; signoff run: FAIL on ir only, VSS 2.0024% in a strip between history memory columns
     - +30.3
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 11,502
     - 78,098 cells
   * - `grade-1 <grade-1.rst>`_
     - 11f85fe
     - 4
     - m5 straps at 2.7 um: every own, view, parent, drop-in, lane, spare and rate check PASS, signoff run of bracer_ecc_7200: SIGNOFF PASS; IR 1.42% VSS
     - +26.2
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 11,518
     - 78,637 cells
   * - `grade-1 <grade-1.rst>`_ (clean rehearsal)
     - e515452
     - 4
     - clean-checkout make signoff of all six configurations in three chains, 124 minutes: SIGNOFF PASS for each; this commit precedes the port tests and the protocol model, so it is not the release commit
     - +26.2
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 11,518
     - 78,637 cells
   * - `grade-1 <grade-1.rst>`_ (release checks)
     - 84ba6c0
     - 4
     - release commit of 3.0: clean-checkout make signoff of all six configurations in three chains, 118 minutes: SIGNOFF PASS for each, every own check passing, grade-late-copy PASS; --release of bracer_ecc_7200 on that build: SIGNOFF PASS (30) in 16.5 minutes
     - +26.2
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 11,518
     - 78,637 cells
   * - `later-1 <later-1.rst>`_ (1.4, first form)
     - be16383
     - 3
     - ECO on release 1.3's routed database, wait bits of a new entry from the lookup's mask and the next value of ``entry_valid``; layout timer -201.2 ps, so the own-bit form replaced it
     - -201.2
     - -10,871
     - +10.4 (FF)
     -
     - 0
     -
     - 71,373 cells
   * - `later-1 <later-1.rst>`_ (1.4)
     - 8171e06
     - 3
     - release 1.4, the own-bit ECO with 18 buffers beside distant registers: 62 cells added, 16 removed; signoff run: SIGNOFF PASS bracer_ecc_eco3 (30)
     - +31.2
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 10,585
     - 71,295 cells
   * - `later-1 <later-1.rst>`_ (2.2)
     - 8171e06
     - 4
     - release 2.2, release 2.1's flow on the mended RTL; signoff run: SIGNOFF PASS bracer_ecc_6400_spare (29)
     - +33.3
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 11,277
     - 75,853 cells
   * - `later-1 <later-1.rst>`_ (3.1)
     - 8171e06
     - 4
     - release 3.1 at 0.9 ns, release 3.0's flow on the mended RTL; check-liberty fails on one figure (3.00 ps); signoff run: SIGNOFF PASS bracer_ecc_7200 (29)
     - +29.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 11,553
     - 79,214 cells
