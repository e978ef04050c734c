============================
Bracer-ECC integration notes
============================

``bracer_ecc`` is a hard block with one instance per DDR5 channel, placed
between the channel's PHY and the coherent fabric. It is delivered as a routed
ASAP7 layout with its abstract, timing, netlist and parasitic views. The ports
and registers are specified in the Bracer-ECC interface and the design in the
Bracer-ECC specification. These notes give what the chip team needs to place,
connect, clock, reset, test and power it. Figures name the run that measured
them, recorded in ``runs/``.

Releases 1.4, 2.2 and 3.1 are the hand-offs for DDR5-5600, DDR5-6400 and
DDR5-7200 channels. Release 1.4 is release 1.3's routed layout with one
functional ECO, and releases 2.2 and 3.1 are laid out again by the flows of
releases 2.1 and 3.0. In all three a history change queued after a lookup's
acceptance stays out of that lookup's copy. They replace releases 1.3, 2.1
and 3.0, and every figure of a section on release 1.3, 2.1 or 3.0 holds for
its successor unless section Releases 1.4, 2.2 and 3.1 gives another. Release
2.1 is the four-lane derivative with spare cells and decap fill, and release
3.0 the four-lane block at 0.9 ns (sections Release 2.0, the four-lane
derivative, Release 2.1, spare cells and decap fill, and Release 3.0, the 0.9
ns grade). Release 2.0 is kept as built.

Release 1.3 is release 1.2's routed layout with its leakage recovered: cells
swapped to a higher Vt in their own footprint and surplus hold cells taken off
the lookup stems, with no cell added or moved and the clock tree untouched
(runs/power-1.rst). Its function, pins, outline and power grid are release
1.2's. Release 1.2 is release 1.1's layout with LEF and Liberty views written
anew so that a parent can route to the block and time it in both modes
(runs/views-1.rst). Release 1.1 is release 1.0 with one functional ECO, which
makes IRQ_STATUS[4] see losses of log entries in consecutive ``mclk`` cycles
(runs/eco-1.rst). The ECO adds 11 cells and moves, removes or resizes none, so
the outline, pins, clocks, power grid and every figure below hold for all four
releases unless a figure names a release. Releases 1.0 to 1.3 stay buildable,
and releases 2.1 and 3.0 at their commits c7639e9 and 84ba6c0.


Outline and orientation
=======================

The die is 258.984 x 120.150 um (31,117 um2), with the core at (2.160,
2.160) to (256.824, 117.990) um, 254.664 x 115.830 um. The LEF's origin is the
die's lower-left corner. The outline was fixed at RTL freeze and holds 46%
starting utilization, and 47.6% with release 2.0's four lanes.

The block is placed unrotated (R0), with its south edge towards the PHY and its
north edge towards the fabric. A mirror about the vertical axis (MY) keeps
both. A rotation by 90 degrees would put the north and south pins, which are
on M5, on edges where M5 cannot leave the block, so it is not supported.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 9 36 8 8 39

   * - Edge
     - Ports
     - Pins
     - Layer
     - Neighbour and order
   * - south
     - ``dfi_rddata``, ``dfi_rddata_valid``, ``mclk``, ``mrst_n``
     - 643
     - M5
     - the PHY. Data bit 0 at the west end, in bit order to the east. Clock
       and reset at the middle.
   * - north
     - ``rr_valid``, ``rr_data``, ``rr_id``, ``rr_status``, ``rr_ready``
     - 530
     - M5
     - the fabric. ``rr_data[128k +: 128]`` over quarter ``k`` of the lane
       band, from west to east, and the handshake, ID and status at the
       middle.
   * - west
     - ``lk_valid``, ``lk_data``, ``lk_ready``
     - 34
     - M4
     - the channel's scheduler
   * - east
     - ``ahb_*``, ``irq``, ``hclk``, ``hrst_n``, ``scan_*``
     - 122
     - M4
     - the configuration bus, interrupt controller and scan controller

The DFI and read-return pins span the lane band, which runs from 70 um east of
the core's west edge to 20 um short of its east edge. Every port has a buffer
next to its pin. Signals are routed on M2 to M7, and M7 also carries power
straps. M8 and M9 carry the block's power mesh only, and the supply pins are
its M9 straps.

The LEF obstructs M1 to M7 over the whole die except a clearance around each
signal pin on the pin's own layer, 0.072 um wide (the widest row of the
layer's spacing table), so the parent reaches every pin from the die edge
along the pin's track. M8 is obstructed over the whole die. M9 is open over
the strap field, from 2.36 um to 256.96 um, so that the parent's own M9 straps
can lie on the block's (section Power). The parent routes no signal over the
block.

The block relies on the environment for these rules:

* The bursts of accepted lookups arrive in lookup order, each captured 8 to
  64 ``mclk`` cycles after its lookup was accepted, and the two bursts of a
  lockstep read in consecutive cycles.
* ``rr_ready`` is the only backpressure. The PHY side is never stalled.
* ``scan_en`` is 0 in functional operation.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 50

   * - Clock
     - Frequency
     - Pin
     - Source
   * - ``mclk``
     - 1.0 GHz
     - south edge, middle
     - the channel's controller clock, the same clock as the PHY's DFI read
       data, the scheduler's lookups and the fabric's return port
   * - ``hclk``
     - 500 MHz
     - east edge
     - the clock of the AHB-Lite configuration bus, asynchronous to ``mclk``

The two clocks are asynchronous, but ``hclk`` must be faster than a third of
``mclk`` (333 MHz at the nominal ``mclk``) and no faster than ``mclk``. The
counts that cross from ``mclk`` to ``hclk`` have enough codes for three
``mclk`` steps between two ``hclk`` samples and no more (specification, section
Clocks).

