ECO 1: lost log entries and IRQ_STATUS[4]
==========================================

Release 1.0 (cffcd82) counts log overflows in ``mclk`` with a one-bit Gray count, which ``hclk``
samples through a two-stage synchronizer and compares with the value that it saw last. Two
overflows in consecutive ``mclk`` cycles bring the bit back to that value when no ``hclk``
sampling edge falls between them, so IRQ_STATUS[4] stays clear and the lost entries go unseen.
The interface says that IRQ_STATUS[4] is set whenever a log entry is lost.

Failing run
-----------

The directed test ``lost_entries`` (patch ``eco/lost-irq/tb.patch``) fills the log with eight
protocol events and then offers two dropped bursts in consecutive ``mclk`` cycles, both lost. It
puts the rising edge of ``hclk`` at eight phases of ``mclk`` (0.0625 ns to 0.9375 ns after its
rising edge, in steps of 0.125 ns) and starts the pair in either ``mclk`` cycle of an ``hclk``
period, 16 cases. Each case checks ``irq``, IRQ_STATUS[4], LOG_LEVEL, the eight kept entries in
order, the counters, and that exactly two entries were lost (offered less kept), then clears the
cause. The interface gives no register that counts lost entries, so their number is taken from
CNT_DROP and the kept entries.

On the released RTL with the patched bench (Verilator 5.046, three lanes, ``+period_ns=1``)
the eight cases whose pair starts in the second ``mclk`` cycle of an ``hclk`` period fail, at
every phase, and the other eight pass::

    ERROR at 780.563 ns: irq 0, expected 1 (two entries lost, hclk rising 0.0625 ns after mclk, pair from cycle 1 of the hclk period)
    ERROR at 786.563 ns: IRQ_STATUS[4] after two entries lost, hclk rising 0.0625 ns after mclk, pair from cycle 1 of the hclk period: read 00000009 from 034, expected 00000010
    ...
    16 errors
    BENCH FAIL

In the failing cases no ``hclk`` edge falls between the two steps of the count. A probe in a
scratch copy, not kept, saw the arbiter's overflow signal high in exactly two consecutive
cycles in each of the 16 cases. The same run on a four-lane copy of the released RTL fails the
same eight cases.

Fix
---

Between two ``hclk`` samples the count can step at most three times: two ``mclk`` periods fit
in one ``hclk`` period, and one more step can fall in the synchronizer's sampling window. A count
with four codes therefore shows every step as a change, and the overflow count is widened to two
bits (``eco/lost-irq/rtl.patch``, one parameter). A sticky flag with a handshake back to
``mclk`` would also serve, but needs a flag, an acknowledge and two more synchronizers, and its
clearing must not lose an overflow that comes while it is cleared. The two-bit count adds four registers and seven gates and
keeps the crossing scheme that the other counters use. The sign-off crossing entry
``u_regs.u_*_count.gray`` names the new bit's synchronizer as it names the others: the crossings
check of release 1.1 passes with 589 crossings, one more than release 1.0's 588.

ECO
---

``make eco`` applies the patches to a copy of ``rtl/`` and ``tb/`` under
``build/eco/lost-irq/src``, synthesizes the copy for the equivalence checks, and runs
``flow/scripts/eco_lost_irq.tcl`` on release 1.0's routed database. The script finds bit 0's
registers by name and its logic from them, and checks that the logic is what the release made.
It then adds, beside bit 0:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - ``gray[1]``, ``eco1_gray1_step`` (AND2)
     - bit 1 of the count, which takes bit 0 in the next step and clears in reset
   * - ``u_sync.stage1[1]``, ``u_sync.stage2[1]``, two INV
     - synchronizer of bit 1, clocked from the same ``hclk`` leaves as bit 0's
   * - ``eco1_binary0`` (XNOR2), ``eco1_count1_next`` (NOR2), ``count[1]``
     - Gray to binary and the second bit of the ``hclk`` view
   * - ``eco1_same1`` (XOR2), ``eco1_same`` (AND2)
     - the view changes, and IRQ_STATUS[4] is set, when either bit differs

Eight start cells get one input each on a new net. In the logic, bit 0's next state takes the
inverse of bit 1, the view's bit 0 takes the exclusive or of both seen bits, and the view's
clock gate and the interrupt set take the comparison of both bits. On the scan links, the four
cells that followed bit 0's registers now follow the new registers. The new registers are named as synthesis names
the patched RTL's, and each follows its bit 0 in that register's scan chain, so chain 4
(``mclk``) has 830 flops and chain 15 (``hclk``) 463. The new cells take the nearest free sites
with every start cell locked, the 35 nets that gained or lost a pin lose their wires and are
routed again, and fill is placed again. The stage takes under a minute.

Figures
-------

``signoff run signoff/bracer_ecc_eco1.toml --record -j 8`` on the ECO's database (commit
edbf034, 20 minutes)::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        11 of 11 items passed
    figures: cells_added=11 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=35
    SIGNOFF PASS bracer_ecc_eco1: 30 passed; not applicable: antenna, levels, faults, record

