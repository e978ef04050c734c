Lane count from the first placement
===================================

The plan allows three or four decode lanes and sets the count from the size of the first full
synthesis: the count that comes nearest the planned 50,000 placed instances is built. Both
counts were taken through synthesis and detailed placement with the same flow
(``make place``, six threads), on the 46% floorplan that the flow sizes from the synthesized
area.

.. list-table::
   :header-rows: 1

   * - LANES
     - RTL commit
     - Placed instances
     - Registers
     - Taps
     - Cell area (um2)
     - Core (um)
     - WNS (ps)
     - Hold (ps)
   * - 4
     - 9e42571 (flow d39a848)
     - 69,249
     - 13,117
     - 5,298
     - 10,180
     - 258.12 x 117.72
     - +41.1
     - +18.2
   * - 3
     - 4fa4633
     - 66,294
     - 12,894
     - 5,248
     - 9,788
     - 254.66 x 115.83
     - +43.5
     - +27.7

Instances count every placed cell, the 18 macros and the tap cells included. Slack is mclk
setup at SS with 5% OCV and 30 ps uncertainty and ideal clocks, as the placement stage reports
it.

Three lanes come nearer the planned count (16,294 over, against 19,249), so ``LANES`` is 3.
The four-lane trial has only 2,955 placed instances more than the three-lane one, less than a
lane, because the three-lane build's rotating scheduler carries up to seven units at the issue
point where four lanes carry four, and adds slice registers in the egress.

Both counts lie well above the plan's estimate although the cell area is close to the plan's
9,000 um2. The kit's scan-ready flip-flops have only an inverted output, so synthesis adds about
11,800 inverters, and the 25 um tap pitch adds over 5,000 tap cells.

With three lanes the rate is 48 B per cycle at most, exactly the sign-off goal of 48.0 GB/s, and
an uncontended lockstep read returns at edge 10, exactly the bound. Both figures are measured by
the testbench (``FIGURE read_gbps`` and ``FIGURE first_pass_cycles``).