The block has no clock generator, divider or clock multiplexer. Both clocks
are timed with 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation, ``mclk`` at SS, 0.63 V and 100 C. Each has its own tree, built
with the macros' clock pins hung on buffers near the root. In the closing run
the mean insertion delay of ``mclk`` at the registers is 310 ps at SS, with
33 ps of skew. Release 1.3's RVT flops load the clock nets a little less,
which moves that mean 0.3 ps earlier at SS and 0.2 ps at FF.

The port budgets of the interface count from the mean clock arrival at the
block's registers, so the block's insertion delay is inside them. The Liberty
views carry each clock pin's insertion delay (its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs), a setup and a hold arc from its clock to every
timed input, and a delay arc from its clock to every timed output, early and
late. The parent must balance its own clock to the block's clock pin with that
insertion delay. The arcs count the block's 5% derates, but not the clock
uncertainty, which the parent applies. Output delays are arrivals without
derates, so the parent derates them itself.

Each mode has its own views, written from that mode's constraints:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Parent mode
     - Views
     - Timed ports
   * - function
     - ``bracer_ecc_ss.lib``, ``bracer_ecc_ff.lib``
     - every port at the budgets of the interface, with ``scan_en`` held at 0
   * - scan shift and capture
     - ``bracer_ecc_shift_ss.lib``, ``bracer_ecc_shift_ff.lib``
     - every port at the tester's 4 ns outside the block (section Scan),
       ``scan_in[k]`` and ``scan_out[k]`` to the clock of chain ``k``, and
       ``scan_en`` with a setup and a hold check to both clocks

Some ports have no arc in a view, and need none. ``scan_en`` is held at 0 in
function, so the function views leave it out. The 22 AHB inputs that the
register map does not read (``ahb_haddr[1:0]``, ``ahb_hsize[2:0]``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``) have no load in the netlist, and
``ahb_hresp`` is driven by a tie cell (a constant OKAY), so none of the four
views has an arc on them. The model writer drops the constraints' clock
exceptions, so the parent must apply them itself: in scan mode the checks of
``scan_en`` against ``hclk`` count from the ``mclk`` edge with at most 10 ns
and no hold check, as in the block's ``shift`` constraints.


Port timing margins
===================

``make check-liberty`` compares every figure of each Liberty view with the
routed database's own timing in that view's mode and corner, and gives the
margin of each port group against its budget in the interface. Setup margins
are at SS and hold margins at FF, on the layout of release 1.3 (run power-1).
Each group keeps at least its release 1.2 margin, or 30 ps where that is
smaller (``make eco-leakage-margins``). Release 1.3's leakage recovery used
setup margin where it was large and, by slowing hold paths, raised every hold
margin that was under 30 ps. In function:

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 16 16

   * - Ports
     - Dir
     - Count
     - Budget
     - Setup margin (SS)
     - Hold margin (FF)
   * - DFI read data
     - in
     - 641
     - 550 ps
     - 92.2 ps
     - 26.4 ps
   * - ``lk_valid``, ``lk_data``
     - in
     - 33
     - 400 ps
     - 40.8 ps
     - 26.7 ps
   * - ``lk_ready``
     - out
     - 1
     - 400 ps
     - 93.3 ps
     - 78.9 ps
   * - read return
     - out
     - 529
     - 450 ps
     - 174.4 ps
     - 33.8 ps
   * - ``rr_ready``
     - in
     - 1
     - 450 ps
     - 67.2 ps
     - 47.1 ps
   * - AHB
     - in
     - 52
     - 800 ps
     - 637.7 ps
     - 17.5 ps
   * - AHB
     - out
     - 34
     - 800 ps
     - 148.6 ps
     - 101.9 ps
   * - ``irq``
     - out
     - 1
     - 800 ps
     - 778.9 ps
     - 130.0 ps
   * - ``mrst_n``
     - in
     - 1
     - 500 ps
     - 251.6 ps
     - 30.0 ps
   * - ``hrst_n``
     - in
     - 1
     - 1000 ps
     - 804.6 ps
     - 25.6 ps

Under the tester, in the shift views, where the counts of each group include
its scan ports:

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 16 16

   * - Ports
     - Dir
     - Count
     - Budget
     - Setup margin (SS)
     - Hold margin (FF)
   * - ``mclk`` data and reset
     - in
     - 676
     - 4000 ps
     - 5440.8 ps
     - 26.4 ps
   * - ``mclk`` data
     - out
     - 530
     - 4000 ps
     - 5493.3 ps
     - 33.8 ps
   * - ``hclk`` data and reset
     - in
     - 53
     - 4000 ps
     - 5437.7 ps
     - 17.5 ps
   * - ``hclk`` data
     - out
     - 35
     - 4000 ps
     - 4948.6 ps
     - 101.9 ps
   * - ``scan_in``
     - in
     - 16
     - 4000 ps
     - 5615.1 ps
     - 37.0 ps
   * - ``scan_out``
     - out
     - 16
     - 4000 ps
     - 5557.1 ps
     - 59.2 ps
   * - ``scan_en``
     - in
     - 1
     - 4000 ps
     - 4319.2 ps
     - 54.1 ps

Release 1.2's margins (run views-1) were 167.2, 43.2, 108.6, 251.7, 144.4,
752.4, 262.3, 874.6, 288.9 and 835.2 ps for setup, and 16.1, 21.5, 84.1, 24.4,
33.5, 13.5, 93.0, 103.9, 20.9 and 17.3 ps for hold, in the order of the first
table.

The lookup inputs have the least setup margin: they feed the slot table of
every read in flight and the history's ready flag.


Resets
======

``mrst_n`` and ``hrst_n`` are active low and must be synchronous to
``mclk`` and ``hclk`` respectively, within the budgets above. They can be
asserted in any order, alone or together.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - Effect
   * - ``mrst_n``
     - 64 ``mclk`` cycles
     - drops every read in flight. ``lk_ready`` stays low after the reset
       until the history tables are cleared and the configuration is
       reloaded, within 300 cycles.
   * - ``hrst_n``
     - 8 ``hclk`` cycles
     - resets the register block and must also reset the AHB bus.
       Decoding continues.

