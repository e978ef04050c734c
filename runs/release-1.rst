Release 1.0
===========

Release 1.0 is commit cffcd82, the closing layout of closure-1 with the released views under
``views/``. Two runs were made on it.

``make signoff JOBS=6`` from a clean checkout of cffcd82, with an empty home folder and the build
folder inside the checkout, built the layout from synthesis to GDS and the views, ran the own
checks on the routed design and the view checks, the sign-off command and the hand-off, in
28 minutes::

    check_gating: 12687 of 12894 flops behind clock gates, 98.39% (minimum 90%)
    check_vt: 268 SLVT of 76512 instances, 0.35% (maximum 32%)
    scan_shift: PASS, 16 chains over 929 shift cycles
    check-xprop: PASS
    idle_power: idle is 6.88% of full load, limit 15%
    check_lef: PASS, 1329 signal pins (south 643, north 530, west 34, east 122), ...
    check_liberty: PASS ss, 2606 figures of 1329 signal ports within 1% or 1 ps (largest gap 1.16 ps, ...)
    check_liberty: PASS ff, 2606 figures of 1329 signal ports within 1% or 1 ps (largest gap 0.68 ps, ...)
    Verdict: EQUIVALENT (exit 0)
    check_spef: PASS, 72756 nets with parasitics, 72756 netlist nets with a load or driver, ...
    check_sdc: PASS func, ... nothing unmatched, no unconstrained endpoint
    check_sdc: PASS shift, ... nothing unmatched, no unconstrained endpoint
    ...
    PASS  rebuilt      3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS bracer_ecc: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/bracer_ecc.toml --release -j 6`` on the main build of the same commit,
whose layout and views are byte-identical to the clean checkout's up to the clock tree and
rebuild to the committed views, took 20 minutes::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_read_gbps=48 bench_cycles=3319 bench_first_pass_cycles=10 bench_retry_cycles=21
             synth_cells=56230 die_area_um2=31117 core_area_um2=29498 cell_area_um2=10579
             power_mw=127.78 setup_slack_ns=0.032546 hold_slack_ns=0.009699
    SIGNOFF PASS bracer_ecc: 30 passed; not applicable: frozen, antenna, levels, faults

Not applicable: nothing is frozen, the kit has no antenna rules, no macro is a hardened block,
and no project fault is listed. What stays open is listed in the README.
