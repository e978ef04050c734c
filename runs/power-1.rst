Power 1: leakage recovery on the routed layout (release 1.3)
============================================================

Release 1.2 (225ba8a) is LVT with 268 SLVT cells and no RVT, since RVT was barred in synthesis
and placement and no stage took it up again. At SS (0.63 V, 100 C) an LVT cell leaks about six
times its RVT twin, so most of the block's standard-cell leakage sat on cells whose paths had
time to spare. Release 1.3 recovers it as an ECO on release 1.2's routed database
(``eco/leakage/``, ``flow/scripts/eco_leakage.tcl``), together with the surplus hold cells of
the lookup stems. Method and guard band are in the specification, section Clock gating and
power.

Measurement first
-----------------

``make check-leakage`` reports standard-cell leakage of the routed, extracted database at SS
and TT, with the full-load activity for the state of every pin, by Vt flavour, by unit and by
the worst setup slack of each cell at SS. On release 1.2 (``make eco-checks``)::

    check_leakage: ss 0.9099 mW (L 0.8891, R 0.0000, SL 0.0208), tt 0.0959 mW, 71257 cells, macros apart 2.3202 mW
    check_leakage: 100.0% of pins annotated, other 4 cells 0.0001 mW at ss
    check_leakage: tt full load 28.747 mW, idle 1.980 mW (6.89%), leakage 4.84% of idle

83% of the leakage at SS (0.757 mW, 60,130 cells) sat on cells with more than 100 ps of setup
slack, 15% (0.132 mW) on cells with 50 to 100 ps, and 2% (0.020 mW) below 50 ps. The check
was seen to fail on each bad input::

    check_leakage: FAIL, no tt library /opt/.../asap7sc7p5t_INVBUF_LVT_TT_nldm_missing.lib.gz
    check_leakage: FAIL, only 52.6% of pins annotated from .../short_power/full.saif, 90% needed
    check_leakage: FAIL, no standard-cell leakage at tt
    check_leakage: FAIL, ss leakage at 100.0% of the reference, limit 10%; tt leakage 0.0959 mW not below the reference's 0.0959 mW

(a TT list with one wrong file, a full-load SAIF cut after half its instances, TT Liberty
copies without leakage groups, and release 1.2 against itself with a 10% limit).

Runs that failed
----------------

Three versions of the ECO script failed before the one that landed:

1. Each swap was checked on the pins of its own cell. Setup fell from 22.0 to 20.5 ps on the
   Forney weight path of lane 1, which no swapped cell was on: the timer carries the worst
   slew of all inputs through each gate, and swapped side inputs raised the slew at the full
   adder before ``s6_weight[22]``, so its setup time grew by 0.7 ps and the path by 0.6 ps.
   Each swap now also watches the pins of the cells two levels after it.
2. The input groups' hold margins fell by 0.05 to 0.38 ps (``lookup_in``, ``mreset_in``,
   ``hreset_in``). The RVT flops load their clock nets 3% less, so the registers' mean clock
   arrival, from which the port budgets count, moved 0.26 ps earlier at SS and 0.20 ps at FF.
   The cells on those hold paths had been kept from swapping, and the shared loader reads the
   constraints before extraction, so the mean was taken on estimated wires. The ECO now reads
   the constraints after extraction, lets the cells on a port group's hold paths swap (which
   only slows them) and keeps only their side loads, and makes every group clear its floor by
   the measured shift of the mean.
3. ``make eco-leakage-margins`` failed on the views::

       check_margins: func  lookup_out  setup    108.64 ->     26.94 ps, floor   30.00 ps BELOW
       check_margins: FAIL, 1 margins below their floor

   The ECO had read 44.4 ps on the same path, from ``mrst_q`` to ``lk_ready``. Its slack held
   21.5 ps of clock reconvergence credit shared with the register of mean arrival that the
   two-corner session picked. The Liberty check, like sign-off, picks that register one corner
   at a time, here on another branch, and got no such credit. Port setup paths are now judged
   without the credit and with 1 ps for that register's own arrival, and the 18 swaps on the
   path were taken back. The ECO also took a gate's joint inputs as switching together, as the
   layout tool does by default, and read the worst path at 22.0 ps where the views' setting,
   which sign-off follows, reads 26.4 ps. It now sources the views' timer settings, and the
   guard band counts from 26.4 ps.