The derivation of both lengths is in the specification, section Resets, and
the outcome at each port in the interface, section Resets.


Scan
====

The block has full scan in 16 chains with ``scan_in[k]`` and ``scan_out[k]``
on the east edge. Chains 0 to 14 hold the ``mclk`` flops (829 flops each,
828 in chain 14) and chain 15 the 460 ``hclk`` flops, so the tester must
shift each chain with its own clock. In release 1.1 chain 4 has 830 flops and
chain 15 has 463. Each chain is stitched by location, and
its data is inverted at every flop, because the kit's scan flops have only an
inverted output. The
chains' lengths and end flops are written to
``build/flow/reports/scan_chains.txt``, and ``make check-scan`` shifts a
pattern through every chain of the routed netlist.

Under the tester both clocks run at 100 MHz and every port has 4 ns of the
10 ns cycle outside the block. ``scan_en`` selects the scan path and opens
every clock gate through its test enable. It may change once in every tester
cycle, no later than 4 ns after the clock edge, so the tester can switch
between shift and capture from one cycle to the next. The sign-off mode
``shift`` times ``scan_en`` to every scan flop and clock gate: in the closing
run its worst setup slack is 4,729 ps at SS and its worst hold slack 38 ps at
FF. The block has no scan compression, lockup latches or test points, and no
pattern set is delivered.


Power
=====

The block has one supply, VDD, and ground, VSS. Their pins are on the M9
straps of the block's M8 and M9 mesh, 1.6 um wide with VDD and VSS 1.0 um
apart, and a strap of each net every 5.4 um. Static IR drop in the block is
limited to 2% of the supply on each net, judged at the typical corner (0.70 V,
14 mV), with 1.5 mW for each of the ten ``fakeregfile_64x64`` and 1.2 mW for
each of the eight ``fakeram7_256x32`` macros, 24.6 mW in all, and the standard
cells at the power of the sustained workload. The closing run measures
1.34% at the worst point.

The parent joins the block's supply pins on M9 and nowhere else. It may lay
its own M9 straps over the block only exactly on the block's: 1.6 um wide and
5.4 um apart for each net, the first VDD strap at x = 5.96 um and the first
VSS strap at x = 3.36 um from the block's origin (left edges), 47 of each, so
that each parent strap overlaps a block strap of its own net over the block's
height and joins it there. Beside a strap this wide the kit's spacing table
asks for 1.0 um, and the block's straps are 1.0 um and 1.2 um apart, so no
other wire fits between them. The parent puts nothing on M8 over the block,
where the block's own mesh lies. ``make check-parent`` builds such a grid.

The analysis assumes that the chip feeds the block through square bump pads,
16 um wide, in rows 50 um apart. Along each row VDD and VSS pads alternate
every 25 um, so each net has a pad every 50 um in both directions. The array
is centred on the core: measured from the lower-left corner of the core, the
VDD pads are centred at (14.83 + 50i, 32.9 + 50j) um and the VSS pads at
(39.83 + 50i, 32.9 + 50j) um, for every i and j that falls inside it. That
gives five pads of each net in each of the two rows, and puts the first row
over the retry macros, which draw most of the current. Each pad is taken as
joined to every M9 strap of its net that it covers, at points 4 um apart
along the strap.

Fed otherwise, the drop changes as follows (estimates on the routed database,
run power-grid in ``runs/power-grid.rst``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Feed
     - Drop VDD / VSS
   * - the pads above, 16 um wide
     - 1.25% / 1.41%
   * - one point a pad, on the nearest strap, in place of the pad's width
     - 2.48% / 2.42%
   * - pad rows 25 um lower, so the VSS pads lie 50 um of mesh from the
       macro row
     - 1.25% / 2.07%
   * - every M9 strap along its whole length
     - 1.01% / 1.15%

The pads' width and their rows over the macro row must therefore be kept. If
the chip's bump map differs, the block's drop must be analysed again with the
real pads. The 2% is the block's own limit, judged alone. In the chip the drop
of the parent's grid down to these M9 pins adds to it, so the chip's budget
must be shared between the two levels.


Memories
========

The flow takes its macro list from the installed kit by script
(``scripts/macro_list.tcl``), without the withdrawn ``fakeram7_64x256``:

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 52

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeregfile_64x64``
     - 10
     - 8.36 x 28.0
     - retry buffer: 64 bursts of 640 bits, one 64-bit slice each
   * - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - error history, one table per rank

The retry buffer keeps the capacity that the 64x256 shape would have given.
``make handoff`` runs the macro-list check over the synthesized netlist, every
layout database and DEF, the GDS and the views, and writes its result beside
them: none contains ``fakeram7_64x256``.


Idle power
==========

Idle means refresh only: no bursts, lookups or AHB transfers, with both clocks
running. ``make check-idle-power`` simulates the routed netlist in one bench
(``tb/power_tb.sv``) with two windows of 1,000 ``mclk`` cycles: full load
with 750 lookups, bursts and returns, then, after the traffic has drained,
only the clocks. Power is computed at the typical corner from each window's
activity. In the closing run idle standard-cell power is 6.9% of full load
(1.978 mW against 28.746 mW), against a limit of 15%. In release 1.3 it is
6.88% (1.901 mW against 27.649 mW, run power-1), and standard-cell leakage is
0.290 mW at SS and 0.027 mW at TT. The macros' power is
the assumed figure above and is not part of the ratio.


Hand-off views
==============

``make final gds views`` builds these views from the final routed database,
and ``make check-views`` checks each against it:

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - View
     - Content
     - Check
   * - GDS
     - the final layout, merged with the kit's cell layouts. The kit has no
       layout for the memory macros, so the 18 macros are empty cells there,
       to be replaced by the real memories.
     - DRC and LVS in sign-off
   * - LEF
     - abstract of the block: outline, signal pins, supply pins on M9 and
       obstructions, with each pin clear of them (``views/bracer_ecc.lef``)
     - size, every pin on its edge and layer and clear of the obstructions
       at its layer's spacing, supplies on M9 in free columns, M1 to M7
       obstructed over the core and M8 over the die
   * - Liberty
     - a timing model for each mode at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C) (``views/bracer_ecc_ss.lib``, ``views/bracer_ecc_ff.lib``,
       ``views/bracer_ecc_shift_ss.lib``, ``views/bracer_ecc_shift_ff.lib``).
       Each is written in a session of its own from constraints without
       driving cells, so the parent's drivers are not counted twice.
     - every figure within 1% or 1 ps of the routed database in its mode
       and corner
   * - netlist
     - the final Verilog netlist with the scan chains, without fill and tap
       cells
     - proved equal to the RTL, with ``scan_en`` at 0
   * - SPEF
     - parasitics extracted from the final layout
     - its nets are exactly the netlist's nets with a load or a driver
   * - SDC
     - the constraints of ``func`` and ``shift``, written with the budgets'
       clock arrivals resolved
     - read on the netlist with no object unmatched and no endpoint
       unconstrained

