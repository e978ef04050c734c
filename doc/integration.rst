============================
Bracer-ECC integration notes
============================

``bracer_ecc`` is a hard block with one instance per DDR5 channel, placed
between the channel's PHY and the coherent fabric. It is delivered as a routed
ASAP7 layout with its timing, abstract and netlist views. The die is 258.98 x
120.15 um around a core of 254.66 x 115.83 um (run lanes-3 in
``runs/lanes.rst``). The ports and registers are specified in the Bracer-ECC
interface and the design in the Bracer-ECC specification. These notes give
what the chip team needs to place, connect, clock, reset and power it.


Ports and edges
===============

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Ports
     - Pins
     - Neighbour and order
   * - south
     - ``dfi_rddata``, ``dfi_rddata_valid``, ``mclk``, ``mrst_n``
     - 643
     - the PHY. Data bit 0 at the west end, in bit order to the east. Clock
       and reset at the middle.
   * - north
     - ``rr_valid``, ``rr_data``, ``rr_id``, ``rr_status``, ``rr_ready``
     - 530
     - the fabric. ``rr_data[128k +: 128]`` over quarter ``k`` of the lane
       band, from west to east, and the handshake, ID and status at the
       middle.
   * - west
     - ``lk_valid``, ``lk_data``, ``lk_ready``
     - 34
     - the channel's scheduler
   * - east
     - ``ahb_*``, ``irq``, ``hclk``, ``hrst_n``, ``scan_*``
     - 122
     - the configuration bus, interrupt controller and scan controller

The DFI and read-return pins span the lane band, which runs from 70 um east of
the core's west edge to 20 um short of its east edge. North and south pins are
on M5 and east and west pins on M4. Every port has a buffer next to its pin.
Signals are routed on M2 to M7, and M7 also carries sparse power straps. M8
and M9 carry the block's power mesh only.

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

The block has no clock generator, divider or clock multiplexer. Both clocks
are timed with 30 ps of setup and 8 ps of hold uncertainty, and ``mclk`` at
SS, 0.63 V and 100 C. The port budgets in the interface count from the mean
clock arrival at the block's registers, and the Liberty views include the
block's clock insertion delay, which is known only after the clock tree is
built.


Scan
====

The block has 16 scan chains with ``scan_in[k]`` and ``scan_out[k]`` on the
east edge. Chains 0 to 14 hold the ``mclk`` flops and chain 15 the ``hclk``
flops, so the tester must shift each chain with its own clock. In scan shift
both clocks run at 100 MHz and every port has 4 ns of the 10 ns period outside
the block. ``scan_en`` opens every clock gate in the block.


Resets
======

``mrst_n`` and ``hrst_n`` are active low and must be synchronous to
``mclk`` and ``hclk`` respectively, within the budgets in the interface. They
can be asserted in any order, alone or together.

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
       reloaded.
   * - ``hrst_n``
     - 8 ``hclk`` cycles
     - resets the register block and must also reset the AHB bus.
       Decoding continues.

The derivation of both lengths is in the specification, section Resets.


Power
=====

The block has one supply, VDD, and ground, VSS. Their pins are on the M9
straps of the block's M8 and M9 mesh, 1.6 um wide with VDD and VSS 1.0 um
apart, and a strap of each net every 5.4 um. Static IR drop in the block is
limited to 2% of the supply on each net, judged at the typical corner (0.70 V,
14 mV), with 1.5 mW for each of the ten ``fakeregfile_64x64`` and 1.2 mW for
each of the eight ``fakeram7_256x32`` macros, 24.6 mW in all, and the standard
cells at the power of the sustained workload.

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

A single point on the nearest strap in place of each pad roughly doubles the
drop, so the pads' width must be kept. If the chip's bump map differs,
the block's drop must be analysed again with the real pads.

The 2% is the block's own limit, judged alone. In the chip the drop of the
parent's grid down to these M9 pins adds to it, so the chip's budget must be
shared between the two levels.


Hand-off views
==============

The Makefile builds these views from the final routed database:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the final layout, merged with the kit's cell layouts. The kit has no
       layout for the memory macros, so the 18 macros are empty cells there,
       to be replaced by the real memories.
   * - LEF
     - abstract of the block: outline, signal pins, supply pins on M9 and
       obstructions
   * - Liberty
     - a timing model of the block for each corner: SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C). Each is written in a session of
       its own from constraints without driving cells, so the parent's
       drivers are not counted twice.
   * - netlist
     - the final Verilog netlist, with the scan chains
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the block's constraints for ``func`` and ``shift``

Together with the views the block hands over the idle-power figure and the
result of the macro-list check, which shows that no netlist or database
contains the withdrawn ``fakeram7_64x256``.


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

The measured figures of the block (timing, power, IR drop, area) are recorded
with each run in ``runs/`` and summarized in the README. The routed block's
timing, power and IR drop rest on the macro views above, so they are estimates
in the same sense.
