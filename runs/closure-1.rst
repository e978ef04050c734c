Closure: scan enable at the tester's rate, worst paths
=====================================================

The layout of the first clean sign-off (signoff-2, commit 0bca3bf) met setup by +17.8 ps, down
from +45.7 ps before the power grid was rebuilt (runs/power-grid.rst). The worst path was the
same in both layouts, a lookup input into the history's ready flag:

.. list-table::
   :header-rows: 1

   * - Stage of ``lk_data`` to ``u_history.lk_ready_q``, func at SS
     - route-1 (``lk_data[20]``)
     - signoff-2 (``lk_data[17]``)
   * - input delay reference (mean clock arrival) less the capture clock
     - 39.1 ps
     - 34.0 ps
   * - input buffer, hold buffers and the stem's rebuffer
     - 146.6 ps (three HB1 hold cells)
     - 183.6 ps (four BUFx2 hold cells, an inverter)
   * - logic to the flag
     - 310.2 ps
     - 307.3 ps
   * - slack
     - +45.7 ps
     - +17.8 ps

So the loss sat in the hold buffers on the input stem, which feeds the 64 region registers of the
slot table besides the flag, not in wire detours under the denser M7 straps. At FF those
buffers leave the slot registers +38.8 ps of hold slack, so they were not needed after routing.
The lane paths, which run under the straps, lost only 5 to 10 ps (+60 to +67 ps in route-1,
+54 to +56 ps in signoff-2).

The flow's own report explained why repair had not mended this. The layout constraints gave
``scan_en`` 500 ps at 1 GHz, and its paths into the ``hclk`` flops of chain 15 were held to the
1 ns crossing bound, so the flow's worst setup slack was -30.5 ps with 9.9 ns TNS on those paths
alone. Repair spent itself there, built a chain of SLVT inverters on the ``scan_en`` tree, and
never reached the real paths. Neither sign-off mode timed ``scan_en`` at all, since both held it
by case analysis.

Fix
---

One run, commit 759c9d1 and the flow at ae2db39:

* ``shift`` leaves ``scan_en`` free with the ports' 4 ns outside the 10 ns tester cycle, so it
  times the shift and the capture paths and ``scan_en`` to every scan flop and clock gate. Its
  paths to the ``hclk`` flops are held to the same tester cycle by a maximum delay.
* The layout constraints give ``scan_en`` the same budget (an input delay of 4 ns and a
  10-cycle multicycle on the 1 GHz clock), so repair works on the functional paths.
* Every layout stage runs at one pinned thread count (six).

The flow now reports its true worst path at every stage (setup at SS after the tree +4.9 ps,
after global routing +18.1 ps, after detailed routing +22.0 ps), and the routed design has
71,264 cells against 73,262. The run was made in a build folder of its own and repeated
in the main build from the committed scripts: synthesis and every layout database up to the
clock tree came out byte-identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (0bca3bf)
     - closure-1
   * - setup, func at SS
     - +17.8 ps
     - +32.5 ps
   * - hold, func at FF / SS
     - +9.0 / +23.3 ps
     - +9.7 / +26.5 ps
   * - ``scan_en`` in ``shift``, setup at SS / hold at FF
     - not timed (+5,459.6 / +51.0 ps once timed)
     - +4,729.2 / +38.0 ps
   * - static IR drop, worst rail
     - 1.28%
     - 1.34%
   * - clock latency / skew at SS
     - 292 / 44 ps
     - 310 / 33 ps
   * - cells after routing
     - 73,262
     - 71,264

IR drop was checked again on this layout (``signoff run ... --only slack,clocks,electrical,ir``),
since the cells moved under the same grid.

Worst paths
-----------

Setup, func at SS (``timing/func/SS/setup.rpt`` of the sign-off run):

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Dominant stages
   * - +32.5 ps
     - ``u_lane[1].u_lane.s5_errata_pos[0]``
     - ``u_lane[1].u_lane.s6_weight[22]``
     - about 25 stages of the Forney weight sum, full adders and AO332 gates; clock to QN 86 ps
   * - +36.5 ps
     - ``u_lane[2].u_lane.s5_errata_pos[2]``
     - ``u_lane[2].u_lane.s6_weight[18]``
     - the same sum in lane 2; clock to QN 104 ps
   * - +37.0 ps
     - ``lk_data[16]``
     - ``u_history.lk_ready_q``
     - 400 ps input delay, a hold cell of 53 ps on the stem, ten gates of the ready test
   * - +37.5 ps
     - ``u_lane[2].u_lane.s5_errata_pos[0]``
     - ``u_lane[2].u_lane.s6_weight[4]``
     - the same sum, XNOR2 68 ps
   * - +39.4 ps
     - ``u_lane[2].u_lane.s3_operand[3]``
     - ``u_lane[2].u_lane.s4_lambda_high[4]``
     - the key equation's GF multiply, full adders 76 ps

Hold, func at FF:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Dominant stages
   * - +9.7 ps
     - ``u_egress.skid_data[245]``
     - ``u_egress.skid_data[364]``
     - a scan link (QN to SI, 31 ps) into a flop whose gated branch is clocked 29 ps later
   * - +9.7 ps
     - ``u_retry.g_slot[15].copy1[3]``
     - ``u_retry.g_slot[17].copy1[3]``
     - the same, 28 ps link and 27 ps of clock offset
   * - +9.7 ps
     - ``u_retry.g_slot[33].id[1]``
     - ``u_retry.g_slot[34].id[1]``
     - the same, 29 ps link and 28 ps of clock offset
   * - +9.8 ps
     - ``u_egress.rr_data[208]``
     - ``u_egress.rr_data[211]``
     - the same, 31 ps link and 30 ps of clock offset
   * - +9.8 ps
     - ``u_retry.g_slot[27].copy1[4]``
     - ``u_retry.g_slot[22].copy1[2]``
     - the same, 29 ps link and 27 ps of clock offset

Every one is a scan link between neighbouring flops on different clock-gate branches, padded
by the router's repair to its 8 ps margin.

Worst path of ``shift`` at SS: +611.5 ps from ``mrst_q`` to ``u_regs.u_mrst_sync.stage1``, the
reset crossing held to 1 ns. Its worst ``scan_en`` path reaches
``u_lane[2].u_lane.s4_lambda_low[5]`` with +4,729.2 ps, and the worst ``scan_en`` hold is
+38.0 ps at FF into ``u_lane[0].u_lane.s1_partial[47]``. With its paths no longer chased at
1 GHz, the ``scan_en`` tree is slower than before but keeps 4.7 ns of the tester cycle.

Not done: the excess hold cells on the lookup stems were left in place, since the path meets
timing with margin and removing them would need a routed ECO of its own.