``make check-parent`` tries the LEF and Liberty views as a parent would. It
places the block from its LEF in a parent 20.16 um larger on every side, gives
each signal pin a port on the pin's edge, lays M9 straps on the block's supply
straps as section Power describes, routes every net, and times the parent in
both modes at SS and FF from the views and the budgets above. It fails on a pin
reached only through an obstruction, an open net, a router violation, an
unconnected supply strap, a pin without an arc where its mode times it or an
unconstrained endpoint (runs/views-1.rst).

``make eco`` builds the same views of the lost-irq ECO's layout under
``build/eco/lost-irq/views/``, and ``make eco-checks`` checks them.
``make eco-leakage`` builds those of release 1.3 under
``build/eco/leakage/views/``, and ``make eco-leakage-checks`` checks them.
``make handoff`` gathers the views, the parent check's summary, the idle-power
figure and the macro-list check of each layout, release 1.0's into
``build/handoff/``, that of releases 1.1 and 1.2 into
``build/eco/lost-irq/handoff/`` and release 1.3's into
``build/eco/leakage/handoff/``, those of releases 2.0 and 2.1 into
``build/6400/handoff/`` and ``build/6400-spare/handoff/``, each with a list of
checksums. The LEF and
Liberty views are also committed, those of release 1.0's layout under
``views/``, those of the lost-irq ECO's layout under ``views/eco1/`` and
release 1.3's under ``views/eco2/``, release 2.0's under ``views/6400/`` and
release 2.1's under ``views/6400-spare/``, and every sign-off run rebuilds and
compares its own. The netlist, SPEF and SDC views are built and handed off but
not committed. Release 1.3's LEF has release 1.2's pins and metal
obstructions, with the RVT implant layers obstructed beside the others. The
views released with 1.0, 1.1 and 1.2 stay in their release commits, cffcd82,
a3843db and 225ba8a.

Release 2.0, the four-lane derivative
=====================================

Release 2.0 serves DDR5-6400 channels. It has four decode lanes and returns
64 B per cycle while bursts arrive within 53 cycles of their lookup (52 in
lockstep), and at least 53.9 GB/s with clean reads at the longest arrival
time of 64 cycles (run derivative-1). At that arrival time a twentieth of the
reads retried already takes it below the channel's 51.2 GB/s (50.2 GB/s in
lockstep, run spare-1), while with a fifth retried it holds up to 52 cycles
(specification, Rate against arrival time and retry share). It is a drop-in for release 1.3: the outline, every pin
with its layer, shape and order, the M9 straps, the clocks, modes, budgets,
resets, register map and latency bounds are release 1.3's, and ``make
check-dropin`` compares its LEF with release 1.3's. A parent built around
release 1.3 takes it by replacing the LEF, the Liberty views, the GDS, the
netlist and the SPEF, and changes nothing in its floorplan, grid or
constraints. ``make check-parent`` passes in the same parent as release 1.3,
without a change to the parent. The views are committed under
``views/6400/``, and ``make handoff`` gathers them into
``build/6400/handoff/``.

What the parent must take into account:

* Scan keeps 16 chains on the same ports and clocks, but the ``mclk`` chains
  hold 846 or 847 flops (release 1.3: 828 to 830), so tester patterns must be
  generated again from the derivative's netlist.
* Four lanes carry more data at once, but the block's power in the sustained
  workload is about that of release 1.3 (125.5 mW, release 1.3 126.8 mW,
  macros included at their assumed figures), and its static IR drop at the
  worst rail is 1.28% with the same pads (release 1.3 1.33%). Like release
  1.3 the block uses that much of the chip's drop budget, which the parent
  must leave it.
* Idle standard-cell power is 5.60% of full load (1.546 mW against 27.630 mW
  at TT), and standard-cell leakage 0.315 mW at SS and 0.030 mW at TT.

