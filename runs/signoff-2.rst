Sign-off from a clean checkout
==============================

``make signoff`` ran from a clean checkout of commit 0bca3bf, with an empty home folder, eight
jobs and the build folder inside the checkout. It built the layout from synthesis to GDS and the
hand-off views, ran the project's own checks on the routed design, then the sign-off command,
in 22 minutes::

    check_gating: 12687 of 12894 flops behind clock gates, 98.39% (minimum 90%)
    check_vt: 4828 SLVT of 78510 instances, 6.15% (maximum 32%)
    scan_shift: PASS, 16 chains over 929 shift cycles
    check-xprop: PASS
    idle_power: full load 29.474 mW standard cells (77.723 mW macros)
    idle_power: idle 2.184 mW standard cells (77.640 mW macros)
    idle_power: idle is 7.41% of full load, limit 15%
    ...
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: bench_read_gbps=48 bench_first_pass_cycles=10 bench_retry_cycles=21 synth_cells=56230
             core_area_um2=29498 cell_area_um2=10772 power_mw=128.43 setup_slack_ns=0.017811 hold_slack_ns=0.009019
    SIGNOFF PASS bracer_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func / shift at SS
     - +17.8 ps / +607 ps
   * - hold slack, func at FF / SS
     - +9.0 ps / +23.3 ps
   * - clock latency / skew at SS
     - 292 ps / 44.0 ps
   * - static drop, VDD / VSS
     - 1.27% / 1.28%
   * - power in the workload (TT)
     - 128.43 mW, 102.38 mW of it in the macros
   * - routed cells without fill and taps
     - 73,244
   * - utilization
     - 54.5%
   * - mutants caught
     - 27 of 30, 19 of 20 in control logic
   * - coverage
     - 100% of 882 lines and 368 branches

The layout and every figure equal those of the run on the working tree of commit 6e9b9bd that
first recorded runs/signoff.csv, so the flow rebuilds the same database from committed files.
The not-applicable checks have nothing to judge: nothing is frozen, ASAP7 has no antenna rules,
no view is listed for comparison, there is one level, and no project fault is listed.

The first run of the idle-power check gave 5.92% on the layout before the grid was rebuilt
(commit 84bb3e8); the figure above is the one on the signed-off layout.

Four mutants survive. Each was traced to the behaviour it changes, and none changes anything
seen at the ports in a simulation without delays, so no test can catch it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - 21: write clock of retry macro 5 inverted
     - The write then happens on the falling edge, half a cycle early, with the same enable,
       address and data, which come from registers and are stable for the whole cycle. It would
       show only if the slot being written were read at the edge that ends that cycle, and the
       retry logic never reads a slot in the cycle it is written.
   * - 25: the issued suspect-valid flag stuck at 1
     - The flag matters only for a retried unit that fails. The one retry without a suspect is a
       lockstep half that passed its first pass, decoded again from the same stored symbols with
       the same erasures, so it cannot fail.
   * - 29: update-queue entry 5 never seen as free
     - Entry 6 takes its place. The queue holds at most six entries (four free entries are
       reserved and at most one change arrives after queue_low), so the eighth entry that would
       then be missing is never needed.
   * - 104: the history read-modify-write data register loaded every cycle
     - Every use of that register is qualified by the valid bit loaded at the same edges as the
       data, so the extra loads are never read: a power-saving enable.
