Power grid for the macro row
============================

The first whole sign-off run (signoff-1) measured 4.72% of static drop on VDD and 4.14% on VSS,
both at the middle retry macro, against 2%. The drop built up inside the grid, not at the feeds:
even fed along the full length of every M9 strap it stayed at 4.7%. Two things held the current
in. Each macro is 8.36 um wide, so its M4 supply pins met the 5.4 um M5 straps only once or
twice, and single V4 and V5 vias carried each pin's current. Above that, M6 carried a macro
pair's current sideways to M7 straps 21.6 um apart, where it crowded through a few M7 to M8
crossings (9.4 mA on one M8 segment). The first bump pattern also put the VSS bumps about
50 um of mesh away from the south strip that holds all 18 macros.

Candidate grids were ranked by a drop estimate built on the routed database with sign-off's
per-instance power at 0.70 V (about 2 s a grid; it read 1.19% and 1.24% where sign-off then read
1.27% and 1.28%). The first four rows were fed along the full M9 straps, the rest at the pads.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - Estimate VDD / VSS (%)
   * - first grid
     - full M9 straps
     - 5.83 / 5.45 (sign-off 4.72 / 4.14)
   * - M7 at 5.4 um
     - full M9 straps
     - 3.74 / 3.49
   * - M7, M8 and M9 at 5.4 um
     - full M9 straps
     - 2.77 / 2.57
   * - and M5 at 1.08 um over each macro
     - full M9 straps
     - 1.01 / 1.15
   * - the same
     - first bump pattern, 16 um pads
     - 1.25 / 2.07
   * - the same
     - pad rows centred on the core, one point a pad
     - 2.48 / 2.42
   * - the same
     - pad rows centred on the core, 16 um pads
     - 1.25 / 1.41
   * - M7 back at 10.8 um
     - centred 16 um pads
     - 1.66 / 1.69

The grid now runs M5 to M9 at 5.4 um, M8 and M9 at 1.6 um with 1.0 um spacing, and gives each
macro its own M5 straps at 1.08 um. Sign-off feeds it at 120 M9 points a net under 16 um pads in
rows 50 um apart, VDD and VSS alternating every 25 um, as the integration notes give them.
``signoff run ... --only ir,grid,drc,routing,slack,placement`` on the rebuilt layout (commit
6e9b9bd):

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid (signoff-1)
     - This grid
   * - drop VDD
     - 4.72% (33 mV)
     - 1.27% (8.92 mV)
   * - drop VSS
     - 4.14% (29 mV)
     - 1.28% (8.98 mV)
   * - setup slack, func SS
     - +45.7 ps
     - +17.8 ps
   * - hold slack, func FF
     - +9.4 ps
     - +9.0 ps
   * - router and DRC violations
     - 0
     - 0

The denser M7 and the macro straps cost routing space, which shows in the setup slack. The
flow's own report under the layout constraints, which leave scan_en free, shows -30.5 ps on
scan_en input paths that the sign-off modes do not time (func holds scan_en at 0).