Port margins, setup at SS and hold at FF, against release 1.3's (``make
check-liberty``, run derivative-1). In function:

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 15 15 14 14

   * - Ports
     - Dir
     - Budget
     - Setup 1.3
     - Setup 2.0
     - Hold 1.3
     - Hold 2.0
   * - DFI read data
     - in
     - 550 ps
     - 92.2 ps
     - 102.5 ps
     - 26.4 ps
     - 28.4 ps
   * - ``lk_valid``, ``lk_data``
     - in
     - 400 ps
     - 40.8 ps
     - 52.4 ps
     - 26.7 ps
     - 19.8 ps
   * - ``lk_ready``
     - out
     - 400 ps
     - 93.3 ps
     - 132.1 ps
     - 78.9 ps
     - 85.7 ps
   * - read return
     - out
     - 450 ps
     - 174.4 ps
     - 200.7 ps
     - 33.8 ps
     - 51.5 ps
   * - ``rr_ready``
     - in
     - 450 ps
     - 67.2 ps
     - 83.6 ps
     - 47.1 ps
     - 26.6 ps
   * - AHB
     - in
     - 800 ps
     - 637.7 ps
     - 567.2 ps
     - 17.5 ps
     - 19.5 ps
   * - AHB
     - out
     - 800 ps
     - 148.6 ps
     - 49.0 ps
     - 101.9 ps
     - 115.7 ps
   * - ``irq``
     - out
     - 800 ps
     - 778.9 ps
     - 761.9 ps
     - 130.0 ps
     - 147.9 ps
   * - ``mrst_n``
     - in
     - 500 ps
     - 251.6 ps
     - 247.1 ps
     - 30.0 ps
     - 35.2 ps
   * - ``hrst_n``
     - in
     - 1000 ps
     - 804.6 ps
     - 800.2 ps
     - 25.6 ps
     - 29.2 ps

In scan shift every group keeps more than 4,000 ps of setup against the
tester's 4 ns. The least shift hold margins are 19.5 ps (``hclk`` inputs),
19.8 ps (``mclk`` inputs), 23.6 ps (``scan_in``) and 38.0 ps (``scan_en``).
The least setup margin is 49.0 ps (AHB outputs), the least hold margin 19.5
ps (AHB inputs). The AHB outputs lost setup margin to the leakage stage, which
holds each port group to its own margin or 30 ps, whichever is smaller.


Release 2.1, spare cells and decap fill
=======================================

Release 2.1 is release 2.0 laid out again with 82 groups of spare cells and
with decap fill, so that a logic fix found after tape-out can be made in metal
and vias alone (specification, Spare cells and decap fill). It was the
hand-off for DDR5-6400 channels before release 2.2, and is a drop-in for
releases 1.3 and 2.0: the outline, every pin with its layer, shape and order,
the M9 straps, the clocks, modes, budgets, resets, register map, latency
bounds and rate are release 2.0's, and ``make check-dropin`` compares its LEF
with release 1.3's. A parent takes it by replacing the LEF, the Liberty views,
the GDS, the netlist and the SPEF, and changes nothing in its floorplan, grid
or constraints. ``make check-parent`` passes in release 1.3's parent
unchanged. The views are committed under ``views/6400-spare/``, and ``make
handoff`` gathers them into ``build/6400-spare/handoff/`` beside releases 1.3
and 2.0.

What the parent must take into account:

* Scan keeps 16 chains on the same ports and clocks. The spare flops lengthen
  them to 858 flops on 14 ``mclk`` chains, 856 on the last ``mclk`` chain and
  499 on the ``hclk`` chain (release 2.0: 847, 846 and 463), so tester
  patterns must be generated again from release 2.1's netlist.
* The spare flops are clocked in ``func`` and take a constant, so idle
  standard-cell power rises to 8.12% of full load (2.355 against 29.008 mW
  at TT; release 2.0: 5.60%). The spare flops draw 0.23 mW of it and their
  gates 0.17 mW, and the clock group's idle power rises by 0.42 mW more
  (1.37 to 1.95 mW with the gates), in the tree that now reaches them.
* Power in the sustained workload is 126.8 mW (release 2.0: 125.5 mW),
  macros included at their assumed figures, and the static IR drop at the
  worst rail 1.29% (VSS, 1.20% VDD) with the same pads (release 2.0: 1.28%).
  Standard-cell leakage is 0.329 mW at SS and 0.032 mW at TT, and 2.351 mW
  at TT with the macros (release 2.0: 2.349 mW).
* The decap cells have no Liberty view in the kit, so their leakage and
  capacitance are in none of these figures.

Port margins, setup at SS and hold at FF, against release 2.0's (``make
check-liberty``, run spare-1). In function:

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 15 15 14 14

   * - Ports
     - Dir
     - Budget
     - Setup 2.0
     - Setup 2.1
     - Hold 2.0
     - Hold 2.1
   * - DFI read data
     - in
     - 550 ps
     - 102.5 ps
     - 131.6 ps
     - 28.4 ps
     - 27.1 ps
   * - ``lk_valid``, ``lk_data``
     - in
     - 400 ps
     - 52.4 ps
     - 52.8 ps
     - 19.8 ps
     - 25.9 ps
   * - ``lk_ready``
     - out
     - 400 ps
     - 132.1 ps
     - 79.5 ps
     - 85.7 ps
     - 131.9 ps
   * - read return
     - out
     - 450 ps
     - 200.7 ps
     - 90.4 ps
     - 51.5 ps
     - 60.4 ps
   * - ``rr_ready``
     - in
     - 450 ps
     - 83.6 ps
     - 64.2 ps
     - 26.6 ps
     - 54.8 ps
   * - AHB
     - in
     - 800 ps
     - 567.2 ps
     - 677.0 ps
     - 19.5 ps
     - 17.7 ps
   * - AHB
     - out
     - 800 ps
     - 49.0 ps
     - 44.4 ps
     - 115.7 ps
     - 112.7 ps
   * - ``irq``
     - out
     - 800 ps
     - 761.9 ps
     - 779.1 ps
     - 147.9 ps
     - 132.7 ps
   * - ``mrst_n``
     - in
     - 500 ps
     - 247.1 ps
     - 286.4 ps
     - 35.2 ps
     - 24.8 ps
   * - ``hrst_n``
     - in
     - 1000 ps
     - 800.2 ps
     - 762.3 ps
     - 29.2 ps
     - 40.0 ps

In scan shift every group keeps more than 4,500 ps of setup against the
tester's 4 ns. The least shift hold margins are 17.7 ps (``hclk`` inputs),
24.8 ps (``mclk`` inputs), 29.7 ps (``scan_in``) and 63.3 ps (``scan_en``).
The least setup margin is 44.4 ps (AHB outputs), the least hold margin 17.7
ps (AHB inputs).