Result
------

The ECO that landed swapped 59,831 cells (59,699 LVT to RVT, 67 SLVT to RVT, 65 SLVT to LVT),
removed 8 hold cells and made 8 smaller, and added or moved none, in 6 minutes at 6 threads.
Kept were 694 clock-tree cells and gates, 198 synchronizer flops, 127 side loads and end
registers of port hold paths, 78 flops beside critical captures, and 9,935 cells whose swap would cross the band. The
24 changed stem nets were routed again with no router violation::

    eco: lookup inputs setup 29.851 -> 29.917 ps, hold 22.641 -> 22.628 ps
    eco: mean clock arrival moved by at most 0.263 ps at SS, 0.204 ps at FF
    eco: swaps taken back for the port floors 18, swapped on port hold paths 0
    eco: changes 59847: removed 8 resized 8 {L to R} 59699 {SL to R} 67 {SL to L} 65
    eco: setup ss wns 29.2 tns 0.0, hold ff wns 10.4 tns 0.0, hold ss wns 25.5, cells 71267

The lookup stems held 79 hold and buffer cells. 8 were removed and 8 made smaller, on stems
whose hold paths kept more than 2 ps over the lookup inputs' 22.6 ps. The stem of the worst
setup path, ``lk_data[16]`` to ``u_history.lk_ready_q``, keeps its BUFx4 and HB2 hold cells
(86 ps at SS): without the BUFx4 alone its hold path to ``u_history.lookup_region[2]`` would
fall from 27.7 ps to about 13 ps at FF, below the lookup inputs' 22.6 ps. So the lookup setup margin gained only
0.07 ps from the stems, and the margin table reads 40.8 ps after the swaps (43.2 ps before).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (views-1)
     - Release 1.3 (power-1)
   * - standard-cell leakage at SS
     - 0.9099 mW
     - 0.2902 mW (31.9%, -68.1%)
   * - standard-cell leakage at TT
     - 0.0959 mW
     - 0.0272 mW (-71.6%)
   * - at SS by flavour: LVT, RVT, SLVT
     - 0.8891, 0, 0.0208 mW
     - 0.1751, 0.1043, 0.0109 mW
   * - at TT by flavour: LVT, RVT, SLVT
     - 0.0925, 0, 0.0034 mW
     - 0.0177, 0.0078, 0.0018 mW
   * - at SS: ingress, lane 0, lane 1, lane 2
     - 0.1125, 0.1318, 0.1296, 0.1319 mW
     - 0.0244, 0.0467, 0.0451, 0.0466 mW
   * - at SS: history, retry, egress, registers
     - 0.0489, 0.0931, 0.1013, 0.0521 mW
     - 0.0207, 0.0175, 0.0180, 0.0118 mW
   * - at SS: clock tree and gates, scan and hold cells
     - 0.0508, 0.0578 mW
     - 0.0508, 0.0087 mW
   * - at SS by setup slack: over 100, 50 to 100, under 50 ps
     - 0.7573, 0.1323, 0.0203 mW
     - 0.1184, 0.0226, 0.1492 mW
   * - cells by setup slack: over 100, 50 to 100, under 50 ps
     - 60,130, 9,148, 1,140
     - 42,335, 8,692, 19,383
   * - full load and idle at TT, idle share
     - 28.747, 1.980 mW, 6.89%
     - 27.649, 1.901 mW, 6.88%
   * - cells LVT, RVT, SLVT (without taps and fill)
     - 70,989, 0, 268
     - 11,347, 59,766, 136
   * - SLVT share of instances (``make check-vt``)
     - 0.35%
     - 0.18%
   * - worst setup at SS, sign-off, ``func`` and ``shift``
     - +32.5, +611.7 ps
     - +35.3, +569.1 ps
   * - worst hold, sign-off, FF and SS (both modes)
     - +9.7, +26.5 ps
     - +10.1, +26.9 ps
   * - static IR drop, worst rail; power at TT on the workload
     - 1.34%, 127.78 mW
     - 1.33%, 126.76 mW
   * - worst setup at SS, layout timing
     - +26.4 ps
     - +29.2 ps
   * - worst hold at FF and SS, layout timing
     - +10.3, +24.9 ps
     - +10.4, +25.5 ps
   * - cells swapped, removed, resized, added, moved
     -
     - 59,831, 8, 8, 0, 0
   * - Liberty against the database, largest gap SS and FF
     - 1.16, 0.68 ps
     - 1.35, 0.78 ps

