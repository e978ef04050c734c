========================
Bracer-ECC specification
========================

Bracer-ECC is the chipkill read-data decoder of one DDR5 channel. It sits
between the PHY and the coherent fabric, takes each BL16 read burst as the PHY
delivers it, corrects it with a Reed-Solomon code over GF(2^8) and returns
64-byte lines with an ID and a status. The server processor has twelve
channels and one instance per channel.

The block is ``bracer_ecc``, on ASAP7 at 1.0 GHz, with three decode lanes and
18 SRAM macros. Its planned size is 66,294 placed instances, the count measured
after the first full synthesis and placement (run lanes-3, recorded in
``runs/lanes.rst``). The first estimate of 50,000 did not count the inverter
that synthesis adds behind most flops, because the kit's scan flops have only
an inverted output, nor the tap cells (section Throughput and lane count). It
is implemented flat and signed off as one level. At this size the router and the clock tree
builder do better with the whole die than with hardened lanes.

The ports, registers and every outcome seen at them are specified in the
Bracer-ECC interface. This document gives the code, the architecture and the
physical plan behind them.


Code and data layout
====================

A symbol is 8 bits: the two 4-bit nibbles that one x4 device drives over two
beats, the later beat in the upper nibble. Burst bit
``dfi_rddata[40*b + 4*d + j]`` is beat ``b`` (0 to 15), device ``d`` (0 to 9)
and DQ ``j`` (0 to 3). The symbol of device ``d`` in beat pair ``p`` (0 to 7)
is therefore::

    {dfi_rddata[40*(2p+1) + 4d +: 4], dfi_rddata[40*(2p) + 4d +: 4]}

Devices 0 to 7 carry data and devices 8 and 9 the check symbols. The field
polynomial is x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha is 0x02. Position
``i`` of a codeword has the locator alpha^i. The generator roots are alpha^0
upwards, so a codeword has every syndrome S_j = sum over i of c_i alpha^(ij),
j = 0 to n-k-1, equal to zero.

.. list-table:: Codes
   :header-rows: 1
   :widths: 12 14 44 14 16

   * - Mode
     - Code
     - Codeword ``p``
     - Check positions
     - Per burst
   * - normal
     - RS(10,8)
     - beat pair ``p`` of one subchannel burst, position = device
     - 8, 9
     - 8 codewords, 64 B
   * - lockstep
     - RS(20,16)
     - beat pair ``p`` of subchannel 0 (positions 0 to 9) and of subchannel 1
       (positions 10 to 19)
     - 8, 9, 18, 19
     - 8 codewords over two bursts, 128 B

A unit is one quarter of a burst, beats 4q to 4q+3 (``dfi_rddata[160q +:
160]``), which holds beat pairs 2q and 2q+1. In normal mode a unit is two
RS(10,8) codewords. In lockstep mode a unit is one RS(20,16) codeword, one beat
pair from each subchannel's burst. Each decode lane takes one unit per cycle.

In normal mode a read returns once, and ``rr_data[64p + 8d +: 8]`` is data
symbol ``d`` of codeword ``p``. In lockstep mode a read returns twice with the
same ``rr_id``. Return ``h`` (0 first, then 1) carries codeword ``p = 2k + h``
in slice ``k`` (``rr_data[128k +: 128]``), so the first return holds beat pairs
0, 2, 4 and 6 and the second 1, 3, 5 and 7. Within slice ``k``,
``rr_data[128k + 8d +: 8]`` is subchannel 0's data symbol ``d`` (position
``d``) and ``rr_data[128k + 64 + 8d +: 8]`` is subchannel 1's (position
``10 + d``).


Decoding
========

Bounded-distance rule
---------------------

Every codeword is decoded by exact bounded-distance errors-and-erasures
decoding. With ``f`` erasures and ``r = n - k`` check symbols, the decoder
returns the unique codeword that differs from the received word in the erased
positions and in at most ``e`` further positions, where 2e + f <= r. Where no
such codeword exists the codeword fails. It also fails when:

* an erasure lies outside the codeword, or two erasures are equal,
* an error position found lies outside the codeword or on an erasure,
* the number of roots found differs from the degree of the error locator,
* two erasures are given in normal mode, where they would leave no check
  symbol to detect a further error.

The reference model implements exactly this rule, so that the model and the
RTL agree on every input, miscorrections beyond the code's capability
included.

.. list-table:: Codeword status
   :header-rows: 1
   :widths: 10 26 64

   * - Code
     - Status
     - Condition
   * - 0
     - clean
     - every syndrome is zero. Nothing is changed, even with erasures.
   * - 1
     - corrected
     - decoded with no erasures
   * - 2
     - corrected with erasure
     - decoded with one or more erasures
   * - 3
     - poisoned
     - the codeword failed, and its data symbols pass through uncorrected

A return's status is the highest code among its codewords. The codes are those
of ``rr_status``.

Erasures on the first pass
--------------------------

The history tables and marks are indexed by table ``t = 4 * subchannel +
rank``, taken from the lookup. Software marks (spares) at most one device per
table. A mark whose device number is above 9 counts as no mark.

In normal mode the first-pass erasure set of a burst is the mark of its table,
if there is one. In lockstep mode the lookup's rank ``r`` selects tables ``r``
and ``4 + r``, and the set holds the mark of table ``r`` at position ``d`` and
that of table ``4 + r`` at position ``10 + d``, so it has zero, one or two
members.

Retry
-----

A burst, or in lockstep a half, that fails its first pass can be decoded again
from the retry buffer with the region's suspect device added as an erasure.
The suspect comes from the history word that was copied when the lookup was
accepted. A table's word gives no candidate when its confidence is below the
configured minimum (CTRL ``conf_min``), when its confidence is 0, when its
device number is above 9, or when its device is the valid mark of that table.

In normal mode a failed first pass is handled as follows:

#. If the rank has a mark, the burst is poisoned at once. A mark and a suspect
   would use both check symbols, and any failure would then decode as a
   correction.
#. Otherwise, if table ``t`` gives a candidate, the burst is retried with the
   suspect as its only erasure.
#. Otherwise the burst is poisoned.

In lockstep mode a retry is possible when at most one of the two marks is
valid and at least one of tables ``r`` and ``4 + r`` gives a candidate. The
candidate with the higher confidence is taken, subchannel 0 on a tie, and the
retry set is the first-pass marks plus that position. Because a marked suspect
gives no candidate, a retry set never repeats a first-pass set. Whether a
retry is possible depends only on the read, so it is the same for both halves.

.. list-table:: Lockstep half verdicts
   :header-rows: 1
   :widths: 30 70

   * - First pass
     - Outcome
   * - both halves pass
     - both leave at once, first half first
   * - first half fails, retry possible
     - the second half is held back, and both are retried. The failed half
       uses the retry set. A second half that passed is decoded with its
       first-pass erasures, and one that failed uses the retry set.
   * - first half fails, no retry
     - the first half leaves poisoned at once, then the second leaves with its
       own verdict
   * - only the second half fails
     - the first half leaves at once, and the second is retried alone if a
       retry is possible, else it leaves poisoned

The retry pass's verdict is final, and a half or burst whose retry fails is
poisoned. A read is retried at most once, and its returns never leave twice or
out of order.

Note that, with exact bounded-distance decoding, a retry can correct a read
only in lockstep mode with exactly one valid mark. There the first pass has
f = 1 and corrects one further error, and the retry has f = 2 and still
corrects one, so a codeword with the mark, the suspect and one more error is
corrected. In every other case that allows a retry the retry's decoding radius
lies inside the first pass's: in normal mode without a mark (r = 2, f = 0
then 1) and in lockstep mode without a mark (r = 4, f = 0 then 1) both passes
correct at most one unknown error. Every such retry therefore ends poisoned.
The reference model checks this over random codewords
(``test_retry_needs_lockstep_and_one_mark``). The design still makes these
retries, as the requirements ask. They cost their latency, and their failed
outcome lowers the suspect's confidence in the history table.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Instance
     - Contents
   * - ingress
     - ``u_ingress``
     - DFI input register, pairing of bursts with the lookup order, regroup
       into symbols, lockstep pairing flops, issue point with the unit carry,
       retry-buffer write
   * - decode lane
     - ``u_lane[k]``
     - partial syndromes, full and modified syndromes, erasure-aware key
       equation, Chien search over 20 positions, Forney magnitudes,
       correction and codeword verdict
   * - error history
     - ``u_history``
     - eight history tables, lookup register, update queue
   * - retry buffer
     - ``u_retry``
     - ten retry macros, slot table, slot allocation, retry and backlog reads
   * - egress
     - ``u_egress``
     - tag pipeline, return assembly, burst and half verdicts, retry
       decisions, skid buffer, read-return register, history changes
   * - registers
     - ``u_regs``
     - AHB-Lite slave on ``hclk``, configuration, error log, counters,
       interrupt, clock-domain crossings

The lanes carry no tags. A tag pipeline in the egress moves exactly when the
lanes do and carries, for every unit, the slot of its read, the half
(lockstep), the pass (first pass or retry), whether the suspect is erased and
the unit's slice index within its return. The issue point spreads units over
the lanes in order, and the egress puts each return back together, as
described in Lane count and scheduler.

Pipeline and latency
====================

Latency is counted from the ``mclk`` edge that captures a read's last burst in
the DFI input register (edge 0) to the edge that loads its last return into
the read-return register. It is measured without contention, that is with
``rr_ready`` high and no other read waiting for the lanes or the retry buffer.
At the ports, if ``dfi_rddata_valid`` is high for the last burst in cycle
``c`` and ``rr_valid`` first shows the last return in cycle ``c'``, the latency
is ``c' - c - 1``. The specification's bounds are 10 cycles on the first pass
and 24 with a retry.

.. list-table:: First pass
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - DFI input register. The burst takes the oldest open lookup.
   * - 1
     - lane input register, with the partial syndromes S0 to S3 of each
       10-symbol half, which are linear and computed on the way in. Erasure
       positions attached. Retry-buffer write.
   * - 2
     - full and modified syndromes, erasure locator
   * - 3
     - key equation, first half
   * - 4
     - key equation, second half (one GF inversion)
   * - 5
     - errata locator and evaluator, Chien search over 20 positions
   * - 6
     - Forney magnitudes: three positions in lockstep, one per RS(10,8)
       codeword in normal mode
   * - 7
     - correction and codeword verdict (lane output register)
   * - 8
     - return status and verdict, read-return register. The edge after the
       return's last unit leaves the lanes.

In lockstep mode the full syndrome is S_j = P0_j + alpha^(10j) P1_j, where P0
and P1 are the partial syndromes of the two halves over local locators alpha^0
to alpha^9.

The bounds follow from the table and from the rate of three units per cycle:

* A normal burst gives four units. Three enter the lanes at edge 1 and the
  fourth at edge 2, so the return loads at edge 9.
* In lockstep, subchannel 0's burst is captured one cycle before subchannel
  1's and held in flops. At edge 0 subchannel 1's burst is captured, and the
  pair's eight units enter at edges 1, 2 and 3 (three, three and two units) in
  the order of the returns. The first return's last unit enters at edge 2 and
  the second's at edge 3, so the returns load at edges 9 and 10. The second
  return meets the bound of 10 exactly. The retry macros are never on the
  first-pass path, because a macro can only be read after the edge that
  writes it, and that would cost a cycle.
* A normal verdict that asks for a retry is formed at edge 8, the retry is
  queued at edge 9 and the slot is read at edge 10. The units re-enter at
  edges 11 and 12, so the retried return loads at edge 19.
* A lockstep retry reads its two slots in consecutive cycles and pairs them as
  on the first pass. When only the second half fails, its verdict comes an
  edge later but only its four odd units re-enter. Either way the last
  retried return loads by edge 21, three edges inside the bound of 24.

These are the design's intended values. The testbench's latency run
(``+test=latency``) measures the worst uncontended first pass and retry. With
``LANES = 4`` a burst enters in one cycle and a pair in two, and the returns
load one edge earlier (normal 8, lockstep 9).

Throughput and lane count
=========================

A DDR5-5600 channel has two subchannels of 32 data bits at 5600 MT/s, which
gives 2 x 4 B x 5.6 G/s = 44.8 GB/s. One BL16 burst of a subchannel carries 64
B of data, so the channel delivers on average at most 0.7 bursts per ns.

Each lane takes one unit, 16 data bytes, per cycle. The block is built with
three lanes (``LANES = 3``, the default), which take 48 B per cycle, or
48.0 GB/s at 1.0 GHz, in either mode. That is exactly the specification's goal
of 48 GB/s, so the goal has no margin, and 7% above the channel's 44.8 GB/s.
The same RTL builds with ``LANES = 4`` (64 B per cycle), where the scheduler's
multiplexers reduce to wires and each return comes from one cycle of the four
lanes.

Three or four lanes were allowed, with the count set after the first full
synthesis as the one nearest the planned 50,000 placed instances. Both counts
were taken through synthesis and detailed placement with the same flow, on the
floorplan that the flow sizes from the synthesized area (``runs/lanes.rst``):

.. list-table:: Lane count, detailed placement
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - ``LANES``
     - Placed instances
     - Registers
     - Cell area (um2)
     - WNS (ps)
     - Hold (ps)
   * - 4 (run lanes-4)
     - 69,249
     - 13,117
     - 10,180
     - +41.1
     - +18.2
   * - 3 (run lanes-3)
     - 66,294
     - 12,894
     - 9,788
     - +43.5
     - +27.7