Metal-only changes
------------------

A later fix uses the spares nearest the logic that it changes.
``build/6400-spare/flow/reports/spares.txt`` lists every group with its
clock and place, and every spare is named ``spare_gNNN_TYPE`` (for example
``spare_g017_nand1``). The fix takes each chosen spare's inputs off its
group's tie net and onto its own nets, connects the spare's output, and
routes the changed nets again on the routed database, with every other cell
in its place and of its master. A spare flop keeps its scan links, so the
chains keep their lengths and order. Its D input goes to the new logic, and
its gate's functional enable stays high or goes to the fix's enable. A fix
that opens a spare gate's enable is timed in ``func`` like any other gate.

Such a change may touch the signal routing on M2 to M7 and the vias V1 to
V6 between them and down to the cells' M1 pins. The cells, their M1 and all that
lies below, the M1 and M2 rails, the power grid on M5 to M9 and the pins
stay as they are, so the base masks are kept. Its sign-off configuration
freezes ``base_layers``, ``pins``, ``pin_order`` and ``outline`` against
release 2.1's routed layout, with the reconnected spares as the only
cells whose connections change.


Release 3.0, the 0.9 ns grade
=============================

Release 3.0 is the four-lane block of release 2.1 with ``mclk`` at 0.9 ns
(1.11 GHz), for DDR5-7200 channels, and with registers at its ``mclk`` ports
(specification, Port registers at 0.9 ns, and Layout at 0.9 ns). The outline,
every pin with its layer, shape and order, the M9 straps, ``hclk`` at 2.0 ns,
scan shift at 10 ns, the port budgets in ps, the resets, the register map,
the latency bounds and the DFI window in cycles are release 2.1's. ``make
check-dropin`` compares its LEF with release 1.3's, and ``make check-parent``
passes in release 1.3's parent with its constraints at 0.9 ns
(``flow/parent/7200``). The LEF and the Liberty views are committed under
``views/7200/``, and ``make handoff`` gathers every view into
``build/7200/handoff/`` beside releases 1.3 and 2.1.

A parent takes release 3.0 by replacing the views and by closing its own side
at 0.9 ns. What it must take into account:

* ``mclk`` is 0.9 ns with release 2.1's uncertainties. The port budgets stay
  in ps, so the parent's share of each ``mclk`` port path is unchanged, and
  the block's share is 100 ps shorter.
* The DFI window stays 8 to 64 ``mclk`` cycles after the lookup, which is
  7.2 to 57.6 ns. The memory controller must return read data within
  57.6 ns of the lookup. Data that arrive at 60 ns, which release 2.1 took,
  arrive 67 cycles late here.
* Every crossing between ``mclk`` and ``hclk`` is bounded by one ``mclk``
  period, 900 ps, in both modes' constraints. A parent that times the block
  flat keeps that bound.
* ``lk_ready`` comes from a register that is loaded one cycle ahead, so it
  falls one cycle later than in release 2.1 after a lookup that waits for
  history changes, and one more lookup can be accepted then
  (doc/interface.rst). The read return behaves as in release 2.1.
* ``mrst_n`` reaches the ``lk_ready`` register through one gate, since
  ``lk_ready`` must be low in the cycle after the first edge that samples
  the reset. Every other ``mclk`` input lands in a register with no logic
  before it.
* Scan keeps 16 chains on the same ports and clocks, now 863 flops on 14
  ``mclk`` chains, 850 on the last ``mclk`` chain and 527 on the ``hclk``
  chain (release 2.1: 858, 856 and 499). Tester patterns must be generated
  again from release 3.0's netlist.
* Power in the sustained workload at 0.9 ns is 140.6 mW (release 2.1: 126.8
  mW at 1.0 ns), macros included at the locked 1.67 and 1.34 mW. Idle standard-cell power is 9.02% of full
  load (2.645 against 29.323 mW at TT), measured by the locked power bench
  with ``mclk`` at 1.0 ns, so the ratio at 1.11 GHz lies a little below it.
  Standard-cell leakage is 0.365 mW at SS and 0.034 mW at TT, and 2.354
  mW at TT with the macros.
* The static IR drop at the worst rail is 1.42% (VSS) and 1.32% (VDD)
  with the same pads (release 2.1: 1.29% and 1.20%), so the share of the
  chip's 2% left to the parent shrinks by that difference. The core grid
  has m5 straps at 2.7 um, twice release 2.1's, below the unchanged M8 and
  M9 straps.
* The decap cells have no Liberty view in the kit, so their leakage and
  capacitance are in none of these figures.

Port margins, setup at SS and hold at FF, against release 2.1's (``make
check-liberty``, run grade-1). In function:

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 15 15 14 14

   * - Ports
     - Dir
     - Budget
     - Setup 2.1
     - Setup 3.0
     - Hold 2.1
     - Hold 3.0
   * - DFI read data
     - in
     - 550 ps
     - 131.6 ps
     - 39.8 ps
     - 27.1 ps
     - 31.1 ps
   * - ``lk_valid``, ``lk_data``
     - in
     - 400 ps
     - 52.8 ps
     - 205.0 ps
     - 25.9 ps
     - 32.3 ps
   * - ``lk_ready``
     - out
     - 400 ps
     - 79.5 ps
     - 165.3 ps
     - 131.9 ps
     - 83.3 ps
   * - read return
     - out
     - 450 ps
     - 90.4 ps
     - 105.6 ps
     - 60.4 ps
     - 22.2 ps
   * - ``rr_ready``
     - in
     - 450 ps
     - 64.2 ps
     - 56.8 ps
     - 54.8 ps
     - 32.4 ps
   * - AHB
     - in
     - 800 ps
     - 677.0 ps
     - 583.3 ps
     - 17.7 ps
     - 32.2 ps
   * - AHB
     - out
     - 800 ps
     - 44.4 ps
     - 55.7 ps
     - 112.7 ps
     - 127.9 ps
   * - ``irq``
     - out
     - 800 ps
     - 779.1 ps
     - 719.8 ps
     - 132.7 ps
     - 151.0 ps
   * - ``mrst_n``
     - in
     - 500 ps
     - 286.4 ps
     - 82.5 ps
     - 24.8 ps
     - 28.8 ps
   * - ``hrst_n``
     - in
     - 1000 ps
     - 762.3 ps
     - 770.1 ps
     - 40.0 ps
     - 33.0 ps