The leakage left at SS sits on the cells that the band stops: 0.149 mW on cells within 50 ps
of their limit, 0.120 mW of it LVT, and 0.051 mW in the clock tree and
gates, which are kept. The idle share hardly moves, because idle power at TT is mostly the
clock tree's switching: leakage was 4.8% of it and is 1.4%.

Port margins, from ``make eco-leakage-margins`` on the Liberty checks of both releases (setup
at SS, hold at FF; the shift groups follow the same way)::

    check_margins: func  dfi_in      setup    167.24 ->     92.16 ps, floor   30.00 ps ok
    check_margins: func  dfi_in      hold      16.10 ->     26.41 ps, floor   16.10 ps ok
    check_margins: func  lookup_in   setup     43.20 ->     40.79 ps, floor   30.00 ps ok
    check_margins: func  lookup_in   hold      21.53 ->     26.65 ps, floor   21.53 ps ok
    check_margins: func  lookup_out  setup    108.64 ->     93.32 ps, floor   30.00 ps ok
    check_margins: func  ahb_in      hold      13.46 ->     17.55 ps, floor   13.46 ps ok
    check_margins: func  hreset_in   hold      17.33 ->     25.62 ps, floor   17.33 ps ok
    check_margins: PASS

Sign-off
--------

``signoff run signoff/bracer_ecc_eco2.toml --record`` on the ECO's build at c6e90b8, in 25
minutes::

    PASS  frozen       8 of 8 items passed, 288 s
    PASS  slack        36 of 36 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  gatesim      24 of 24 items passed, 1250 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS bracer_ecc_eco2: 30 passed; not applicable: antenna, levels, faults, record

with ``cells_added`` 0, ``cells_moved`` 0, ``cells_removed`` 8, ``cells_resized`` 59,831 and
``nets_rerouted`` 30 under ``[frozen]`` (ports, pins, pin order, outline, placement, logic and
clock tree kept), and ``leakage_power_mw`` 2.347 at TT with the macros' 2.320 (release 1.2:
2.415). The locked bench passes on the final netlist (gatesim), and ``make
eco-leakage-equiv`` proves the final netlist equal to release 1.2's::

    Verdict: EQUIVALENT (exit 0)
    eco-leakage-equiv: PASS, the final netlist equals that of build/eco/lost-irq/flow/6_final.odb

The same proof against release 1.0's netlist, and against release 1.2's with one XOR2 made an
XNOR2, ends in ``Verdict: NOT-EQUIVALENT (exit 1)``.

Release
-------

``make signoff`` from a clean checkout of b629d50 (empty HOME, JOBS=6) rebuilt release 1.0, the
lost-irq ECO and this one, and ran every own check, view check and ``signoff run`` of the three
configurations, in 114 minutes::

    SIGNOFF PASS bracer_ecc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bracer_ecc_eco1: 31 passed; not applicable: antenna, levels, faults
    check_leakage: against the reference, ss 31.9% (limit 60%), tt 0.0959 mW before, 0.0272 mW after
    check_margins: PASS
    eco-leakage-equiv: PASS, the final netlist equals that of build/eco/lost-irq/flow/6_final.odb
    SIGNOFF PASS bracer_ecc_eco2: 31 passed; not applicable: antenna, levels, faults

The ECO rebuilt the same 59,847 changes, and its views equal those committed. ``signoff run
signoff/bracer_ecc_eco2.toml --release`` on that build: ``SIGNOFF PASS bracer_ecc_eco2: 31
passed`` in 27 minutes.

Not checked
-----------

The guard band rests on five paths' difference between the layout's timing and sign-off, and
on the stems' reroute; sign-off is the final word on setup. Leakage is Liberty's state-dependent
figure at the full-load states; temperature inside the block and the macros' own leakage are
not modelled. The lookup stem of ``lk_data[16]`` keeps its hold cells, as above. The views'
clock-pin insertion arcs moved with the lighter clock nets and were compared with the database
by ``make check-liberty``, not against release 1.2's.