The record check was not applicable in that run only, since it wrote the configuration's rows
of ``runs/signoff.csv``. The equivalence check compares the ECO's netlist with the synthesis of
the patched RTL, and the rtl check with the patched RTL itself. The bench runs twelve entries,
with ``+test=registers,lost_entries`` in place of ``+test=registers``. The same four mutants
survive as in release 1.0 (runs/signoff-2.rst), out of the same draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-1)
     - Release 1.1 (eco-1)
   * - setup, func at SS
     - +32.5 ps
     - +32.5 ps
   * - setup, shift at SS
     - +611.5 ps
     - +611.7 ps
   * - hold at FF / SS
     - +9.7 / +26.5 ps
     - +9.7 / +26.5 ps
   * - worst new path, setup SS / hold FF
     -
     - +544.8 / +17.2 ps
   * - static IR drop, worst rail
     - 1.34%
     - 1.34%
   * - router violations, DRC
     - 0, clean
     - 0, clean
   * - cells without fill and taps
     - 71,264
     - 71,275
   * - clock skew, latency
     - 32.6 ps, 309.8 ps
     - 32.7 ps, 309.8 ps
   * - flops behind clock gates
     - 98.39%
     - 98.38% (12,689 of 12,898)
   * - SLVT share
     - 0.35%
     - 0.35% (268 of 76,523)
   * - idle power against full load
     - 6.88%
     - 6.89% (1.980 mW against 28.747 mW)
   * - scan shift, 16 chains
     - pass (829 and 460 flops)
     - pass (chain 4 830, chain 15 463)
   * - four-state check after reset
     - pass
     - pass (patched RTL)
   * - mutants, control mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - ``lost_entries``, 16 cases
     - 8 fail
     - 16 pass
   * - bench on a four-lane copy
     - ``latency`` fails
     - all 12 pass (``make eco-bench-lanes4``)

The own view checks pass on release 1.1 as on release 1.0 (LEF, both Liberty corners within
1.16 ps and 0.68 ps, SPEF, both modes' SDC). The final netlist is proved equal to the patched RTL
in two steps by ``make eco-check-netlist``: the synthesized netlist against the RTL along the
synthesis steps, then the final netlist against the synthesized one. The one-step proof that
release 1.0 uses (the RTL against the final netlist, guided by the synthesis steps) ended with no
answer, twice, since the ECO's netlist keeps release 1.0's structure and the patched RTL's
synthesis steps do not lead to it. Given release 1.0's final netlist in place of the ECO's, the
second step reports NOT-EQUIVALENT.

The new paths were timed in the flow's own session on the ECO's database with extracted wires.
Their worst hold slack, +17.2 ps at FF, is at an input of ``gray[1]``, and their worst setup
slack is the count's own step into it, so the ECO leaves both worst paths of release 1.0 where
they were.

Clean checkout
--------------

``make signoff JOBS=6`` from a clean checkout of commit a3843db, with an empty home folder and the
build folder inside the checkout, rebuilt release 1.0 from synthesis to GDS and its views, ran
its own checks, view checks and sign-off, then made the ECO, ran the same checks on release 1.1
and its sign-off, and gathered both hand-offs, in 71 minutes::

    SIGNOFF PASS bracer_ecc: 30 passed; not applicable: frozen, antenna, levels, faults
    check_gating: 12689 of 12898 flops behind clock gates, 98.38% (minimum 90%)
    check_vt: 268 SLVT of 76523 instances, 0.35% (maximum 32%)
    scan_shift: PASS, 16 chains over 930 shift cycles
    check-xprop: PASS
    idle_power: idle is 6.89% of full load, limit 15%
    check_lef: PASS, 1329 signal pins (south 643, north 530, west 34, east 122), ...
    check_liberty: PASS ss, 2606 figures of 1329 signal ports within 1% or 1 ps (largest gap 1.16 ps, ...)
    check_liberty: PASS ff, 2606 figures of 1329 signal ports within 1% or 1 ps (largest gap 0.68 ps, ...)
    check_spef: PASS, 72767 nets with parasitics, 72767 netlist nets with a load or driver, ...
    check_sdc: PASS func, ... nothing unmatched, no unconstrained endpoint
    check_sdc: PASS shift, ... nothing unmatched, no unconstrained endpoint
    eco-check-netlist: PASS, the final netlist equals the synthesized one, which equals the rtl
    PASS  frozen       5 of 5 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS bracer_ecc_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.0's own checks gave the figures of release-1 again, and both hand-off folders hold the
macro-list check and the idle-power figure.

``signoff run signoff/bracer_ecc_eco1.toml --release -j 8`` on the build of that clean checkout
took 19 minutes::

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       5 of 5 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS bracer_ecc_eco1: 31 passed; not applicable: antenna, levels, faults

Not applicable: the kit has no antenna rules, no macro is a hardened block, and no project fault
is listed.

Not checked
-----------

- The bench loses pairs of entries only. Three losses between two ``hclk`` samples, the most that
  the derivation allows, are not made by any run, and no run drives ``hclk`` slower than 500 MHz.
- The phase sweep holds only with a 1 ns ``mclk`` (``+period_ns=1``, as sign-off runs it); at
  other periods the phases drift as in the released bench.
- The simulations have no delays, so the synchronizer's sampling window, where the third step
  of the derivation comes from, is argued and not simulated.
- The ECO's netlist runs in the bench only through sign-off's gate simulation without delays.