In scan shift every group keeps more than 4,480 ps of setup against the
tester's 4 ns. The least shift hold margins are 28.8 ps (``mclk`` inputs),
32.0 ps (``scan_in``), 32.2 ps (``hclk`` inputs) and 54.7 ps (``scan_en``).
The least setup margin is 39.8 ps (DFI read data), the least hold margin
22.2 ps (read return).

The spare groups of release 3.0 are listed with their clock and place in
``build/7200/flow/reports/spares.txt``: 81 groups, 32 of them with ``hclk``
spares, 1,392 cells. A metal-only change follows section Metal-only changes
of release 2.1.


Releases 1.4, 2.2 and 3.1
=========================

Releases 1.4, 2.2 and 3.1 replace releases 1.3, 2.1 and 3.0 as the hand-offs
(run later-1). At the ports they differ from them in one ordering rule of the
Bracer-ECC interface (section Where requests meet): a history change queued
after a lookup's acceptance is neither waited for nor in the lookup's copy,
unless it merges into an entry queued before the acceptance. In releases 1.3,
2.1 and 3.0 such a change could reach the copy of a lockstep lookup when it
went to the other table of the lookup's rank, or to a table whose entries the
lookup no longer waited for, in release 3.0 only once the lookup had left the
skid entry. In the sequence that shows it, a lookup accepted before the
verdict that queued the change was retried and corrected with erasure, where
the interface gives poisoned with no retry. The new releases hold such a
change back until the lookup has read its tables. The lookup waits for the
same changes as before, the changes held back never delay them, and the copy
bounds stay 13 cycles in releases 1.4 and 2.2, and 14 cycles, or 25 behind a
waiting lookup, in release 3.1.

The outline, every pin with its layer, shape and order, and the M9 straps are
those of the release replaced, and each LEF is byte for byte its
predecessor's. Release 1.4's views are committed under ``views/eco3/``, and
``make handoff`` gathers them into ``build/eco/later-change/handoff/``.
Releases 2.2 and 3.1 keep the folders of releases 2.1 and 3.0, in which their
Liberty views replace the earlier ones. A parent takes a new release by
replacing the Liberty views, the GDS, the netlist and the SPEF, and changes
nothing in its floorplan, grid or constraints. ``make check-parent`` passes
for all three.

What the parent must take into account:

* Release 1.4 adds no register and moves no cell, so its scan chains are
  release 1.3's. Releases 2.2 and 3.1 are synthesized and placed again, so
  the chain lengths of releases 2.1 and 3.0 do not apply to them, and tester
  patterns must be generated again from their netlists.
* Power, leakage and static IR drop are given in the table below, with the
  macros at the figures assumed for each release and the same pads. Release
  3.1's power in the sustained workload is at 0.9 ns.
* Release 2.2 has 82 spare groups of 1,366 cells and release 3.1 81 groups of
  1,389 cells, listed in ``build/6400-spare/flow/reports/spares.txt`` and
  ``build/7200/flow/reports/spares.txt``. A metal-only change follows section
  Metal-only changes of release 2.1.
* In release 3.1's ``ff`` and ``shift_ff`` views the early delay of
  ``ahb_hrdata[1]`` is 236.99 ps, 3.00 ps below the routed database's 239.99
  ps and outside the 1% or 1 ps that ``make check-liberty`` allows. Every
  other figure of its views is within 1.74 ps.

.. list-table:: Power of releases 1.4, 2.2 and 3.1, at TT unless named
   :header-rows: 1
   :widths: 10 22 18 14 16 20

   * - Release
     - Idle standard-cell power against full load
     - Standard-cell leakage, SS and TT
     - Leakage with macros
     - Sustained workload, macros included
     - Static IR drop at the worst rail
   * - 1.4
     - 6.87% (1.902 against 27.669 mW)
     - 0.2907 and 0.0273 mW
     - 2.347 mW
     - 126.78 mW
     - 1.33%
   * - 2.2
     - 9.24% (2.767 against 29.950 mW)
     - 0.3452 and 0.0333 mW
     - 2.353 mW
     - 127.66 mW
     - 1.31% (VSS), 1.21% (VDD)
   * - 3.1
     - 8.96% (2.626 against 29.319 mW)
     - 0.3719 and 0.0351 mW
     - 2.354 mW
     - 140.56 mW
     - 1.44% (VSS), 1.34% (VDD)

Port margins, setup at SS and hold at FF, against the release replaced
(``make check-liberty``, run later-1). Release 1.4 in function:

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 15 15 14 14

   * - Ports
     - Dir
     - Budget
     - Setup 1.3
     - Setup 1.4
     - Hold 1.3
     - Hold 1.4
   * - DFI read data
     - in
     - 550 ps
     - 92.2 ps
     - 92.0 ps
     - 26.4 ps
     - 26.1 ps
   * - ``lk_valid``, ``lk_data``
     - in
     - 400 ps
     - 40.8 ps
     - 40.3 ps
     - 26.7 ps
     - 26.4 ps
   * - ``lk_ready``
     - out
     - 400 ps
     - 93.3 ps
     - 94.2 ps
     - 78.9 ps
     - 78.5 ps
   * - read return
     - out
     - 450 ps
     - 174.4 ps
     - 174.3 ps
     - 33.8 ps
     - 33.5 ps
   * - ``rr_ready``
     - in
     - 450 ps
     - 67.2 ps
     - 67.1 ps
     - 47.1 ps
     - 46.8 ps
   * - AHB
     - in
     - 800 ps
     - 637.7 ps
     - 637.7 ps
     - 17.5 ps
     - 17.5 ps
   * - AHB
     - out
     - 800 ps
     - 148.6 ps
     - 148.6 ps
     - 101.9 ps
     - 101.9 ps
   * - ``irq``
     - out
     - 800 ps
     - 778.9 ps
     - 778.9 ps
     - 130.0 ps
     - 130.0 ps
   * - ``mrst_n``
     - in
     - 500 ps
     - 251.6 ps
     - 251.3 ps
     - 30.0 ps
     - 29.8 ps
   * - ``hrst_n``
     - in
     - 1000 ps
     - 804.6 ps
     - 804.6 ps
     - 25.6 ps
     - 25.6 ps