Three lanes come nearer the estimate, so three are built, and their measured
count is the planned size from then on. The two trials differ by only 2,955
placed instances, less than a lane, because the three-lane build's rotating
scheduler carries up to seven units at the issue point where four lanes carry
four, and adds slice registers in the egress. Both
counts lie well above the estimate although the cell area is close to the
planned 9,000 um2: the kit's scan flip-flops have only an inverted output, so
synthesis adds about 11,800 inverters, and the 25 um tap pitch adds over 5,000
tap cells.

Scheduler
---------

The issue point turns each group (a normal burst, a lockstep pair, or a retry
or backlog read of either) into units and issues them strictly in order. A
normal burst gives quarters 0, 1, 2 and 3, unit ``q`` being
``dfi_rddata[160q +: 160]`` with codewords 2q and 2q+1. A lockstep pair gives
eight units in the order of its returns, beat pairs 0, 2, 4 and 6 and then 1,
3, 5 and 7, unit ``p`` holding beat pair ``p`` of subchannel 0 (symbols 0 to 9)
and of subchannel 1 (symbols 10 to 19). A lockstep retry of the second half
alone gives only its four odd units.

In each cycle without hold, lanes 0 to ``LANES - 1`` take the next ``LANES``
units of the stream. Units left over wait in a carry, which holds up to seven
units and their tags with three lanes, and go first in the next cycle. The last
units of one group therefore share a cycle with the first units of the next,
and no lane idles while units wait. A new group is taken only while the carry
holds fewer than ``LANES`` units. Lane ``i`` selects among the carry and the
units of the current group, which is a wide multiplexer with three lanes and
plain wires with four.

Each unit's tag carries its slot, half, pass, suspect flag, slice index (0 to
3) within its return and its erasure positions. The egress assembles each
return in three 128-bit slice registers plus the current lane outputs. Units
of a return that leave the lanes before its last unit are kept in the slice
register of their slice index, together with their status. The return
completes in the cycle in which its unit with slice index 3 leaves the lanes,
and its verdict is formed then. A return's units leave over one or two
cycles, and at most one return completes per cycle.

When a direct burst is refused because the carry is full, it is written as
backlog and read from the retry buffer, and up to one cycle of lane slots is
lost at that change to backlog. In a steady backlog the retry-buffer reads
follow one another and no cycle is lost.

The DFI may deliver one burst per cycle for a while, which is four units per
cycle in either mode against three lanes. The excess waits as backlog in its
slot. On average the channel gives 0.7 bursts per ns, or 2.8 units per cycle.
Only the first of back-to-back bursts or pairs is uncontended, so the
latency bounds apply to it and not to the bursts queued behind it.

Flow control and ordering
=========================

Lookups and slots
-----------------

The retry buffer has 64 slots of one burst each. A normal lookup takes one
slot and a lockstep lookup two consecutive slots, allocated in order by a
circular pointer. The slot table records each read's ID, table, region, mode
and history copy at its first slot. A slot is freed when the last return of its
read is accepted (``rr_valid`` and ``rr_ready``).

DFI bursts arrive in lookup order, one for each normal lookup and two for each
lockstep lookup (subchannel 0, then subchannel 1 in the next cycle). Every
burst is captured 8 to 64 cycles after its lookup was accepted. A burst takes
the oldest open lookup. A burst with no open lookup is dropped and logged.

A slot is held from its lookup to the acceptance of its last return, which is
the arrival time plus about 10 cycles when uncontended. At the channel's 0.7
bursts per ns and the longest arrival time of 64 cycles that is 0.7 x 74, or
about 52 slots in use, so 64 slots cover the channel with about 20% to spare.
At one burst every cycle, as the sustained testbench workload drives it, 64
slots sustain arrival times up to about 54 cycles.

Issue
-----

Every burst is written to its slot at edge 1. The issue point takes its next
group of units from the first of these that is ready:

#. a retry,
#. the oldest backlog burst,
#. the new burst.

The order applies to whole bursts and pairs entering the unit stream. A group
that has started issuing finishes before the next starts, except that its
last units share a cycle with the next group's first. A new burst goes
straight into the stream when nothing older waits, the carry has room and the
lanes are not held. Otherwise it waits in its slot as backlog. A read from the
retry buffer counts only when its data is loaded into the issue stage, so a
read that the hold cuts off is made again. Lockstep retry and backlog reads
take the two slots in consecutive cycles and pair them as on the first pass.
A retry enters the choice from the cycle after its verdict, so a group taken
in the verdict's own cycle goes ahead of it.

Once a burst has gone to backlog, the bursts after it follow it through the
retry buffer until the issue point has caught up with the newest burst, which
needs a pause in the DFI stream. A backlog read takes one cycle to schedule and
one for the macro, so under a sustained stream every later read keeps about
two cycles of extra latency after a single cycle of hold. This breaks no
bound, since the bounds hold only without contention, and it is left as it
is.

Hold
----

The hold is a register. It is raised when the egress skid buffer could not take
what is already past the hold point (``rr_ready`` low), and when the history
update queue runs low. It stops the issue point and every lane stage through
their clock gates. The skid buffer is deep enough for everything in flight when
the hold rises, so nothing is lost. New bursts keep arriving and are written as
backlog, so the DFI is never stalled. In the four-lane derivative the hold is
also raised while a history copy is late (see Four-lane derivative).

Return order
------------

Apart from retries, returns leave in the order in which their reads' last
bursts arrived. A retried read returns late and may be overtaken by later
reads. The two returns of a lockstep read leave in order, and other reads'
returns come between them only when a retry is involved.

Configuration changes
---------------------

The ``mclk`` domain owns the applied configuration (mode, marks and
``conf_min``). A write to CTRL or a MARK register crosses to it by a request
and acknowledge handshake with held data. On a request the ``mclk`` side
drains: ``lk_ready`` falls, and the new values are applied only after
``lk_ready`` has been low for a whole cycle and every slot is free. No lookup
is therefore accepted in the cycle of a change, and mode and marks are
constant while any read is in flight.


Error history
=============

There are eight history tables, one ``fakeram7_256x32`` each, one per
subchannel and rank, addressed by the lookup's 8-bit region. Each word holds a
suspect device and a saturating confidence count. The word format and the
rules for changing it are given in the Bracer-ECC interface, section History
word.

The table is read one cycle after a lookup is accepted, and a lockstep lookup
reads both subchannel tables of its rank. The copy is kept in the slot table
with the read and is the only history that its retry decision uses.

A verdict that corrected or failed queues a change of one word (table, region,
device, outcome), never a whole word, because the copy taken at lookup may be
stale. The queue has eight entries and merges a change into a queued entry of
the same table, region, device and outcome by counting it. Each entry is
applied as a read-modify-write in cycles in which its table has no lookup
read. A verdict whose copy already shows its device at confidence 15 queues
nothing, so a failed device stops loading the table once its regions saturate.

A lookup waits only for the changes to its table and region that were queued
when it was accepted, including later changes merged into those entries, and
the queue writes those entries before any other. Changes queued after the
acceptance neither extend the wait nor reach the copy, except a change that
merges into an entry that was queued before the acceptance and not yet
started: it is written with that entry and is in the copy. A change queued
after the acceptance for the lookup's region and either of its tables, which in
lockstep are both tables of the rank, starts no earlier than the cycle after
the lookup's read. In releases 1.4 and 2.2 the entry's own bit of its wait set
holds it and clears at the read. In release 3.1 an entry of the lookup's
tables and region outside the lookup's wait set does not start while the
lookup is in the skid entry or the lookup register. ``lk_ready`` is low
while a lookup waits. Without a wait the copy reaches the slot table 3 cycles
after acceptance, and each change waited for adds one read-modify-write of 2
cycles. ``lk_ready`` is high only while at most four entries are queued, and
one more change can arrive in the cycle of the acceptance, so a lookup waits
for at most five changes and its copy arrives at most 3 + 2 x 5 = 13 cycles
after acceptance. A lookup that waited for every change to its region, later
ones included, could be starved while verdicts keep arriving, which the
history model showed.

The bench run ``later_change`` (``eco/later-change/tb.patch``, applied to the
bench copies of releases 1.4, 2.2 and 3.1) places a lockstep lookup that
waits for changes to table ``r`` and a read whose corrected verdict changes
table ``4 + r`` of the same region, with the lookup's acceptance swept over
the cycles around that verdict. Where the lookup was accepted at or before
the verdict's edge, its copy must not hold the change, which raises the
suspect's confidence in table ``4 + r`` from 2 to ``conf_min`` = 3. Its copy
then gives no candidate, so its first half, which needs a retry, is poisoned
with no retry and counted in CNT_UE. Where it was accepted two or more cycles
after the return was first offered, its first half is retried and corrected
with the suspect as an erasure. ``make
eco-later-bench``, ``spare-later-bench`` and ``grade-later-bench`` require the
run to pass and to fail on the same RTL without the patch that holds later
changes back.

Changes of one kind merged into one entry leave the same word as applying them
one at a time. Changes of different kinds to one region can be applied in
another order than their verdicts, because a later change merges into an
older entry ahead of a different change queued between them. The stored word
after overlapping changes to one region therefore depends on the merge order,
but no change is lost. This happens only while several reads of one region
are in flight. The Bracer-ECC interface gives an example under History word.

A read-modify-write needs two cycles of the single-port table, so a change per
cycle fills the queue, and bursts of lookups that were accepted up to 64 cycles
earlier keep arriving after ``lk_ready`` falls. The queue therefore raises
``queue_low`` while fewer than four of its eight entries would be free after
the cycle's new change. ``queue_low`` drops ``lk_ready`` and also raises the
lane hold. The hold is a register, so one more change can arrive in the cycle
after ``queue_low`` rises, and at most six entries are ever occupied. No change
is lost. The reserve must grow if stages are added between the lane outputs
and the change interface.

The macros' contents are random at power-up and after a reset. After every
reset of ``mclk`` all 256 words of all eight tables are cleared in parallel,
which takes 256 cycles, and ``lk_ready`` stays low until the clear is done. A
confidence of 0 means no suspect.

Copy and fetch
--------------

The copy must be in the slot table before the egress fetches it. The egress
reads the slot table for a return when the return's last unit is loaded into
lane stage 5, and captures the copy at the edge that loads stage 6, one edge
before the lane output that gives the verdict. The earliest fetch follows a
burst captured 8 cycles after acceptance edge A (in lockstep, subchannel 0's
burst) and issued directly. The margin is the number of cycles by which the
copy could come later and still be read:

.. list-table:: Latest copy and earliest fetch after acceptance edge A
   :header-rows: 1
   :widths: 14 12 22 22 12

   * - Mode
     - ``LANES``
     - Copy written
     - Copy captured
     - Margin
   * - normal
     - 4
     - A + 13
     - A + 14
     - 0
   * - normal
     - 3
     - A + 13
     - A + 15
     - 1
   * - lockstep
     - 4
     - A + 12
     - A + 15
     - 2
   * - lockstep
     - 3
     - A + 12
     - A + 16
     - 3

A copy takes the full 13 cycles only when a lookup to the same table was
accepted in the cycle before, because its table read keeps the queue from
starting the first of the five changes. In lockstep that lookup's two bursts
take the cycles ending at A + 7 and A + 8, so a pair at the shortest DFI
latency gets its copy by A + 12, and a pair whose copy comes at A + 13 arrives
a cycle later and is fetched a cycle later. With three lanes the last unit of
a normal burst enters the lanes one cycle after the first three, and the last
unit of a lockstep pair's first return one cycle after its first three units.

