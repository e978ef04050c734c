First routed layout
===================

The back end (clock trees, routing, fill, GDS) first ran on the three-lane design of commit
51e1b01 with ``make final gds views`` (eight threads, about two minutes). Sign-off then judged
the routed database with ``signoff run signoff/bracer_ecc.toml --only
slack,electrical,clocks,routing,placement,macros,grid -j 8``, which took 15 minutes::

    PASS  placement    4 of 4     PASS  grid      7 of 7     PASS  macros  11 of 11
    PASS  electrical  13 of 13    PASS  slack    36 of 36    PASS  routing  6 of 6
    PASS  clocks      16 of 16

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS WNS / TNS (ps)
     - Hold FF WNS / TNS (ps)
     - Hold SS (ps)
     - Overflow
     - DRC
     - Cells
   * - clock tree, before repair
     - -100.6 / -24,949
     - -25.2 / -20,466
     - -28.0
     -
     -
     - 61,685
   * - clock tree
     - +0.8 / 0
     - +4.8 / 0
     - +7.8
     -
     -
     - 68,514
   * - global route
     - +12.7 / 0
     - +10.0 / 0
     - +25.5
     - 0
     -
     - 71,459
   * - detailed route, extracted
     - +37.7 / 0
     - +9.1 / 0
     - +27.4
     -
     - 0
     - 72,769
   * - sign-off (extracted afresh)
     - +45.7 / 0
     - +9.4 / 0
     - +27.2
     -
     - 0
     - 72,751

Cells exclude fill and taps. Sign-off also gave a clock latency of 230 ps and a skew of 40.8 ps
at SS, a port-register skew of 19.5 ps, a clock slew of 37.1 ps, 501,321 um of signal wire and
54.1% utilization.

The first clock tree hung the 28 macro clock pins on leaf nets. One retry macro was then clocked
at 501 ps and hold repair needed 11,000 to 13,000 buffers. The macros' clock pins now come off
before the tree and each macro gets a buffer fed from an ungated net at most two buffers below the
root, so the macros are clocked from 72 ps, ahead of the registers (227 to 274 ps at SS). About
11,000 hold buffers remain, mostly on scan links between gated branches (about 1,200 ends) and on
the 640 DFI input registers, whose minimum input delay is 0 against the mean clock arrival.

Timing reports read extracted wires only with ``extract_parasitics -for_timing``; without it
the routed design showed +114 ps of setup and -13 ps of hold, against +38 and +5 with it.

Not run on this layout: DRC, LVS, antenna, power, IR drop and equivalence. The global router
reports no overflow, but 7 to 32 gcell edges in the ingress band (x 131 to 162 um, y 10 to
28 um, around the middle retry-macro channels) exceed the derated capacity by one track.