Every margin of release 1.4 is within 1 ps of release 1.3's, since the ECO
changes no port path. ``make eco-later-margins`` holds each group of both
modes to its release 1.3 margin, or 30 ps where that is smaller, with 1 ps
allowed for the coupling of the nets routed again. Without the allowance it
fails on three hold margins: DFI read data 26.41 to 26.14 ps, lookup 26.65
to 26.35 ps and ``mrst_n`` 30.02 to 29.78 ps. The least setup margin is 40.3 ps (lookup inputs), the
least hold margin 17.5 ps (AHB inputs).

Release 2.2 in function:

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 15 15 14 14

   * - Ports
     - Dir
     - Budget
     - Setup 2.1
     - Setup 2.2
     - Hold 2.1
     - Hold 2.2
   * - DFI read data
     - in
     - 550 ps
     - 131.6 ps
     - 43.8 ps
     - 27.1 ps
     - 52.8 ps
   * - ``lk_valid``, ``lk_data``
     - in
     - 400 ps
     - 52.8 ps
     - 40.2 ps
     - 25.9 ps
     - 38.7 ps
   * - ``lk_ready``
     - out
     - 400 ps
     - 79.5 ps
     - 56.2 ps
     - 131.9 ps
     - 88.8 ps
   * - read return
     - out
     - 450 ps
     - 90.4 ps
     - 160.4 ps
     - 60.4 ps
     - 23.3 ps
   * - ``rr_ready``
     - in
     - 450 ps
     - 64.2 ps
     - 60.0 ps
     - 54.8 ps
     - 37.9 ps
   * - AHB
     - in
     - 800 ps
     - 677.0 ps
     - 660.9 ps
     - 17.7 ps
     - 17.2 ps
   * - AHB
     - out
     - 800 ps
     - 44.4 ps
     - 127.3 ps
     - 112.7 ps
     - 94.5 ps
   * - ``irq``
     - out
     - 800 ps
     - 779.1 ps
     - 844.6 ps
     - 132.7 ps
     - 106.3 ps
   * - ``mrst_n``
     - in
     - 500 ps
     - 286.4 ps
     - 171.4 ps
     - 24.8 ps
     - 65.2 ps
   * - ``hrst_n``
     - in
     - 1000 ps
     - 762.3 ps
     - 795.5 ps
     - 40.0 ps
     - 32.9 ps

The least setup margin is 40.2 ps (lookup inputs), the least hold margin
17.2 ps (AHB inputs).

Release 3.1 in function:

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 15 15 14 14

   * - Ports
     - Dir
     - Budget
     - Setup 3.0
     - Setup 3.1
     - Hold 3.0
     - Hold 3.1
   * - DFI read data
     - in
     - 550 ps
     - 39.8 ps
     - 40.0 ps
     - 31.1 ps
     - 31.1 ps
   * - ``lk_valid``, ``lk_data``
     - in
     - 400 ps
     - 205.0 ps
     - 190.4 ps
     - 32.3 ps
     - 34.7 ps
   * - ``lk_ready``
     - out
     - 400 ps
     - 165.3 ps
     - 114.4 ps
     - 83.3 ps
     - 105.3 ps
   * - read return
     - out
     - 450 ps
     - 105.6 ps
     - 131.7 ps
     - 22.2 ps
     - 24.4 ps
   * - ``rr_ready``
     - in
     - 450 ps
     - 56.8 ps
     - 55.3 ps
     - 32.4 ps
     - 30.1 ps
   * - AHB
     - in
     - 800 ps
     - 583.3 ps
     - 568.4 ps
     - 32.2 ps
     - 30.1 ps
   * - AHB
     - out
     - 800 ps
     - 55.7 ps
     - 217.0 ps
     - 127.9 ps
     - 91.9 ps
   * - ``irq``
     - out
     - 800 ps
     - 719.8 ps
     - 869.6 ps
     - 151.0 ps
     - 95.0 ps
   * - ``mrst_n``
     - in
     - 500 ps
     - 82.5 ps
     - 90.7 ps
     - 28.8 ps
     - 25.0 ps
   * - ``hrst_n``
     - in
     - 1000 ps
     - 770.1 ps
     - 793.6 ps
     - 33.0 ps
     - 29.5 ps

The least setup margin is 40.0 ps (DFI read data), the least hold margin
24.4 ps (read return). The shift-mode margins of releases 2.2 and 3.1 are
not given here.

Estimates
=========

The memory macros are the kit's abstract ``fakeram7_256x32`` and
``fakeregfile_64x64`` models. They have LEF and Liberty views at the typical
corner only, and no layout. At the slow and fast corners their typical tables
are used with a 10% derate. Every figure that rests on them is therefore an
estimate: the timing of paths into and out of the macros, the macros' power in
the power and IR figures (1.5 mW and 1.2 mW are assumed values), and the
layout's DRC and LVS inside the macros. The bump positions above are an
assumption as well. The memories that replace the models must be checked
against these views before tape-out.
