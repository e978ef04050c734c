First whole sign-off run
========================

``signoff run signoff/bracer_ecc.toml -j 6`` ran on the routed layout of commit 51e1b01 and took
23 minutes. It passed 26 check groups and failed three::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 1 constant outputs not listed: ahb_hresp
            fail unread_input: 22 unread inputs not listed: ahb_haddr[0], ahb_haddr[1], ahb_hsize[0] ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.7156 % (at most 2), 33 mV at u_retry.u_ram.g_macro[3].u_macro (125.842, 32.304)
            fail drop/VSS: 4.1429 % (at most 2), 29 mV at u_retry.u_ram.g_macro[3].u_macro (125.842, 32.304)
    ERROR record       runs/signoff.csv has no row for bracer_ecc
    figures: bench_read_gbps=48 bench_first_pass_cycles=10 bench_retry_cycles=21 synth_cells=56230
             core_area_um2=29498 cell_area_um2=10659 power_mw=127.25 setup_slack_ns=0.04565 hold_slack_ns=0.009387

The structure faults are the AHB slave's: HRESP is always OKAY, and the byte address bits, the
transfer size, the SEQ/NONSEQ bit and the upper half of the write data are not used by a register
map of word-aligned registers with at most 16 defined bits. They are now listed under
``[[allow]]`` with that reason, and ``--only structure`` passes (7 of 7).

The drop peaks at the middle retry macro. Of the 127.25 mW of the workload, 102.37 mW is macro
power: the Liberty views of the fakeram and fakeregfile macros give about 1.35 pJ for every edge
on each clock pin, and the limits add 1.5 mW for each 64x64 and 1.2 mW for each 256x32 on top.
The ten retry macros stand in one row in the south half, so the current of most of the block
flows through the grid around them. The drop and the missing record stand in
``signoff/pending``; the grid is the next work.

The run also gave: mutants 27 of 30 and 19 of 20 in control logic, coverage 100% of 882 lines
and 368 branches, gate-level simulation passing from three random starts and all ones on both
netlists, equivalence and RTL match proved, crossings 8 of 8, DRC (258 rules) and LVS clean,
setup +45.7 ps (func, SS) and +594 ps (shift, SS), hold +9.4 ps (FF).

Not judged by this run: idle power, which has no check yet.