The testbench run ``+test=review_timing`` reaches each row of the table, and
the longest copy it sees is 13 cycles. A lookup that waits for changes
to its region holds ``lk_ready`` low from the cycle after its acceptance until
two cycles before its copy is written, and a lookup that does not wait leaves
``lk_ready`` as it is. A lookup whose copy comes at A + 13 therefore keeps it
low for 11 cycles after its acceptance, which the run uses
to show that it reached the bound. Two assertions in the RTL, read by
simulation only, hold in every run: ``copy_before_fetch`` in the retry buffer
(every fetch comes after the copy of its own read, not of the slot's previous
read) and ``copy_within_bound`` in the error history (every copy within 13
cycles of its lookup's acceptance). Their bookkeeping has no other reader, so
synthesis removes it.

The slot table itself has no copy-valid bit, so the hardware would not detect a
late copy, and one more cycle of delay on either side in normal mode with four
lanes would let a read use a stale copy. This is a known weakness of the
design. A copy-valid bit checked at the fetch, or a fetch one stage later,
would remove it. The four-lane derivative has both (see Four-lane derivative,
Copy-valid bit).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 22 32

   * - Use
     - Macro
     - Count
     - Wrapper
     - Organisation
   * - error history
     - ``fakeram7_256x32``, single port
     - 8
     - ``bracer_history_ram``
     - one per subchannel and rank, addressed by region
   * - retry buffer
     - ``fakeregfile_64x64``, one read and one write port
     - 10
     - ``bracer_retry_ram``
     - 64 slots of 640 bits. Macro ``m`` holds burst bits 64m+63 to 64m.

The memory release withdrew the 64-word by 256-bit macro that the retry buffer
was first drawn with. The installed kit still carries its views, so the flow
builds its macro list from the kit's views by script and leaves that shape
out, and a check fails on any netlist or database that contains a
``fakeram7_64x256``.

The retry buffer keeps its capacity of 64 bursts of 640 bits. Its depth is set
by the arrival window (see Lookups and slots), and its width is one burst. Ten
``fakeregfile_64x64`` macros give exactly 64 x 640 bits with no unused
columns, where the withdrawn single-port shape would have needed three macros
and left 128 of the 768 bits of each slot unused. Their separate read and write ports let
a new burst be written in the same cycle as a retry or backlog read, so the
retry path keeps the latency derived above and the 24-cycle bound holds. Each
macro holds one 64-bit slice of the burst and is placed over the DFI pins of
that slice.

The kit's Verilog models are not used: the 64x64's has the wrong ports and the
256x32's ORs each write into the stored word. The project has its own model of
each, written from the Liberty pins with plain write semantics. Both macros
are synchronous, with address and enable sampled at the clock edge and read
data valid after it. Both have typical views only, so their timing, and every
figure that rests on them, is an estimate.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Frequency
     - Use
   * - ``mclk``
     - 1.0 GHz
     - read path: DFI, lookup, read return, lanes, history and retry buffer.
       Timed at SS, 0.63 V, 100 C.
   * - ``hclk``
     - 500 MHz
     - AHB-Lite slave, register shadow, read side of the error log.
       Asynchronous to ``mclk``.

Both clocks have 30 ps of setup and 8 ps of hold uncertainty. Every crossing
goes through ``bracer_sync``, two flops in the receiving domain.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - Direction
     - Scheme
   * - configuration request and acknowledge
     - both ways
     - synchronized handshake, with the configuration held stable while a
       request is pending
   * - applied values read back after an ``hclk`` reset
     - ``mclk`` to ``hclk``
     - the same handshake
   * - error log pointers
     - both ways
     - Gray-coded pointers through synchronizers. The entries are held data,
       qualified by the pointers.
   * - event counters
     - ``mclk`` to ``hclk``
     - Gray-coded counts, which move by at most one per ``mclk`` cycle and
       are wide enough not to wrap between two ``hclk`` samples
   * - internal resets
     - both ways
     - each domain sees the other's reset through a synchronizer
   * - applied mode and ready status
     - ``mclk`` to ``hclk``
     - synchronized levels

Between two ``hclk`` samples a count can step at most three times: two
``mclk`` periods fit in one ``hclk`` period, and one more step can fall in the
synchronizer's sampling window at either end. A count must therefore have at
least four codes to show every step as a change. The log-overflow count, which
only raises IRQ_STATUS[4], has two bits for this reason, and the counters that
software reads have 16. This holds while ``hclk`` is faster than a third of
``mclk``. Release 1.0 had a one-bit overflow count, which two overflows in one
``hclk`` period could bring back to the value last sampled. Release 1.1 widens
it by an ECO (see Releases).

The constraints bound every path between the clocks with a maximum delay of
1,000 ps (one ``mclk`` period) that ignores clock latency, which limits the
skew between the bits of a word, and remove its hold check, each with a
written reason.


Resets
======

``mrst_n`` and ``hrst_n`` are active low and synchronous to their own clocks.
The top registers each once, and every unit takes that register as its reset,
so a reset reaches the logic one edge after the port is sampled low. Only
control registers (valids, pointers, state, configuration, counters) are
reset. Every clock-gate enable is forced on while its domain's reset is
active, so every reset register gets the edges it needs even when the hold has
shut the lanes.

A reset of ``mclk`` alone drops every read in flight. Bursts that arrive during
the reset are ignored. The history tables are then cleared and the
configuration is reloaded from the register block, and ``lk_ready`` stays low
until both are done. The event counters restart from 0. The ``hclk`` side
keeps its register values, and the error log is emptied on both sides.

A reset of ``hclk`` alone leaves decoding as it was. The register block reads
the applied values back from the ``mclk`` domain into its shadow before it
completes any AHB transfer. The error log is emptied on both sides, and log
entries formed during the reset are lost. What each reset does at every port
is listed in the Bracer-ECC interface, section Resets.

mrst_n length
-------------

Let edge 0 be the first ``mclk`` edge that samples ``mrst_n`` low. ``lk_ready``
is low in every cycle after it, so the last lookup that can be accepted is
accepted at edge 0, and its last burst is captured no later than edge 64. With
``mrst_n`` low for L cycles the internal reset is active at edges 1 to L, and
the DFI input register ignores every burst captured at those edges (a burst
captured at edge 0 is flushed at edge 1). No burst of a read from before the
reset can reach the logic after it when L >= 64. Without this a burst of an
old read could take a new lookup and every later read would return under the
wrong ID.

The other paths the reset must clear are shorter:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Cycles of ``mclk``
   * - pipeline, skid buffer, slot table and update queue, with the clock
       gates forced open
     - 1
   * - round trip through the error log: reset register (1), into ``hclk``
       through two stages with up to a cycle of phase (3 ``hclk``, 6 ns), the
       read pointer cleared (1 ``hclk``, 2 ns), back through two ``mclk``
       stages with phase (3)
     - 12
   * - configuration handshake synchronizers in ``mclk``
     - 3
   * - DFI arrival window, as derived above
     - 64

The history clear and the configuration reload follow the reset and are
covered by ``lk_ready``, not by the reset length. The minimum length of
``mrst_n`` is therefore 64 ``mclk`` cycles, and the testbench applies exactly
that.

hrst_n length
-------------

The ``hclk`` domain holds no read traffic, so its reset length is set by the
crossings. The synchronizers themselves are not reset, so they must be
refilled with settled values from the other side before the reset ends. The
longest such path is the error log, which both sides must empty:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - ``hclk`` reset register
     - 1 ``hclk``, 2 ns
   * - into ``mclk`` through two stages, with up to a cycle of phase
     - 3 ``mclk``, 3 ns
   * - ``mclk`` side clears its write pointer
     - 1 ``mclk``, 1 ns
   * - back into ``hclk`` through two stages, with up to a cycle of phase
     - 3 ``hclk``, 6 ns
   * - total
     - 12 ns, 6 ``hclk`` cycles

The AHB slave and the shadow registers clear at the first edge of the internal
reset. The minimum length of ``hrst_n`` is set at 8 ``hclk`` cycles (16 ns),
which leaves two cycles of margin over the crossing, and the testbench applies
exactly that.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Conditions
   * - ``func``
     - ``scan_en`` is 0, ``mclk`` at 1.0 GHz and ``hclk`` at 500 MHz
   * - ``shift``
     - both clocks at 100 MHz under the tester. ``scan_en`` is free, so the
       mode times the shift cycles (``scan_en`` 1, every clock gate open
       through its test enable), the capture cycles (``scan_en`` 0) and
       ``scan_en`` itself to every scan flop and clock gate. Every port has
       4 ns of its 10 ns period outside the block.

Both modes are timed at the slow corner with maximum RC and the fast corner
with minimum RC.


Clock gating and power
======================

Every register bank sits behind ``bracer_clock_gate``, a wrapper around the
kit's ``ICGx2_ASAP7_75t_L``. Its test enable is ``scan_en``, and its enable is
the bank's functional enable or'ed with its domain's reset. Each lane has one
gate near the clock root, enabled in the cycle before any unit is due in the
lane or while any stage holds a valid unit, with stage gates below it. That
root enable is driven from registers through a few gates, so it settles early,
as the little ungated tree near the root requires.

At least 90% of flops must be behind clock gates. Idle means refresh only: no
bursts, lookups or AHB transfers, with both clocks running. Idle standard-cell
power must stay at or below 15% of full load, because the socket's idle budget
keeps all twelve channels powered.

LVT is the main flavour. Synthesis maps to LVT and SLVT, and RVT is barred in
synthesis and placement and left to leakage recovery after the clock tree is
built. SLVT is used only where a path needs it, and at most 32% of instances
may be SLVT. After placement SLVT is 7.5% of the logic instances, taps and
macros not counted (run lanes-3).

Leakage recovery
----------------

Leakage recovery is done on the routed layout, as the ECO of release 1.3
(``eco/leakage/``, run by ``make eco-leakage`` after the lost-irq ECO). It
changes a cell only to a master of the same footprint and the same pin shapes,
so no cell moves and no wire changes: LVT to RVT, and SLVT to RVT or else LVT.
At SS (0.63 V, 100 C) an LVT cell leaks about six times its RVT twin (INVx2
12.3 nW against 1.9 nW, DFFHQNx1 20.6 nW against 3.1 nW), and an SLVT cell
about six times its LVT twin. Timing is judged at SS with OCV and the 30 ps
setup uncertainty, on extracted wires, with the layout constraints.

Cells are taken in order of leakage saved per picosecond of slack used, the
slack used being estimated from the cell's own delay. A swap stands only if
every path through the cell keeps release 1.2's worst setup slack plus a guard
band, and no pin of the cells up to two levels after it falls below that band
or, if it was below already, loses anything. The second rule is needed because
the timer carries the worst slew of all inputs through each gate, so a slower
cell also slows paths that meet it only at a later gate. Cells whose paths all
keep more than 400 ps, with those later pins 20 ps above the band, are swapped
together first and checked afterwards. Even a path made wholly of swapped
cells keeps over 100 ps from 400 ps, since at SS an RVT cell is at most 46%
slower than its LVT twin (31% at the median of the kit's delay tables).

The guard band is 6 ps, the sum of what the layout's timing can miss. The ECO
times a gate's inputs one by one, as sign-off and the hand-off views do.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Item
     - Allowance
     - Basis
   * - corner spread
     - 2.8 ps
     - Sign-off times the slow corner with its maximum RC extraction and
       the ports' driving cells, the layout with the flow's extraction rules.
       On the five worst paths of release 1.2 sign-off reads 6.1 to 8.9 ps
       more slack (runs closure-1 and power-1). The band counts from the
       layout's own worst path, so only the spread counts.
   * - Liberty gap
     - 1.2 ps
     - the largest difference between the hand-off Liberty at SS and the
       routed database (run views-1)
   * - incremental route
     - 2.0 ps
     - the rerouted lookup stems and the new fill; routing them again moved
       the lookup inputs' margins by less than 0.1 ps (run power-1)
   * - total
     - 6.0 ps
     -

Left as they are:

* the clock tree's buffers and inverters and the clock gates, so that
  insertion delay, skew and the clock arcs of the views stay release 1.2's,
  apart from the lighter load of swapped flops;
* the synchronizers' flops, whose resolution time would grow with RVT;
* the flops on the clock net of any endpoint within 2 ps of the band, because a
  swapped flop loads its clock net less and clocks its neighbours earlier;
* the side loads, and the ending registers, of every hold path within 2 ps of
  the worst of a port group whose hold margin is under 30 ps, because a swap
  lowers the input capacitance and would speed those paths up;
* any cell whose swap takes a port group's margin below its floor.

A port group keeps at least its release 1.2 margin in each mode, or 30 ps where
that is smaller. Swaps on a group's setup paths below its floor are taken back.
The budgets count from the registers' mean clock arrival, and the RVT flops'
smaller clock pins move that mean earlier (0.26 ps at SS, 0.20 ps at FF in
release 1.3). So within the ECO each group must clear its floor by that shift,
and ``make eco-leakage-margins`` compares the margin tables of both releases.
A port path's slack also counts the clock path that its register shares with
the register of mean arrival. Sign-off and the views pick that register one
corner at a time, which may be on another branch, so the ECO judges port setup
paths without that reconvergence credit and with 1 ps for the other register's
own arrival.

The hold cells on the lookup input stems are judged on the same database. A
cell is removed, and its loads moved to its input net, where every hold path
through it keeps 2 ps above the lookup inputs' release 1.2 hold margin at FF
without its delay. Otherwise it is replaced by the next smaller delay cell
where that keeps the same. The stems' changed nets are routed again before the
swaps, which are then judged on their extracted wires.


Scan
====

The design has full scan with 16 chains. Chains 0 to 14 hold the ``mclk``
flops and chain 15 the ``hclk`` flops, so no chain crosses between the clocks.
Flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement. Within a domain the flops are divided into
vertical strips of equal count, one chain per strip, run north and south by
turns. A chain never ends on a synchronizer's first stage, because that flop
may drive only the second stage. ``scan_en`` has its own buffer tree and
drives the test enable of every clock gate. The tester may switch it between
shift and capture from one 10 ns cycle to the next, so its tree must reach
every scan flop and clock gate within the 6 ns that the port budget leaves.
The layout constraints give it the same budget on the functional clock, so
that timing repair does not work on these paths at 1 GHz. The scan ports are in the RTL with
``scan_out`` tied low, and the flow rewires them.


Floorplan
=========

Size
----

The outline is landscape at about 2.2 to 1, sized for 46% starting utilization
of standard cells and macros, and fixed at RTL freeze. The macro areas are from
the kit's LEF:

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeregfile_64x64``
     - 10
     - 8.36 x 28.0
     - 2,341
   * - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - 2,809
   * - total
     -
     -
     - 5,150

The floorplan script sizes the core from the synthesized area of cells and
macros at 46% utilization and an aspect of 2.2, rounded up to whole rows and
sites. In run lanes-3 synthesis gave 8,417 um2 of cells, so the core is
(8,417 + 5,150) / 0.46 = 29,493 um2. Its height, sqrt(29,493 / 2.2) =
115.78 um, is rounded up to 429 rows, 115.83 um, and its width is then
254.66 um. A margin of 2.16 um on each side makes the die
258.98 x 120.15 um. Placement adds tap cells, port buffers and repair buffers,
which raise the standard-cell area to 9,788 um2 in the same run.

Arrangement
-----------

::

                 north: rr_data slice k over quarter k of the lane band, other rr_* at the middle
       +----------+------------------------------------------------------+--------+
       | history  |  egress band: slice registers, skid, read return     |        |
       | 4 macros +------------------------------------------------------+ regs   |
       |          |  lanes 0 to 2                                        | AHB    |
     W | lookup   |                                                      | log    |  E
       | slot     +------------------------------------------------------+ FIFO   |
       | table    |  R R    R R    R R    R R    R R   (retry, in pairs)  |        |
       | history  |  ingress band: DFI register, carry, slot write       |        |
       | 4 macros |                                                      |        |
       +----------+------------------------------------------------------+--------+
          70 um     south: dfi_rddata in bit order, mclk and mrst_n at the middle   20 um

Data flows from south to north. The lane band lies between a 70 um column at
the west edge and a 20 um column at the east edge. The DFI pins enter along
the south edge of the lane band in bit order from west to east, and the
ingress band along that edge holds the DFI input register, the regroup, the
carry and the slot write. The lanes are not fenced, and placement puts them
between the retry macros and the north pins.

The retry macros stand on one row 16.2 um above the core's south edge, which
leaves the ingress band tall enough for rows with taps. The placement script
finds the DFI bits that reach each macro's write data, sorts the macros by the
middle of those bits, and places them in back-to-back pairs centred over their
bits. The left macro of each pair has its pins facing west and the right one
east, so the pins of neighbouring pairs face the same channel, which also
carries the ingress band's paths north. With the rotating scheduler every lane
reads every quarter, so a macro does not belong to a lane.

The west column holds the eight history macros in two rows of four, one row
along the south edge of the core and one along the north edge, each macro
with its pins facing east. Between the rows, beside the lookup pins, are the
lookup register, the slot table and the update queue. The column is 70 um x
115.83 um = 8,108 um2, of which the macros take 2,809 um2. A 40 um column left
only about 880 um2 after the macros and their halos, against about 1,300 um2
of slot-table flops. The register block and the error log sit in the east
column beside the AHB pins.

Every macro has a 1 um halo. A soft blockage 5 um deep on its pin side keeps
logic out of that strip during global placement and leaves it to the buffers
that later stages insert. Every macro input is expected to need about 50 ps of
hold at each corner, or about five small buffers. A retry macro has 78 driven
inputs (the write mask is tied), so its pin side needs room for about 390
buffers of 0.058 um2, or 23 um2, about 1.8 um of depth along its 28 um edge at
46% utilization. Macro origins lie on the 0.054 um site grid horizontally and
on the 0.048 um M4 track pitch vertically, so the pins at their edges land on
tracks.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 34

   * - Edge
     - Ports
     - Pins
     - Placement
   * - south
     - ``dfi_rddata``, ``dfi_rddata_valid``, ``mclk``, ``mrst_n``
     - 643
     - along the lane band in bit order west to east, valid, clock and reset
       at the middle
   * - north
     - ``rr_valid``, ``rr_data``, ``rr_id``, ``rr_status``, ``rr_ready``
     - 530
     - slice ``k`` over quarter ``k`` of the lane band, the other 18 pins in a
       6 um window at the middle
   * - west
     - ``lk_valid``, ``lk_data``, ``lk_ready``
     - 34
     - 20 um at the middle of the edge, between the history rows
   * - east
     - ``ahb_*``, ``irq``, ``hclk``, ``hrst_n``, ``scan_*``
     - 122
     - along the whole core height, grouped by interface

North and south pins are on M5 and east and west pins on M4, 0.24 um long.
The south edge has 164.66 um of lane band for 643 pins, 0.26 um per pin or
about five tracks of M5 at its 0.048 um pitch.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 16 32

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Connection
   * - M1, M2
     - rails along the rows
     - 0.018
     - row
     - M1 to M2, M2 to M5
   * - M5
     - straps; over each macro, macro straps
     - 0.12
     - 5.4; 1.08 over macros
     - crosses the macros' M4 supply pins
   * - M6
     - straps
     - 0.288
     - 5.4
     - M5 to M6
   * - M7
     - straps
     - 0.544
     - 5.4
     - M6 to M7, M7 to M8
   * - M8
     - mesh
     - 1.6
     - 5.4
     -
   * - M9
     - mesh, supply pins
     - 1.6
     - 5.4
     - M8 to M9

Signals are routed on M2 to M7 (clocks on M4 to M7), so M7 is shared between
signals and straps, and M8 and M9 carry power only. The block's supply pins are
on the M9 straps.

Static IR drop must stay within 2% of the supply on each rail (VDD and VSS).
At the typical corner used for IR analysis (0.70 V) that is 14 mV. For the
analysis each ``fakeregfile_64x64`` counts 1.5 mW and each ``fakeram7_256x32``
1.2 mW, on top of the energy that the macros' Liberty views give for every
clock edge. In the sustained workload the macros draw 102 mW of the block's
127 mW, and a retry macro about 10 mA, so the grid is sized around the south
macro row. The macros are only 8.36 um wide, and a 5.4 um strap pitch met their
M4 supply pins only once or twice, so each macro gets its own M5 straps at
1.08 um. M5 to M9 run at the same 5.4 um pitch, because sparser upper layers
made the current from a macro pair crowd through a few M7 to M8 crossings.

The grid is fed at 16 um pads in rows 50 um apart, as the Bracer-ECC
integration notes give them. With that grid the drop is 1.27% on VDD and 1.28%
on VSS (run record power-grid), against 4.72% and 4.14% with the first grid
(run record signoff-1). The block is signed off alone and takes the whole 2%.
Placed inside a parent's grid, the drops of the two levels add, so the limit
would have to be shared between them.


Verification
============

Reference model
---------------

A Python reference model comes before the RTL. It does the GF(2^8) arithmetic,
encodes both codes, packs bursts as above, injects device, symbol and bit
errors, decodes by the bounded-distance rule with erasures, and applies the
erasure, retry, half-verdict and history rules of this document and the
interface. Its own tests check round trips, every single error and erasure,
and the bounded-distance property at random, and must be seen to fail once on
a bad input. Its generator writes the testbench's directed cases into
``tests/cases/`` and is named in them.

Testbench
---------

The self-checking testbench ``bracer_ecc_tb`` is written from this
specification and the interface by an author other than the RTL's. It has at
most twelve runs, all of them under 40 seconds together, each with a watchdog
and ending with ``BENCH PASS`` or ``BENCH FAIL``. It checks every field of
every return, and in every cycle checks that ``rr_*`` stay stable while a
return waits, that ``lk_ready`` is low during a reset, that no return comes
for a read that is not open, and that every open read returns once (twice in
lockstep).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Checks
   * - ``+test=workload_normal``
     - full DFI rate with light random errors. Prints ``FIGURE read_gbps``
       over a steady window, and gives the activity for power.
   * - ``+test=workload_lockstep``
     - back-to-back pairs, as above
   * - ``+test=latency``
     - uncontended reads with and without retries in both modes, and
       back-to-back lockstep pairs. Prints ``FIGURE first_pass_cycles`` and
       ``FIGURE retry_cycles`` (worst cases).
   * - ``+test=random_errors``
     - random device, symbol and bit errors under random modes, marks and
       ``conf_min``, with ``rr_ready`` toggling, every field of each return
       against the testbench's own prediction
   * - ``+test=cases``
     - the reference model's directed cases from ``tests/cases/``, every
       field of each return, the history copy and the log entries
   * - ``+test=backpressure``
     - ``rr_ready`` toggling during retries and backlog in both modes, ending
       with every read returned once and all 64 slots free
   * - ``+test=config``
     - mode and sparing changes through AHB with a lookup offered every cycle
   * - ``+test=resets``
     - each reset alone in mid-traffic and both together at their minimum
       lengths, in each cycle of a configuration transfer, with an access in
       the first cycle after each reset, the DFI arrival time at 64 cycles
       across an ``mclk`` reset, and ``mrst_n`` with full lanes and
       ``rr_ready`` low throughout
   * - ``+test=registers``, in release 1.1 ``+test=registers,lost_entries``
     - every register, unmapped addresses, the error log's three entry kinds,
       overflow, counters and interrupt. ``lost_entries`` loses two entries
       in consecutive ``mclk`` cycles with ``hclk`` rising at eight phases of
       ``mclk`` and with the pair in either ``mclk`` cycle of an ``hclk``
       period, and checks IRQ_STATUS[4], ``irq``, LOG_LEVEL, the kept entries
       and the counters. The bench runs a comma-separated list of tests in
       order, with both resets between them.
   * - ``+test=review_history``
     - design review cases of the history (DR-1, DR-4, DR-5, R2-1, R2-4) and
       lookups made right after a verdict
   * - ``+test=review_retry``
     - design review cases of the retry rules (DR-2, DR-8, DR-12, R2-2, R2-3)
       and the confidence threshold
   * - ``+test=review_timing``
     - design review cases of timing: lookups that wait for five history
       changes against the earliest fetch in both modes (F1, F2, M1, T1), one
       cycle of ``rr_ready`` low in a full-rate stream (M2), ``irq`` at an
       ``hrst_n`` reset (M3), a retried pair behind a clean pair (T2) and a
       burst in the cycle of a retry's verdict (T3)

The runs fail on any bound: ``read_gbps`` below 48, ``first_pass_cycles``
above 10 or ``retry_cycles`` above 24. With three lanes the throughput run can
only just pass, since 48 GB/s is the most the lanes can take.

The plusarg ``+lanes=4`` tells the testbench that the design was built with
``LANES = 4``, whose latencies it then expects. ``make bench-lanes4`` builds
the testbench against a copy of the RTL with that default and runs every run
there.

Protocol models
---------------

The read protocol and the history pipeline are model-checked in Murphi at the
smallest size at which requests collide. ``make model`` runs them outside CI,
and each must finish within five minutes.

* The read-protocol model has lookups, DFI bursts in lookup order, slots,
  first pass, lockstep half verdicts, retry, backlog, hold, returns,
  configuration drain and ``mclk`` reset as messages, with three slots, a lane
  pipeline of two units and a skid buffer of two returns. A message that a
  state does not expect is an error. It checks that a slot has one owner, that
  a return carries its read's data and ID, that the two returns of a lockstep
  read leave in order and never twice, that the mode is constant while a read
  is in flight, and that every accepted read returns and frees its slots.
* The history model follows one single-port table cycle by cycle, with the
  update queue, merging, the lookup wait and ``queue_low`` with the hold. It
  checks that no change is lost, that a lookup sees every change queued before
  it, that the copy comes in time, and that every lookup gets its copy.
  With ``PORT_REGISTERS`` set it adds release 3.0's port register, registered
  ``lk_ready`` and lookup skid entry, with two tables, and checks that a
  lookup's copy holds exactly the changes queued before its acceptance, that
  lookups read in acceptance order and that the skid entry is never full
  when a lookup is accepted (model/murphi/README.rst).

The models found three rules that this specification now states:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - ID
     - Case
     - Rule
   * - F1
     - A lane verdict failed before the read's history copy had arrived, so
       the egress could not decide between retry and poison.
     - The copy must be in the slot table before the egress fetches it (Copy
       and fetch). The margin is zero in the worst case with four lanes. The
       four-lane derivative has one cycle and waits for a late copy.
   * - F2
     - A lookup that waited for every change to its region kept waiting while
       new changes to the region arrived, and its copy came late.
     - A lookup waits only for changes queued before it was accepted, and
       those are written first, so its copy comes within 13 cycles.
   * - F3
     - Changes of different kinds to one region, merged in the queue, left
       another word than one-by-one application. Found while writing the
       reference model.
     - The stored word after overlapping changes to one region depends on the
       merge order. No change is lost.

Each model has switches that turn off one rule of the design, and each
switch gives a counterexample: a shorter ``mclk`` reset (DR-7), counting a
retry-buffer read before the lanes load it (DR-3), letting a passing second
half leave before its retried first half (DR-2), letting a lookup read without
waiting (DR-1), and one entry less of reserve or one more late change
(R2-4). Each is a testbench case in the runs above.

The models leave out the following, which the testbench covers:

* timing. Bursts and copies arrive in any order that the arrival window
  allows, so the read-protocol model delivers a burst only after its read's
  copy. F1's margin is checked by the assertion ``copy_before_fetch`` in
  every testbench run instead. New bursts always pass through the backlog.
* same-edge races, such as a lookup accepted on the edge that applies a mode
  change (DR-9).
* clock gates shut during a reset (R2-5), since the reset is atomic.
* the full size of the history pipeline. The model has two regions, one
  device, four queue entries with ``queue_low`` at fewer than two free and
  two changes after the hold, and counts that saturate at 2. The full size
  ran past ten minutes. The 13-cycle bound at eight entries is checked by the
  assertion ``copy_within_bound`` in every testbench run. The apply rule with several devices is covered by the
  reference model's tests.

Mutants, coverage and netlists
------------------------------

The testbench must catch 26 of 30 random mutants over all modules and 14 of 20
in control logic, and from RTL freeze all runs together must reach 90% of the
RTL's lines and branches. Every run must also pass on the synthesized and the
final netlists, from random start states and from all ones. The macros'
contents start random there, which the history clear after reset must
withstand.

Own checks
----------

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after
  reset,
* the idle power figure against the full-load figure,
* the share of flops behind clock gates and the share of SLVT instances,
* the macro-list check for the withdrawn shape,
* the floorplan and scan check of the placed design and the flow's settings
  (utilization, keep-outs, pin sides, macro orientation, chains and their
  domains, routing layers).

Each is seen to fail once on a bad input. The block is flat, so no timing
across a hierarchy is needed.


Sign-off
========

The installed sign-off command is configured in ``signoff/bracer_ecc.toml``,
which includes the specification's locked limits in
``signoff/bracer_ecc.limits.toml``. No target is relaxed, and every timing
exception has a written reason.

CI runs on every landing and aims at 20 minutes. It runs the lock, design and
bench checks, mutants from the first landing whose testbench passes, and
coverage from RTL freeze. It runs the flow through global placement, which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply, and it proves the last netlist of that
flow equal to the RTL. It runs the early sign-off on the placed design and the
floorplan and scan check.

``make signoff`` rebuilds everything from a clean checkout to GDS, runs the
sign-off command and the own checks, and runs outside CI. The design is signed
off when one such run gives ``SIGNOFF PASS`` and the own checks pass. Until
then each miss stands in ``signoff/pending`` with its figure. Every run that
decides something is recorded in ``runs/``.

.. list-table:: Targets
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Limit
     - Judged by
   * - setup
     - met in every mode at SS with 5% OCV
     - sign-off timing
   * - hold
     - met at SS and FF
     - sign-off timing
   * - port budgets
     - as in the interface's port table
     - sign-off timing
   * - throughput
     - at least 48 GB/s
     - ``read_gbps``
   * - first-pass latency
     - at most 10 cycles
     - ``first_pass_cycles``
   * - retry latency
     - at most 24 cycles
     - ``retry_cycles``
   * - idle power
     - at most 15% of full load
     - own check
   * - gated flops
     - at least 90%
     - own check
   * - SLVT
     - at most 32% of instances
     - own check
   * - outline
     - about 2.2 to 1, 46% starting utilization
     - floorplan check
   * - static IR drop
     - 2% per rail
     - sign-off layout
   * - layers
     - signals M1 to M7, power M8 and M9
     - sign-off layout
   * - size
     - synthesized cells at most 1.5 times the locked 100,000
     - sign-off logic
   * - withdrawn macro
     - no ``fakeram7_64x256`` in any netlist or database
     - macro-list check
   * - DRC and LVS
     - no class of error beyond a stock ASAP7 block's
     - sign-off decks

Measured figures stand in ``runs/``, in the README and in the Bracer-ECC
releases. The design has been routed and taken through the whole sign-off run
(run records route-1, signoff-1 and power-grid). The targets that sign-off
does not measure are held by the project's own checks: the share of flops
behind clock gates, the SLVT share, idle standard-cell power against full
load, a four-state simulation of the control outputs after each reset, and a
scan shift through every chain (``make own-checks`` and
``make check-idle-power``).


Four-lane derivative
====================

Release 2.0 serves DDR5-6400 channels, which deliver 51.2 GB/s. It is the
block built with ``LANES = 4``, 64 B per cycle, as a drop-in replacement for
release 1.3: the top module, ports, pin positions, outline, macros, power
grid, clocks, modes, port budgets and latency bounds are those of release 1.3.
Its RTL is release 1.1's with the patch ``derivative/6400/rtl.patch``, which
``make derivative-src`` applies to a copy in ``build/6400/src``. The patch sets
``LANES = 4``, reduces the scheduler to the fixed four-lane one and adds the
copy-valid bit. The configuration is ``signoff/bracer_ecc_6400.toml`` with the
locked limits of ``signoff/bracer_ecc_6400.limits.toml``, and the testbench
runs with ``+lanes=4``.

Pipeline and scheduler
----------------------

Lane ``k`` always takes quarter ``k`` of a burst and fills
``rr_data[128*k +: 128]``, so no unit moves between lanes and every cycle in
which the lanes are loaded completes exactly one return, at lane 3. A normal
burst enters the lanes in one cycle. A lockstep pair enters in two: the even
beat pairs 0, 2, 4 and 6 first, beat pair ``2k`` in lane ``k``, and then the
odd beat pairs, beat pair ``2k+1`` in lane ``k``. The odd half waits one cycle
in the carry, and no new group is taken while it is there. A lockstep retry of
the second half alone brings only the odd half and enters in one cycle. The
issue order (retries, backlog, new burst) is that of the three-lane design,
and the hold has one more cause, a late history copy (see Copy-valid bit).

.. list-table:: Issue-point registers at four lanes
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Use
   * - ``carry_sym``
     - 640
     - the odd half of a pair, four units of 160 bits. Loaded when a group of
       eight units is taken.
   * - ``carry_slot``, ``carry_retry``, ``carry_suspect``, ``carry_pos``,
       ``carry_era_valid``, ``carry_era_pos``
     - 25
     - the odd half's tag: slot, pass, suspect flag and position, erasures.
       Loaded with ``carry_sym``.
   * - ``carry_valid``
     - 1
     - the odd half waits. Set when a group of eight units is taken, cleared
       in the next cycle without hold, reset by ``mrst_n``.

The rotating scheduler's state is not built at four lanes: the carry of up to
seven units with its count and per-unit tags, the multiplexers in front of
each lane, and the lane and slice tags of the egress tag pipeline. Synthesis
keeps every register as written, so these are left out in the RTL rather than
by constant propagation. The egress takes each return straight from the four
lane outputs and needs no slice registers.

.. list-table:: Edges at four lanes, without contention
   :header-rows: 1
   :widths: 34 46 20

   * - Read
     - Lane input register loaded at edge
     - Last return loaded at edge
   * - normal, first pass
     - 1
     - 8
   * - lockstep, first pass
     - 1 (even half), 2 (odd half)
     - 9
   * - normal, retried
     - 1, then 10 after the verdict at the lane output (edge 7), the retry
       queued at edge 8 and the slot read at edge 9
     - 17
   * - lockstep, first half retried
     - 1 and 2, then 11 and 12 after the verdict (edge 7), the retry queued
       at edge 8 and the two slots read at edges 9 and 10
     - 19
   * - lockstep, second half retried alone
     - 1 and 2, then 12 after the verdict (edge 8), the retry queued at edge
       9 and the two slots read at edges 10 and 11
     - 19

The bounds of 10 and 24 cycles therefore hold with 1 and 5 cycles to spare.
The testbench's latency run measures 9 and 19.

Copy-valid bit
--------------

The slot table holds one copy-valid bit per slot (``copy_written[63:0]`` in
``u_retry``). A bit is cleared at the edge that accepts a lookup for its slot
(both slots of a lockstep lookup) and set at the edge that writes that read's
history copy into its first slot. The bits are control registers behind their
own clock gate and are cleared by ``mrst_n``. A slot is freed only after the
last return of its read, so a bit is never cleared while its read is in the
lanes.

Every tag of a read carries the read's first slot, for both halves of a
lockstep read and for every pass, so the egress always checks and fetches the
first slot's bit and copy. The second slot of a lockstep read has its bit
cleared at acceptance and never set, and no fetch reads it. The egress
fetches the ID, table and region when a return's last unit is in lane stage
5, as in the three-lane design, and the copy one stage later, when the unit is
in stage 6. The retry plan is formed from the slot table's output
and captured with the copy at the edge that loads the lane output register.
The copy-valid bit of the return's slot must be set when the copy is
captured. If it is clear, the hold rises and stops the issue point, the lanes
and the tag pipeline, as ``rr_ready`` low does, and new bursts are written as
backlog. The hold is a register, so it is set from the return that stage 6
will hold in the next cycle (stage 5 while the tags move, stage 6 while they
are held) and from that slot's bit including a copy written at the same edge.
It falls at the edge that writes the copy, and the fetch reads the copy in
the following cycle. A copy of the slot's previous read is never taken,
because the bit was cleared when the slot was allocated again.

.. list-table:: Signals of the copy fetch
   :header-rows: 1
   :widths: 22 22 56

   * - Signal
     - From, to
     - Meaning
   * - ``copy_slot``
     - egress, retry buffer
     - slot of the return in stage 6, which selects ``info_copy0`` and
       ``info_copy1``
   * - ``copy_fetch``
     - egress, retry buffer
     - the copy is captured in this cycle. Read by the assertion
       ``copy_before_fetch`` only.
   * - ``check_slot``
     - egress, retry buffer
     - slot of the return that stage 6 will hold in the next cycle
   * - ``check_written``
     - retry buffer, egress
     - the copy of ``check_slot`` is in the slot table in the next cycle. The
       hold rises when it is low for a return due at the fetch.

The copy takes at most 13 cycles from acceptance (Copy and fetch). The margin
is the number of cycles by which a copy could come later than that without a
wait:

.. list-table:: Latest copy and earliest fetch at four lanes, after acceptance edge A
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Copy written
     - Copy captured
     - Margin
   * - normal
     - A + 13
     - A + 15
     - 1
   * - lockstep
     - A + 12
     - A + 16
     - 3

Without contention the copy is therefore always in the table when it is
fetched, the hold never rises for it, and the edges above are unchanged. A
copy later than the margin delays its return, and every return behind it, by
one cycle for each cycle that it is late, and its retry decision still uses
its own copy. The assertion ``copy_before_fetch`` checks the bit at every
fetch. With the copy delayed by one ``mclk`` cycle on its way to the slot
table, every testbench run must still pass at ``+lanes=4``.

Rate against arrival time and retry share
-----------------------------------------

A slot turns over in T cycles. For a normal lookup accepted at edge A with
its burst captured D cycles later, the return loads at edge A + D + 8, is
accepted and frees the slot at A + D + 9, ``lk_ready`` rises at A + D + 10 and
the next lookup for that slot is accepted at A + D + 11, so T = D + 11. In
lockstep, with D counted to subchannel 1's burst, the second return loads one
edge later and T = D + 12, with two slots and 128 B per read. The 64 slots
then carry 64 / T bursts per cycle, and the lanes one burst per cycle.

A retried read holds its slot 9 cycles longer in normal mode (17 against 8)
and 10 in lockstep, whichever half is retried, and passes the lanes again for
each retried half. Let q be the share of reads with a retry and h the retried
lane cycles per read over the lane cycles of a first pass (h = q in normal
mode; in lockstep a retry of the second half alone counts one half in h and a
whole read in q). The rate in GB/s at 1.0 GHz is at most, in normal mode::

    rate <= min(64 / (1 + h), 64 x 64 / (D + 11 + 9q))

and in lockstep the same with D + 12 + 10q. The slot term takes the mean hold
time over the 64 slots, and the rate reaches it only without retries. The
slots are taken in ring order (see Lookups and slots), so a lookup waits for
the slot at the pointer, which the read 64 slots earlier holds (32 reads
earlier in lockstep), even while other slots are free. A retried read
therefore delays every lookup behind it. When the retried reads fall one ring
apart, as with every fourth read retried, each turn of the ring takes D + 20
cycles, and the rate is::

    rate = min(64 / (1 + h), 64 x 64 / (D + 20))

with D + 22 in lockstep. This ring figure is what the slots carry once
retried reads are frequent. With rarer retries a turn of the ring meets a
retried read less often, and the rate lies between the ring figure and the
bound. Retry passes also go into the lanes ahead of new bursts, which then
wait as backlog and hold their slots longer, and the rate measured with a
fifth or a quarter of the reads retried at D = 64 lies up to 2.4% below the
ring figure.

Without retries the slots give the full 64 GB/s up to D = 53 in normal mode
and D = 52 in lockstep. With retries the ring figure gives it up to D = 44
(42 in lockstep), and there the lanes set the rate at every share. At D = 64
the slots set the rate up to h = 0.31 (0.34 in lockstep) and the lanes above
it.

.. list-table:: Rate with retries in GB/s (make bench-6400-arrival for q = 0 and 1, make bench-6400-rate for the others)
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Mode
     - q
     - D
     - Bound
     - Ring figure
     - Measured
   * - normal
     - 0
     - 64
     - 54.6
     - 54.6
     - 54.78
   * - lockstep
     - 0
     - 64
     - 53.9
     - 53.9
     - 53.94
   * - normal
     - 0.05
     - 64
     - 54.3
     - 48.8
     - 50.29
   * - lockstep
     - 0.05
     - 64
     - 53.5
     - 47.6
     - 50.21
   * - normal
     - 0.2
     - 64
     - 53.3
     - 48.8
     - 47.96
   * - lockstep
     - 0.2
     - 64
     - 52.5
     - 47.6
     - 46.48
   * - normal
     - 0.25
     - 64
     - 51.2
     - 48.8
     - 47.70
   * - lockstep
     - 0.25
     - 64
     - 51.2
     - 47.6
     - 46.55
   * - normal
     - 0.2
     - 52
     - 53.3
     - 53.3
     - 53.33
   * - lockstep
     - 0.2
     - 52
     - 53.3
     - 53.3
     - 53.33
   * - normal
     - 1
     - 64
     - 32.0
     - 32.0
     - 32.11
   * - lockstep
     - 1
     - 64
     - 32.0
     - 32.0
     - 32.00

The channel's 51.2 GB/s is therefore served while at most a fifth of the
reads are retried at every arrival time up to 52 cycles, where the lanes set
53.3 GB/s or more and the ring figure is 55.4 GB/s or more. At 64 cycles it
is served without retries, but not with a twentieth of the reads retried or
more. A twentieth gives 50.3 GB/s there (50.2 in lockstep), a fifth 48.0 GB/s
(46.5), and a quarter 47.7 GB/s (46.6). A lockstep share of second-half
retries counts at its whole q in the slot term. With every read retried at
D = 64 the slots alone would carry 48.8 GB/s, but the lanes then take only
32 GB/s.

The history update queue bounds the rate as well. Each change is a
read-modify-write that holds its single-port table for two cycles, and the
queue starts at most one table read and one table write in each cycle.
Changes spread over the tables are therefore applied at up to one a cycle, so
when a share c of the returns queues a change the rate is at most 64 / c GB/s.
With every read on one table, whose port also serves the lookup reads, it is
at most 64 / (1 + 2c) GB/s. Changes that merge count once. The queue's
reserve then lowers ``lk_ready`` and raises the lane hold. Lookup reads and
changes that meet on one table keep the spread queue below one change a
cycle, so with every return queueing a change the rate falls to 54.6 GB/s.
The channel's rate therefore held at every share measured with the changes
spread over the tables (c up to 1 at D = 32), and holds for c up to 0.125 on
one table, which leaves no margin. A change is queued only while a region
does not yet show its device at full confidence, so one failed device loads
the queue only until its regions saturate. Errors that move between devices
keep loading it. The released three-lane block has the same queue.

.. list-table:: Rate with history changes in GB/s at D = 32 (make bench-6400-rate)
   :header-rows: 1
   :widths: 34 14 26 26

   * - Changes
     - c
     - Bound
     - Measured
   * - spread over the eight tables
     - 0.625
     - 64.0
     - 63.89
   * - spread over the eight tables
     - 0.75
     - 64.0
     - 63.31
   * - spread over the eight tables
     - 1
     - 64.0
     - 54.59
   * - every read on one table
     - 0.125
     - 51.2
     - 51.28
   * - every read on one table
     - 0.25
     - 42.7
     - 42.90

These runs read every burst 32 cycles after its lookup, where the slots carry
64 x 64 / 43 = 95 GB/s and do not bind. Each read that queues a change has one
corrected symbol, and every read takes the next region of its table, so no
lookup waits for a change and no change merges. The testbench counts the
changes that the queue takes within the measurement window.

The testbench's sustained workloads deliver bursts 12 to 23 cycles after
their lookups and measure the full 64 GB/s. A run with every burst at the
longest arrival time must read at least 51.2 GB/s with clean data. A run at a
share for which this section claims the channel's rate must read at least
51.2 GB/s, and no run may read more than 2% over its bound.

Rate at 0.9 ns
--------------

Release 3.0 runs ``mclk`` at 0.9 ns against the DDR5-7200 channel's
57.6 GB/s. The slots, lanes and update queue count in cycles, so every bound
of the section above holds in B per cycle, and dividing it by the period in ns
gives GB/s. The lanes' 64 B per cycle are 71.1 GB/s, and the channel needs
51.84 B per cycle.

Clean reads serve the channel at every arrival time up to 64 cycles. At 64
the slots carry 4096 / 75 = 54.6 B per cycle in normal mode (60.7 GB/s) and
4096 / 76 = 53.9 B per cycle in lockstep (59.9 GB/s), 5% and 4% above the
channel. Retries leave less room than at 1.0 ns. The lanes alone fall below
the channel above h = 0.23, and at 64 cycles the ring figure is 54.2 GB/s
(52.9 in lockstep), so at that arrival time the channel is served only
without retries. A twentieth of the reads retried there reads 55.9 GB/s
(55.8 in lockstep), and a quarter in lockstep reads 3.3% below the ring
figure, against 2.4% at 1.0 ns on release 2.0's RTL. With at most a fifth of
the reads retried the channel is served at every arrival time up to 52
cycles, where the lanes set 59.3 GB/s and the slots, with retried reads one
ring apart, carry 63.2 GB/s (61.5 in lockstep).

Changes spread over the tables keep the channel's rate at every share
measured, with 60.4 GB/s left when every return queues a change. On one table
the bound 64 / (1 + 2c) B per cycle falls to 51.84 at c = 0.117, so there the
channel's rate holds for c up to 0.11 and not at c = 0.125.

In the table, q and c are the shares measured in the window, and the bound
and ring figure are taken at those shares. The retry runs retry whole reads,
so h = q in both modes. The change runs read every burst 32 cycles after its
lookup, where the slots carry 105.8 GB/s. The figures are of release 2.0's
RTL with the port registers of ``derivative/7200/ports.patch``, from the
checks of run grade-1, one seed each. An earlier version of the patch read
58.33 GB/s at c = 0.1096 on one table, the only run that differed.

.. list-table:: Rate at 0.9 ns in GB/s (make grade-arrival for the clean runs and every read retried, make grade-rate for the others)
   :header-rows: 1
   :widths: 16 8 5 29 9 9 10 8

   * - Run
     - q or c
     - D
     - Bound in B per cycle
     - Bound
     - Ring figure
     - Measured
     - Claim
   * - normal, clean
     - 0
     - 64
     - 4096 / (D + 11)
     - 60.68
     - 60.68
     - 60.87
     - 57.6
   * - lockstep, clean
     - 0
     - 64
     - 4096 / (D + 12)
     - 59.88
     - 59.88
     - 59.94
     - 57.6
   * - normal, retries
     - 0.0500
     - 64
     - min(64 / (1 + q), 4096 / (D + 11 + 9q))
     - 60.32
     - 54.18
     - 55.87
     - none
   * - lockstep, retries
     - 0.0501
     - 64
     - min(64 / (1 + q), 4096 / (D + 12 + 10q))
     - 59.49
     - 52.92
     - 55.79
     - none
   * - normal, retries
     - 0.1994
     - 64
     - min(64 / (1 + q), 4096 / (D + 11 + 9q))
     - 59.26
     - 54.18
     - 53.29
     - none
   * - lockstep, retries
     - 0.2000
     - 64
     - min(64 / (1 + q), 4096 / (D + 12 + 10q))
     - 58.35
     - 52.92
     - 51.64
     - none
   * - normal, retries
     - 0.2500
     - 64
     - min(64 / (1 + q), 4096 / (D + 11 + 9q))
     - 56.89
     - 54.18
     - 52.99
     - none
   * - lockstep, retries
     - 0.2496
     - 64
     - min(64 / (1 + q), 4096 / (D + 12 + 10q))
     - 56.91
     - 52.92
     - 51.17
     - none
   * - normal, retries
     - 0.2000
     - 52
     - min(64 / (1 + q), 4096 / (D + 11 + 9q))
     - 59.26
     - 59.26
     - 59.26
     - 57.6
   * - lockstep, retries
     - 0.2000
     - 52
     - min(64 / (1 + q), 4096 / (D + 12 + 10q))
     - 59.26
     - 59.26
     - 59.26
     - 57.6
   * - normal, every read retried
     - 1
     - 64
     - 64 / (1 + q)
     - 35.56
     - 35.56
     - 35.68
     - none
   * - lockstep, every read retried
     - 1
     - 64
     - 64 / (1 + q)
     - 35.56
     - 35.56
     - 35.56
     - none
   * - changes spread over the tables
     - 0.6244
     - 32
     - min(64, 64 / c)
     - 71.11
     -
     - 71.11
     - 57.6
   * - changes spread over the tables
     - 0.7494
     - 32
     - min(64, 64 / c)
     - 71.11
     -
     - 70.10
     - 57.6
   * - changes spread over the tables
     - 0.9993
     - 32
     - min(64, 64 / c)
     - 71.11
     -
     - 60.44
     - 57.6
   * - every read on one table
     - 0.1097
     - 32
     - 64 / (1 + 2c)
     - 58.32
     -
     - 58.29
     - 57.6
   * - every read on one table
     - 0.1243
     - 32
     - 64 / (1 + 2c)
     - 56.95
     -
     - 56.89
     - none
   * - every read on one table
     - 0.2496
     - 32
     - 64 / (1 + 2c)
     - 47.43
     -
     - 47.66
     - none

A clean run with every burst 64 cycles after its lookup must read at least
57.6 GB/s, as must every run marked with that claim. No run may read more than
2% over its bound, and no share may lie more than 0.01 from the one set.

Floorplan and utilization
-------------------------

The outline is release 1.3's and is not sized again, since it is the slot that
a parent has made for the block. The derivative's floorplan stage
(``flow/scripts/floorplan_outline.tcl``) reads the die size and every signal
pin, with its layer and shape, from release 1.3's abstract
(``views/eco2/bracer_ecc.lef``) and keeps the flow's core margin of 2.16 um.
The stages after it are the release's own, so the macros, taps and the power
grid with its M9 straps land where release 1.3 has them. ``make check-dropin``
compares the derivative's abstract with release 1.3's: outline, every pin with
its direction, layer and shape, the M9 supply straps and the M8 and M9
obstructions.

At 46% the sizing rule would have given four lanes a larger die (about
262.4 x 122.0 um for the four-lane trial's cells), so the derivative accepts
a higher utilization in the same core:

.. list-table:: Utilization in the 254.664 x 115.830 um core (29,498 um2)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Cells (um2)
     - Macros (um2)
     - Starting utilization
   * - release 1.0, three lanes (run lanes-3)
     - 8,417
     - 5,150
     - 46.0%
   * - derivative, four lanes (run derivative-1)
     - 8,882
     - 5,150
     - 47.6%

Placement adds taps, port buffers and repair buffers, and run derivative-1
records the placed utilization. Routability in this core is the test of the
outline: no overflow at global routing, no router violation, and the routed
wire fill read at the lane band and at the channels of R2 and R7
(``make congestion-map``).

The lanes stand side by side under their return slices, lane ``k`` in quarter
``k`` of the lane band, the span of the ``rr_data`` pins from x = 72.14 to
236.81 um. They are not fenced: lane ``k`` reads only DFI quarter ``k`` and
drives only ``rr_data`` slice ``k``, so placement puts it there, and ``make
check-lanes`` checks that each lane's registers centre in their quarter, in
order from west to east. The retry macros keep release 1.3's places. Macro
``m`` stores DFI bits 64m to 64m+63, so R2 (bits 128 to 191) feeds lanes 0 and
1 and R7 (bits 448 to 511) lanes 2 and 3. R2 stands with its pin edge at x =
113.30 um, on the boundary of lanes 0 and 1 (113.31 um), and R7 with its pin
edge at x = 195.90 um, on the boundary of lanes 2 and 3 (195.64 um), so the
channels in front of their pins serve both lanes that read them. The pair R4
and R5 stands across the boundary of lanes 1 and 2.

Leakage recovery and repair after routing
-----------------------------------------

The derivative's flow recovers leakage as a stage after detailed routing
(``5_3_leakage``), with the rules of release 1.3 (Clock gating and power,
Leakage recovery): swaps within an equal footprint and pins, the clock tree,
clock gates and synchronizer flops left as they are, port groups held to
their floors. Its reference is the derivative's own routed database, and its
band is 4 ps over that database's worst setup slack. Sign-off reads the
worst path 6.2 ps above the layout's figure, and on the register paths within
100 ps of the worst at least 3.5 ps above it, so no path sampled there gains
more than 2.7 ps less than the worst. The derivative's timing views differ
from its database by at most 1.25 ps, and the stage routes no net again. The
sample leaves out paths with more slack that the stage may bring into the
band. On the first layout of run derivative-1, before the copy-valid bit, the
597 register endpoints that ended within 40 ps of the worst after the stage
read at least 4.1 ps more at sign-off than in the layout, so the band held
there too. Sign-off's setup slack of the finished layout is the final test. The
lookup stems keep their hold cells. Where a port group's worst hold paths run
through two buffers on one net, each a side load of the other's paths, the
stage swaps them together when that raises the group's hold and keeps their
setup floors. A repair stage (``5_4_eco``) follows on the routed database and
repairs any setup or hold that the recovery leaves under the routing stage's
margins, with gate inputs timed as sign-off times them. Fill comes last.

What a parent keeps
-------------------

A parent built around release 1.3 takes the derivative by swapping its views:
the top module, ports, pin positions, layers and order, the outline, the M9
straps and their feed points, the clocks, modes, port budgets, the 16 scan
chains with their ports and clocks, and the latency bounds are release 1.3's.
What changes is the rate, 64 B per cycle up to 53 cycles of DFI arrival time
(52 in lockstep) and as given above beyond it, the timing figures of the
Liberty views within the same budgets, the lengths of the mclk chains (847 or
846 flops against 828 to 830), so that tester patterns must be generated
again, and the power and static IR drop, which the integration notes give
with the share of the drop limit that the block uses.


Spare cells and decap fill
==========================

Release 2.1 is release 2.0's RTL laid out again with groups of spare cells
and with decap fill, so that a logic fix found after tape-out can be made in
metal and vias alone. The RTL, the locked limits, the outline, pins, grid,
clocks, modes, budgets and latency bounds are release 2.0's, and a parent
takes release 2.1 by swapping views. ``make spare`` builds it in
``build/6400-spare`` with the derivative's stages and four of its own: the
spare groups after the taps (``2_3_spares``), a buffer for each input port
that meets a gate beside its port buffer (``5_2_ports``), a repair on the
routed database before leakage recovery (``5_2_repair``, the script of the
derivative's repair stage), and decap fill in the final stage.
The configuration is ``signoff/bracer_ecc_6400_spare.toml``, with the locked
limits of release 2.0 and its goal of at most 2.40 mW of leakage at TT.

Group
-----

A group holds the cells below, with every input tied low by the group's own
TIELO and every output open. The mix follows the one functional ECO that this
block has needed and the derivative's netlist. The lost-irq ECO of release 1.1
added four scan flops (one on ``mclk``, three on ``hclk``) and seven gates:
two AND2, two inverters, an XNOR2, a NOR2 and an XOR2. In the derivative's
synthesized netlist of 59,930 cells, 13,167 are flops, 12,386 inverters,
11,812 complex AND-OR and OR-AND gates, 8,716 two-input AND and OR gates,
5,016 XOR and XNOR gates, 4,375 adders and 1,319 NAND2 and NOR2 gates. A NAND2 or NOR2 with an inverter
gives AND2 or OR2, an XOR2 with an inverter gives XNOR2, and AOI22 and OAI22
give a two-way multiplexer or a wider AND-OR. Two of each simple gate let one
group build an AND2 and keep an inverter, and two groups are within reach of
most sites, so a change of the lost-irq ECO's size finds its cells within
20 um.

.. list-table:: Cells of a group
   :header-rows: 1
   :widths: 22 30 10 38

   * - Type
     - Master
     - Count
     - Connections
   * - tie low, tie high
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - TIELO drives every tied input, TIEHI the gate's functional enable
   * - inverter, buffer
     - ``INVx1``, ``BUFx2``
     - 2 each
     - inputs low, outputs open
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - inputs low, outputs open
   * - AOI22, OAI22, XOR2
     - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``
     - 1 each
     - inputs low, outputs open
   * - scan flop on ``mclk``
     - ``SDFHx1``
     - 2
     - clock from the group's gate, D low, SE on ``scan_en``, SI and QN in
       an ``mclk`` chain
   * - clock gate on ``mclk``
     - ``ICGx2_ASAP7_75t_L``
     - 1
     - clock from the ``mclk`` tree, functional enable high, test enable on
       ``scan_en``
   * - scan flop and clock gate on ``hclk``
     - ``SDFHx1``, ``ICGx2_ASAP7_75t_L``
     - 2 and 1
     - as on ``mclk``, in groups near the hclk registers only

Every master but the clock gate is RVT, the flavour that most cells end in
after leakage recovery, so that no later stage has cause to swap a spare. The
clock gate is the design's own master, which every model of the project
covers. A group is 16 cells in two rows of about 4 um, 19 with the ``hclk``
row, and no type lies more than about 2.2 um from the group's centre.

The plan held the spare flops off in ``func``, with the functional enable of
their gate tied low. The timer then takes their clock as constant, and an
early sign-off run on the stitched placement found 142 endpoints
unconstrained in each mode: the chain inputs that follow a spare flop and the
scan outputs behind one (run spare-1). The functional enable is therefore tied
high. The spare flops take their tied-low D on every clock edge, so their QN
holds 1, they are clocked and timed in both modes, and in ``shift`` they
shift with their chains. A fix that uses them connects their gate's enable to
its own signal, or keeps it high.

Grid and reach
--------------

Every core site outside the macros and their 1 um halos must lie within 20 um
(Manhattan) of a spare of every type, and every site of the ``hclk``
regions within 20 um of a spare ``hclk`` flop and gate. The ``hclk`` regions
are the register column (the east 20 um of the core) and the register block,
x 110 to 136 um and y 48 to 110 um, where release 2.0's placement put its
``hclk`` registers (x 112 to 134 um, y 50 to 109 um).

The groups stand on a staggered lattice. Rows lie 14.48 um apart, with the
first and last on the core's south and north edges, and the points of a row
29.96 um apart, each row shifted by half that against the next. The
Manhattan reach of such a lattice is its row pitch, 15 um, which leaves 5 um
for a type's place in its group and for the macros. A point under a macro and
its halo is skipped. Each group takes the free place nearest its point,
outside the macros, halos, pin keepouts and taps, as two rows of about 4 um or,
in the 3.1 um gaps between the history macros, as a narrower stack. The stage
then samples the core sites (every row, every 0.54 um) and adds a group at the
site farthest from some type until every type is within 19 um.

In run spare-1 the lattice gave 67 groups and the stage added 15, 82 in all,
18 of them with the ``hclk`` row: 1,366 cells and 192.7 um2, 2.2% of the
synthesized cell area, 1.9% of the 70,494 placed instances and 0.65% of the
core.
They raise the starting utilization from 47.6% to 48.2%, and the placed
utilization is 53.2% (52.5% without them).

The spares enter the netlist in this stage, after the macros and taps are
placed, since the grid follows them, and before the power grid and the
design's placement. The stage writes the netlist with the spares
(``2_3_spares.v``), which sign-off compares as the synthesis netlist, so the
synthesis and final netlists both hold them.

``make check-spares`` measures the reach of every type over every core site,
exactly to the site, on the placed and the final layout, and checks that
every spare keeps its master, place and orientation and stays fixed from
placement to the final database. It fails on a layout with one group removed.

Chains, checks and leakage
--------------------------

The scan stitch chains the spare flops by location with the other flops of
their clock, so the ``mclk`` chains hold 858 or 856 flops and the ``hclk``
chain 499 (release 2.0: 847 or 846, and 463). The own checks count
the spares as follows:

* ``make check-gating`` counts the spare flops as gated, since they sit
  behind a clock gate, although their gate is always open in ``func``.
* ``make check-vt`` counts every spare as a logic instance.
* ``make check-scan`` shifts through all 16 chains, spare flops included.
* The four-state check runs on the RTL, which holds no spares. A spare's
  output reaches only the next flop's scan input, which ``scan_en`` holds
  off in ``func``, or a scan output.
* ``make check-leakage`` gives the spares a row of their own.

Their leakage at SS is 0.0043 mW (0.0004 mW at TT), and
their clock gates and flops add to the idle power, which
``make check-idle-power`` measures with them.

Routing, repair and leakage recovery
------------------------------------

Timing repair after the clock tree left ``rr_ready`` on a gate beside its
port buffer, which sign-off does not accept, so the ``5_2_ports`` stage
gives such a port a buffer of its own at its pin and routes the changed nets
again. The routing stage's repair takes a gate's inputs as switching
together, and left the lookup inputs' hold 4.1 ps short where sign-off times
them one by one, so the derivative's repair stage runs once more before
leakage recovery, which starts only from a layout that meets hold. The
leakage stage keeps release 2.0's band of 4 ps. Sign-off read the worst
path of run spare-1's first layout 4.1 ps above the layout's figure, and of
its final layout 7.5 ps (51.3 against 43.8 ps), both more than the 2.7 ps by
which release 2.0's register paths near the wall gained less than its worst
path. The spares are RVT, so none is a swap candidate, and the stage
keeps every clock gate.

Decap fill
----------

The final stage fills every gap in the rows as the kit's own flow fills: the
widest decap cell that fits (``DECAPx10`` down to ``DECAPx1``), then fillers
(``FILLER``, ``FILLERxp5``), each in its neighbours' flavour. Decap cells are
fill to the netlist and carry no signal pin. The kit has no Liberty view of
them, so their leakage and capacitance are in no power, timing or IR figure.
``build/6400-spare/flow/reports/decap.txt`` gives their count and area by
region.


Port registers at 0.9 ns
========================

Release 3.0 runs ``mclk`` at 0.9 ns and keeps the port budgets in ps, so the
block keeps 100 ps less of every ``mclk`` port path than release 2.1 did. Four
port groups of release 2.1 would then fail:

.. list-table:: Setup at SS of the mclk port groups (release 2.1 from make check-liberty, run spare-1, and the same less 100 ps, an estimate)
   :header-rows: 1
   :widths: 28 8 12 26 26

   * - Ports
     - Dir
     - Budget
     - Release 2.1 at 1.0 ns
     - Release 2.1 logic at 0.9 ns
   * - ``lk_valid``, ``lk_data``
     - in
     - 400 ps
     - 52.8 ps
     - -47.2 ps
   * - ``rr_ready``
     - in
     - 450 ps
     - 64.2 ps
     - -35.8 ps
   * - ``lk_ready``
     - out
     - 400 ps
     - 79.5 ps
     - -20.5 ps
   * - read return
     - out
     - 450 ps
     - 90.4 ps
     - -9.6 ps
   * - DFI read data
     - in
     - 550 ps
     - 131.6 ps
     - 31.6 ps
   * - ``mrst_n``
     - in
     - 500 ps
     - 286.4 ps
     - 186.4 ps

In release 2.1 the lookup inputs ran through the acceptance (``lk_valid``
and ``lk_ready``) into the wait match, the slot pointer and the ready
register, and ``rr_ready`` ran into the skid and hold logic of the return and
into the slot release. Release 3.0's patch ``derivative/7200/ports.patch``,
applied after the four-lane patch, removes that logic from the port paths.
Every ``mclk`` input lands in a register with no logic in front of it, every
``mclk`` output leaves a register through buffers only, and each handshake
gets a skid entry, so that ``lk_ready`` and ``rr_ready`` are registered on
both sides. The lanes, the first-pass and retry latencies, the clean rates
and the DFI window are those of release 2.1. Retry and change rates move by
at most 1.1% (section Rate at 0.9 ns).

.. list-table:: Where the mclk ports land
   :header-rows: 1
   :widths: 26 40 34

   * - Port
     - Register
     - Logic between port and register
   * - ``dfi_rddata``
     - ``burst_data`` in ``u_ingress``, behind a gate that is open while a
       lookup waits for its bursts
     - none
   * - ``dfi_rddata_valid``
     - ``dfi_valid`` in ``u_ingress``. A copy of the internal reset masks it
       behind the register, as the reset branch did before.
     - none
   * - ``lk_valid``, ``lk_data``
     - ``port_valid`` and ``port_data`` in ``u_history``, loaded at every
       edge while ``lk_ready`` or ``port_offered`` is high
     - none
   * - ``rr_ready``
     - ``sent_ready`` in ``u_egress``. ``rr_ready`` also reaches the enables
       of four clock gates (return register, ``rr_valid``, skid entry,
       ``skid_valid``) through ``rr_free = !rr_valid | rr_ready``.
     - none
   * - ``mrst_n``
     - ``mrst_q`` at the top, and the ``lk_ready`` register (see Resets
       below)
     - one AND gate, on the path to the ``lk_ready`` register only
   * - ``lk_ready``
     - ``lk_ready_q`` in ``u_history``
     - buffers only
   * - ``rr_valid``, ``rr_data``, ``rr_id``, ``rr_status``
     - the read-return register in ``u_egress``
     - buffers only

Lookup path
-----------

A lookup accepted at edge A is held in the port register in the cycle that
ends at A + 1, where ``lk_accept`` (``port_valid`` and ``port_offered``)
marks it. At A + 1 its slots are allocated and its ID, table and region are
written to the slot table, whatever the error history does, so that its
bursts, the first of which is captured at A + 8, always find it open. At the
same edge the lookup register of the error history takes it if it is ready,
and otherwise the skid entry does. The lookup register takes the skid entry
once the lookup ahead of it has read its table.

.. list-table:: Lookup registers
   :header-rows: 1
   :widths: 34 8 58

   * - Register
     - Bits
     - Use
   * - ``port_valid``, ``port_offered``, ``port_data``
     - 34
     - ``lk_valid``, ``lk_ready`` and ``lk_data`` at the last edge
   * - ``skid_valid``, ``skid_table``, ``skid_region``, ``skid_mask``
     - 20
     - an accepted lookup that the lookup register could not take, and the
       queue entries that it waits for
   * - ``lookup_ready``
     - 1
     - the lookup register can take a lookup at the next edge: out of
       reset, tables cleared, and no lookup waiting for changes
   * - ``lk_ready_q``
     - 1
     - ``lk_ready``

``lk_ready`` is formed from registers alone and loaded at edge n for the
cycle that ends at n + 1. It is high only if ``lookup_ready`` will be set
after edge n, the update queue is not low, no configuration change drains,
the configuration is applied, and the slots of a lookup accepted at n + 1 are
free. In every cycle in which ``lk_ready`` is high, the lookup register
therefore takes whatever lookup waits for it, so a lookup accepted at n + 1
finds the skid entry empty. It enters the lookup register at n + 2 or waits
in the skid entry, and then ``lk_ready`` is low until the cycle in which the
lookup register takes it, so one entry is enough. It is the lookup accepted at n, which
``lk_ready`` could not yet take into account, that may keep the lookup
register busy. ``lk_ready`` therefore falls one cycle later than in release
2.1, and one more lookup can be accepted after a lookup that waits for
changes.

The slots of a lookup accepted at n + 1 are allocated at n + 2, behind the
lookup in the port register and the one that ``lk_ready`` may let pass at
n. Its first slot therefore lies zero, one or two reads past the allocation
pointer, and the check reads the busy bits as they stand after edge n,
including a slot freed at that edge.

A lookup waits for the changes queued up to the edge that accepted it, as in
release 2.1. While it is in the port register these are exactly the valid
queue entries, so the change that arrives in that cycle is left out. A lookup
in the skid entry keeps its set in ``skid_mask``. An entry queued later for
its tables and region does not start its read-modify-write while the lookup is
in the skid entry or the lookup register, so that the change stays out of its
copy. The
update queue no longer holds the lookup register back. A lookup is accepted
only while at most four entries are queued, one more can arrive in the cycle
of its acceptance, and so it still waits for at most five changes and gets
its copy at most 13 cycles after the lookup register takes it.

Copy and fetch
--------------

The lookup register takes a lookup one edge later than in release 2.1, and
the bursts are still captured 8 to 64 cycles after the port's acceptance, so
the copy comes one cycle nearer to the fetch (see Four-lane derivative,
Copy-valid bit):

.. list-table:: Latest copy and earliest fetch in release 3.0, after acceptance edge A, no lookup waiting ahead
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Copy written
     - Copy captured
     - Margin
   * - normal
     - A + 14
     - A + 15
     - 0
   * - lockstep
     - A + 13
     - A + 16
     - 2

Normal mode loses its cycle of margin, and lockstep keeps two. The lost
cycle is the last change of the set: a lookup waits for the changes queued up
to its acceptance edge A, one of them queued at A itself, and a lookup to the
same table accepted at A - 1 now reads the table in the cycle that ends at
A + 1, so that change starts no earlier than A + 2. In release 2.1 that read
came a cycle earlier and held back no change of the set. In lockstep the
lookup at A - 1 also takes the two DFI cycles before the pair's, which is why
lockstep keeps two.

A lookup that is still waiting, in the skid entry or in the lookup register,
when another is accepted at A can read the table in the cycle that ends at
A + 1 as well, while its bursts came earlier. Normal mode loses nothing more
by it, but a lockstep pair behind it need not wait for two DFI cycles, and
its copy written at A + 14 is captured at A + 16:

.. list-table:: Least copy margin in release 3.0, by what is ahead of the lookup at its acceptance
   :header-rows: 1
   :widths: 40 30 30

   * - Ahead of the lookup
     - Normal
     - Lockstep
   * - nothing waiting
     - 0
     - 2
   * - a waiting lookup
     - 0
     - 1

Without contention the copy is therefore still in the table when it is
fetched, and the first-pass and retry latencies stay 9 and 19 cycles. ``make
grade-late-copy`` checks both tables. With the copy delayed by one more cycle,
every locked run and the copy search of ``derivative/7200/copy_search_tb.patch``
pass at 0.9 ns, and without the copy-valid wait the copy search fails on
``copy_before_fetch``. A monitor that only simulation reads
(``derivative/7200/copy_margin.patch``) then gives, over the copy search, the
least margin between the cycle in which a read's copy reaches the slot table
and the cycle in which the egress first checks it, by mode and by what was
ahead of its lookup. Each entry of the table above must be reached and never
undercut. The copy races of the locked bench place their changes for release
2.1's edges and stop a cycle short of the latest copy: with the copy delayed,
their first hold comes at 2 cycles in normal mode and 4 in lockstep. ``make
grade-late-copy-hold`` delays the copy 12 cycles, past both margins, and the
hold then rises in every mode with no stale copy taken.

A lookup accepted in the cycle after a lookup that waits for changes waits in
the skid entry. The lookup register is ready again one cycle before the first
lookup's copy is written, which is at most A + 12 for a second lookup
accepted at A, so the second copy is written at most 12 + 13 = 25 cycles
after its acceptance. At the shortest DFI latency that is up to 11 cycles
after its fetch in normal mode and 10 in lockstep. The copy-valid bit then
raises the hold until the copy is written, and the return and every return
behind it are delayed by as many cycles. The read still decodes with its own
copy. This is the one case in which a copy is late without a fault. It needs
two lookups in consecutive cycles, the first waiting for a change to its
region, and is contention in the sense of the latency bounds. The bound of 25
cycles is not reached: in the copy search of ``make grade-late-copy`` the
latest copy through the skid entry came at A + 16 in both modes, at most one
cycle after its check.

Read return
-----------

The read-return register, its skid entry and the hold behave as in release
2.1, cycle for cycle, and only their form changes. ``rr_ready`` reaches the
enables of the clock gates of the return register, ``rr_valid``, the skid
entry and ``skid_valid``, and the ``sent_ready`` register, and no other
logic:

.. list-table:: Read-return registers
   :header-rows: 1
   :widths: 26 36 38

   * - Register
     - Gate enable
     - Value loaded
   * - ``rr_data``, ``rr_id``, ``rr_status``, ``rr_slot``, ``rr_last``,
       ``rr_pair``
     - ``rr_free`` and a return due (skid entry full or a verdict leaving
       the lanes)
     - the skid entry if it is full, else the new return
   * - ``rr_valid``
     - ``rr_free``
     - skid entry full or a new return
   * - skid entry
     - a new return while ``rr_free`` is low
     - the new return
   * - ``skid_valid``
     - full and ``rr_free``, or empty and a new return while ``rr_free`` is
       low
     - its inverse
   * - ``sent_valid``, ``sent_ready``, ``sent_slot``, ``sent_last``,
       ``sent_pair``
     - ``rr_valid`` or ``sent_valid``
     - ``rr_valid``, ``rr_ready`` and the return's slot, last flag and mode

The hold is ``skid_valid`` or a register of the other causes (the update
queue low, a late copy), which is the value that release 2.1's hold register
took. A read's slots are freed from the sent register one edge after its last
return is taken, and the slot check of ``lk_ready`` sees the freed slot at
that edge. ``lk_ready`` therefore rises at the same edge as in release 2.1,
and the slot turnover stays D + 11 cycles in normal mode and D + 12 in
lockstep (Rate against arrival time and retry share).

Resets
------

``lk_ready`` must be low in the cycle after the first edge that samples
``mrst_n`` low (Bracer-ECC interface, section Resets), and a register can
fall there only from the pin itself. ``mrst_n`` therefore reaches the D input
of ``lk_ready_q`` through one AND gate, besides the reset register. This is
the one piece of logic between an ``mclk`` input and a register. ``mrst_n``
kept 286.4 ps of setup in release 2.1 (run spare-1), which leaves room at 0.9
ns for the gate and the route from its pin on the south edge to the lookup
pins on the west edge. The last lookup can thus be accepted at the first edge
that samples ``mrst_n`` low, before the internal reset is active, and it is
dropped with every other read. The port register, the skid entry and the
sent register are cleared or masked by the internal reset, and every other
reset rule of section Resets holds as written.

Results
-------

The patched copy (``make grade-src GRADE_RTL_PATCHES=derivative/7200/ports.patch``)
was run with ``signoff run signoff/bracer_ecc_7200.toml --only
lock,design,bench,coverage,mutants``, with ``make grade-bench-1ns``, which
runs the same twelve runs with ``+period_ns=1``, and with ``make
check-xprop`` on the patched RTL:

.. list-table:: Results of the port patch
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 0.9 ns
     - 1.0 ns
   * - ``read_gbps``, normal and lockstep workloads
     - 71.11, 71.11
     - 64.00, 64.00
   * - ``first_pass_cycles``, ``retry_cycles``
     - 9, 19
     - 9, 19
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - coverage, lines and branches
     - 100%, 100%
     -
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     -
   * - four-state check
     - pass
     -

The locked testbench reaches the skid entry of the lookup once, in its
configuration run, and never holds a later queue entry back for it, and none
of its runs offers a burst in the first cycle after ``mrst_n`` rises. A lookup
that waits in the skid entry with the wrong set of changes, a later entry
written before its read, a configuration change that ignores a lookup in the
port register, and a burst taken in that first cycle each pass every locked
run. Four runs of the bench patch ``derivative/7200/ports_tb.patch`` aim at
these cases (``make grade-ports-bench``), and each of the four mutants fails
one of them (``make grade-ports-mutants``).
The history model checks the port register and the skid entry (section
Protocol models): with the hold-back of later changes switched off, or the
wait set taken afresh when the lookup leaves the skid entry, it finds a copy
with a change queued after the acceptance.


Layout at 0.9 ns
================

Release 3.0 is laid out by release 2.1's flow in its own folder (``make
grade``, ``build/7200``), with the floorplan, pins and M9 straps of release
1.3's abstract, the spare groups fixed after the taps, the power grid,
placement, clock tree, routing, repair, leakage recovery, decap fill and the
GDS. Its settings differ from release 2.1's in six places.

.. list-table:: Settings of release 3.0 that differ from release 2.1's
   :header-rows: 1
   :widths: 26 30 44

   * - Setting
     - Value
     - Reason
   * - constraints
     - ``flow/sdc/7200``, ``mclk_period`` 900 ps
     - The ``mclk`` period and the crossing bound of one ``mclk`` period are
       both set from this one variable in each mode. Port budgets stay in ps.
   * - leakage price in synthesis
     - 0.2
     - Without a price, synthesis at 0.9 ns mapped 14,006 cells to SLVT.
   * - SLVT in layout
     - barred
     - Placement repair otherwise takes SLVT wherever it gains, 1,759 cells
       on the placed trial and 4,640 after routing. Barred, it closed every
       path with LVT cells.
   * - clock of the memories
     - four buffers below the root
     - At two, the memories were clocked about 200 ps ahead of the registers
       that drive their addresses, and with SLVT barred routing ended at
       -24.5 ps.
   * - m5 straps of the core grid
     - 2.7 um pitch
     - At 5.4 um the strips between the history memory columns kept one m5
       pair, since the memories' own grid takes the next, and their rails
       ran up to 5 um to it. Two tree buffers at the end of such a rail read
       2.00% of VSS drop. At 2.7 um the worst drop is 1.42%.
   * - ``hclk`` spares
     - every group within 50 um of an ``hclk`` register of a quick placement
     - The groups are chosen from this netlist's own ``hclk`` registers, not
       from fixed regions. The quick placement has no timing, and registers
       moved up to 113 um from it in the real placement.

The trial at placement comes before the clock tree (``make grade-trial``). It
times the placed database at SS with ideal clocks, scan flops, clock gates,
OCV and uncertainty, in both modes, and reports every port group, the stages
of the paths within 100 ps, the threshold voltage mix and the leakage at SS.
The layout goes on to the clock tree at -10 ps or better with SLVT near 1% of
the instances. Otherwise the RTL is retimed at the stage that the trial names.

The spare groups, their mix and the 20 um reach are release 2.1's. The
``hclk`` types are judged at every register that the layout's ``hclk`` net
reaches through its tree and gates, on the placed and the final layout
(``make grade-check-spares``).

Leakage recovery keeps the band of release 2.1, 4 ps above the worst setup
slack that the layout's timer reads, with the same kept cells. The band holds
because sign-off reads the worst path of this layout well above the layout's
timer (run grade-1).

Sign-off runs the workload at the period of the constraints, so its power and
IR drop are at 0.9 ns. The locked power bench of ``make check-idle-power``
runs ``mclk`` at 1.0 ns, so release 3.0's idle ratio is measured at 1.0 GHz.
It lies above the ratio at 1.11 GHz, since idle clock power and full load
scale alike with the clock and leakage does not. Standard-cell leakage at SS,
spares included, must stay at or below 0.60 mW (``make check-leakage``), and
leakage at TT with the memories at or below 2.45 mW (sign-off).


Releases
========

Release 1.0 is the layout built by the flow from the frozen RTL. Its RTL,
testbench and layout scripts are not changed afterwards, so ``make`` still
rebuilds its database exactly. Later fixes are ECOs on that routed database.
The four-lane releases are laid out again by their own flows for a fix, with
the fix as a patch on their RTL, and a replaced release is rebuilt at its own
commit.
A release that changes only the writers of the hand-off views keeps its
layout, and the views of every layout are rewritten by the current writers.

An ECO keeps its RTL and testbench changes as patches under ``eco/NAME/``,
which ``make`` applies to a copy under ``build/eco/NAME/src``. The copy is
synthesized with the release's script for the equivalence checks. A scripted
stage adds and connects the new cells by name in a copy of the routed
database, places them on free sites next to the logic that they serve with
every start cell locked, stitches new registers into a chain of their own
clock, and reroutes only the nets that changed. Fill, GDS and the hand-off
views follow as for the release. An ECO that leaves the function alone, as
release 1.3's does, has no patches. Its folder holds its settings, it changes
cells in place, and its final netlist is proved equal to that of the layout
it starts from. Each ECO has its own sign-off configuration
with the same locked limits, a ``[frozen]`` table whose start is the
release's routed layout, and goals on the cells that it adds, moves, removes
and resizes.

.. list-table:: Releases
   :header-rows: 1
   :widths: 12 30 58

   * - Release
     - Built by
     - Content
   * - 1.0
     - ``make final gds views``
     - the frozen RTL, configuration ``signoff/bracer_ecc.toml``
   * - 1.1
     - ``make eco``
     - release 1.0 with the ECO ``eco/lost-irq/``: the log-overflow count
       widened to two bits (see Clocks), configuration
       ``signoff/bracer_ecc_eco1.toml``, 11 cells added
   * - 1.2
     - ``make eco``
     - release 1.1's layout, unchanged, with hand-off views that a parent
       can use: a LEF with every pin and supply strap clear of the
       obstructions, and Liberty views of ``shift`` beside those of
       ``func`` (``views/eco1/``, checked by ``make check-parent``)
   * - 1.3
     - ``make eco-leakage``
     - release 1.2's layout with leakage recovery (see Clock gating and
       power): cells swapped to a higher Vt in their own footprint and
       surplus hold cells taken off the lookup stems, configuration
       ``signoff/bracer_ecc_eco2.toml``, views in ``views/eco2/``
   * - 2.0
     - ``make derivative``
     - the four-lane derivative for DDR5-6400 (see Four-lane derivative),
       laid out again from the RTL in release 1.3's outline, configuration
       ``signoff/bracer_ecc_6400.toml``, views in ``views/6400/``
   * - 1.4
     - ``make eco-later``
     - release 1.3's layout with the ECO ``eco/later-change/``: a change
       queued after a lookup's acceptance waits until the lookup has read
       (see Error history), configuration ``signoff/bracer_ecc_eco3.toml``,
       views in ``views/eco3/``
   * - 2.1
     - ``make spare`` at commit c7639e9
     - release 2.0's RTL laid out again with spare cells and decap fill (see
       Spare cells and decap fill)
   * - 2.2
     - ``make spare``
     - release 2.1's flow on release 2.0's RTL with the RTL patch of
       ``eco/later-change/``, configuration
       ``signoff/bracer_ecc_6400_spare.toml``, views in ``views/6400-spare/``
   * - 3.0
     - ``make grade`` at commit 84ba6c0
     - the four-lane block at 0.9 ns for DDR5-7200, with port registers (see
       Port registers at 0.9 ns and Layout at 0.9 ns), release 2.1's spares
       and fill
   * - 3.1
     - ``make grade``
     - release 3.0 with ``derivative/7200/later_change.patch`` (see Error
       history), laid out again by the same flow, configuration
       ``signoff/bracer_ecc_7200.toml``, views in ``views/7200/``
