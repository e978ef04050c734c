====================
Bracer-ECC interface
====================

``bracer_ecc`` has two clock domains. The read path (DFI read data, lookup and
read return) runs on ``mclk``. The AHB-Lite register slave and the interrupt
run on ``hclk``, which is asynchronous to ``mclk``. A transfer on a
valid/ready pair takes place at a rising edge of its clock at which both
signals are high. The code, the data layout of ``dfi_rddata`` and ``rr_data``,
the decoding and retry rules and the latency bounds are given in the
Bracer-ECC specification.

Releases 1.4, 2.2 and 3.1 behave at the ports as releases 1.3, 2.1 and 3.0
with one exception. In them a history change queued after a lookup's
acceptance stays out of the lookup's copy as section Where requests meet
states, while in releases 1.3, 2.1 and 3.0 such a change can reach the copy
of a lockstep lookup without merging into an earlier entry.


Ports
=====

The ports are listed in the order of the module header. Budgets are the
outside delay at the port in ``func``, counted from the mean clock arrival at
the block's registers, with a minimum of 0 in every case. In ``shift`` mode
every port has an outside delay of 0 to 4 ns, 40% of the 10 ns shift
period.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 8 16 47

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``mclk``
     - in
     - 1
     -
     -
     - read-path clock, 1.0 GHz
   * - ``hclk``
     - in
     - 1
     -
     -
     - AHB clock, 500 MHz
   * - ``mrst_n``
     - in
     - 1
     - ``mclk``
     - in 500 ps
     - synchronous reset of the ``mclk`` domain, active low
   * - ``hrst_n``
     - in
     - 1
     - ``hclk``
     - in 1000 ps
     - synchronous reset of the ``hclk`` domain and of the AHB bus, active low
   * - ``dfi_rddata``
     - in
     - 640
     - ``mclk``
     - in 550 ps
     - one BL16 burst of one subchannel
   * - ``dfi_rddata_valid``
     - in
     - 1
     - ``mclk``
     - in 550 ps
     - a burst is present in this cycle
   * - ``lk_valid``
     - in
     - 1
     - ``mclk``
     - in 400 ps
     - a lookup is offered
   * - ``lk_data``
     - in
     - 32
     - ``mclk``
     - in 400 ps
     - lookup fields, see Lookup
   * - ``lk_ready``
     - out
     - 1
     - ``mclk``
     - out 400 ps
     - a lookup can be accepted. A register output.
   * - ``rr_valid``
     - out
     - 1
     - ``mclk``
     - out 450 ps
     - a return is offered. A register output.
   * - ``rr_data``
     - out
     - 512
     - ``mclk``
     - out 450 ps
     - 64 bytes of corrected data. A register output.
   * - ``rr_id``
     - out
     - 14
     - ``mclk``
     - out 450 ps
     - the lookup's ID. A register output.
   * - ``rr_status``
     - out
     - 2
     - ``mclk``
     - out 450 ps
     - status code of the return. A register output.
   * - ``rr_ready``
     - in
     - 1
     - ``mclk``
     - in 450 ps
     - the fabric takes the return
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - in 800 ps
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - in 800 ps
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - in 800 ps
     - transfer type. Only NONSEQ and SEQ (bit 1 set) start a transfer.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - in 800 ps
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - in 800 ps
     - ignored, every access is a word access
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - in 800 ps
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - in 800 ps
     - the bus's ready. An address phase is taken only while it is high.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - out 800 ps
     - the slave's ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - out 800 ps
     - always 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - out 800 ps
     - read data
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - out 800 ps
     - interrupt, active high. A register output.
   * - ``scan_en``
     - in
     - 1
     - ``mclk``
     - in 4 ns (scan)
     - 0 in functional operation. Under the tester, 1 selects the scan path
       and opens every clock gate, and 0 captures.
   * - ``scan_in``
     - in
     - 16
     - chain's
     - in 500 ps, [15] in 1000 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain's
     - out 500 ps, [15] out 800 ps
     - scan chain outputs, low in the RTL

Chains 0 to 14 hold the ``mclk`` flops and chain 15 the ``hclk`` flops, and
each chain's ``scan_in`` and ``scan_out`` bits take its clock. The reset
budgets and the ``scan_in`` budgets are half their clock's period. The AHB
budgets, ``irq`` and ``scan_out[15]`` have 40% of the ``hclk`` period, and
``scan_out[0]`` to ``scan_out[14]`` half the ``mclk`` period. ``scan_en`` is
held at 0 in functional operation and has no functional budget.

Under the tester both clocks run at 100 MHz, and every port, ``scan_en``
included, has 4 ns of the 10 ns cycle outside the block. ``scan_en`` may
therefore change once in every tester cycle, 4 ns or less after the clock
edge, and the next edge shifts or captures as it then selects. This holds for
the ``hclk`` flops of chain 15 as well, counted from the same tester edge.


Read path
=========

Lookup
------

A lookup is sent when the scheduler issues the read command. ``lk_valid`` may
rise and fall at any time, and the block does not require it to stay high
until accepted. ``lk_data`` may change in any cycle, and each cycle's offer
stands alone.

.. list-table:: lk_data
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ID
     - returned on ``rr_id``. The block does not check IDs, so two open reads
       may share one.
   * - 21:14
     - region
     - row region, the history table's address
   * - 24:22
     - table
     - ``4 * subchannel + rank``. In lockstep mode bits 23:22 give the rank
       and bit 24 is ignored.
   * - 31:25
     - reserved
     - must be 0. A lookup with any of them set is accepted and decoded
       normally, and logged as protocol event 1.

The read is decoded in the mode applied when its lookup was accepted.

``lk_ready`` is low in each of these cases:

* in every cycle after the first ``mclk`` edge that samples ``mrst_n`` low,
  and after the reset until the history tables are cleared and the
  configuration is applied (see Resets),
* while a configuration change drains,
* while the retry-buffer slots that a lookup in the applied mode needs are not
  free,
* while the history update queue is low,
* while an accepted lookup waits for the changes to its region that were
  queued when it was accepted (see Where requests meet).

The fabric must not rely on ``lk_ready`` being high in any cycle.

In release 3.0, ``lk_valid`` and ``lk_data`` are registered at every edge, and
``lk_ready`` is a register loaded from registers alone. The value of
``lk_ready`` in the cycle that ends at edge ``n + 1`` therefore takes account of
the lookups accepted up to edge ``n - 1``, one edge fewer than in release 2.1,
so one more lookup can be accepted after a lookup that lowers it. For a
lookup accepted at edge ``A`` that waits for changes, ``lk_ready`` can be high
in the cycle that ends at ``A + 1`` and is low from the cycle that ends at
``A + 2``. The slot condition counts the lookup accepted at the edge before as
well, so ``lk_ready`` falls when the slots of the next lookup but one are not
free. A lookup is handled inside the block from the edge after its acceptance,
one cycle later than in release 2.1. This moves its history copy (see Where
requests meet) and the log entry and count of a lookup with reserved bits by
one cycle, and nothing else at the ports.

DFI read data
-------------

The PHY delivers at most one burst per cycle, with ``dfi_rddata_valid`` high
for one cycle, and cannot be stalled. The bursts of accepted lookups must
arrive in lookup order, one for each normal lookup and two for each lockstep
lookup, subchannel 0 first and subchannel 1 in the very next cycle. Every
burst must be captured between 8 and 64 cycles after its lookup was accepted:
for a lookup accepted at edge ``A`` the burst's ``dfi_rddata_valid`` is high in
the cycle that ends at edge ``A + k``, with 8 <= k <= 64. Bursts that break
these rules are not supported, with the one exception below.

A burst that arrives while no accepted lookup is waiting for a burst is
dropped. It is logged as protocol event 0, and it counts in CNT_DROP.

Read return
-----------

A normal read returns once and a lockstep read twice, both times with the
lookup's ID. ``rr_valid`` does not wait for ``rr_ready``. While ``rr_valid``
is high and ``rr_ready`` low, ``rr_valid``, ``rr_data``, ``rr_id`` and
``rr_status`` stay unchanged, except across a reset of ``mclk``. The fabric
may drive ``rr_ready`` low for any time. The block then keeps accepting
bursts, and lookups as long as it has room.

.. list-table:: rr_status
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Status
     - Meaning
   * - 0
     - clean
     - every syndrome of every codeword was zero, and nothing was changed
   * - 1
     - corrected
     - at least one codeword was corrected, none with erasures, and none
       failed
   * - 2
     - corrected with erasure
     - at least one codeword was corrected with erasures (marks or the
       suspect), and none failed
   * - 3
     - poisoned
     - at least one codeword failed. Its data symbols are returned as
       received, and the others as decoded.

The data and status of a retried return come from the retry pass.

In release 3.0, ``rr_ready`` is registered, and a read's slots are freed from
that register one edge after its last return is taken. The block takes this
into account when it forms ``lk_ready``, and the returns, their timing and the
rate are those of release 2.1.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - a lookup and a queued history change on one region
     - The lookup is accepted, then waits with ``lk_ready`` low until the
       changes queued for its table and region at its acceptance are
       written, and its copy includes them. A change queued after the
       acceptance is not waited for and is not in the copy, unless it
       merges into an entry queued before the acceptance and not yet
       started, in which case the copy includes it. The copy
       reaches the read at most 13 cycles after acceptance in release 2.1
       and 14 in release 3.0. A lookup accepted two or more cycles after a
       return was first offered on ``rr_valid`` sees that return's change.
       Apart from such a merge, a lookup accepted at or before the edge that
       forms a return's verdict never sees its change. With ``rr_ready``
       high that is the edge before the cycle in which the return is first
       offered.
   * - two lookups accepted in consecutive cycles, the first waiting for
       changes (release 3.0)
     - The second lookup's slots are taken at once, so its bursts are
       matched as usual. It waits in the block until the first has read
       its history, then waits for the changes to its own region that were
       queued when it was accepted. Its copy reaches the read at most 25
       cycles after its acceptance, and if that is after the return's
       verdict needs it, the lanes hold until it arrives, delaying this
       return and those behind it.
   * - several reads of one region in flight, with changes of different
       devices or outcomes
     - Every change is applied, but the order of changes of different kinds
       is free, so the stored word is not specified (see History word).
   * - a retry, backlog and a new burst in one cycle
     - The retry goes into the lanes first, then the oldest backlog burst,
       then the new burst. Each waits in its slot meanwhile, and none is
       lost.
   * - returns of different IDs
     - Returns leave in the order in which their reads' last bursts arrived,
       except that a retried read leaves later and may be overtaken by any
       later read.
   * - the two returns of a lockstep read
     - Both carry the same ID. The first (even beat pairs) always leaves
       before the second (odd beat pairs), and neither leaves twice. Returns
       of other reads come between them only when this read or one of them
       is retried. Each return has its own status.
   * - a configuration write during traffic
     - The AHB write completes at once and STATUS[0] reads 1. The ``mclk``
       domain then drops ``lk_ready``, waits until ``lk_ready`` has been low
       for a whole cycle and every accepted read has returned and been
       taken, applies the new values and clears STATUS[0]. Reads accepted
       before ``lk_ready`` fell are decoded with the old values, later ones
       with the new. With ``rr_ready`` held low the change waits. A write
       made while a change is pending is sent after it, as a second change.
   * - a lookup and a mode or mark change in the same cycle
     - Cannot occur. A change takes effect only after ``lk_ready`` has been
       low for a whole cycle, so no lookup is accepted in its cycle.
   * - a DFI burst with no open lookup
     - Dropped, logged as protocol event 0, and counted in CNT_DROP.
       IRQ_STATUS[3] is set. Open reads are not affected.
   * - a burst during a reset of ``mclk``
     - Ignored, and nothing is logged (see Resets).
   * - two or more log entries in one ``mclk`` cycle
     - The entry waiting from the cycle before goes first, then a history
       write, a read verdict, a dropped burst and a lookup with reserved
       bits. The first is written, the second waits one cycle in a holding
       register, and any further entry is lost and sets IRQ_STATUS[4].
   * - an AHB access during either reset, or an access in the first cycle
       after either reset
     - See Resets.


Registers
=========

The AHB-Lite slave answers every transfer with zero wait states and OKAY.
``ahb_hsize`` is ignored and every access is a 32-bit access. The slave
decodes ``ahb_haddr[11:2]`` and ignores ``ahb_haddr[1:0]``. An offset not in
the table reads 0 and ignores writes, reserved bits read 0, and writes to
read-only registers are ignored. Configuration registers (CTRL and MARK) hold
the ``hclk`` shadow, which the ``mclk`` domain applies as described above.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 48 16

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] block identifier
     - 0xBEC0_0001
   * - 0x004
     - CTRL
     - RW
     - [0] lockstep mode, [7:4] ``conf_min``, the least confidence that names
       a suspect
     - lockstep 0, ``conf_min`` 1
   * - 0x008
     - STATUS
     - RO
     - [0] configuration pending (written, not yet applied), [1] ``mclk``
       domain ready (out of reset, tables cleared, configuration reloaded
       after the reset), and stays 1 while a later change drains, [2] applied
       lockstep mode
     - 0
   * - 0x010 + 4t
     - MARK t, t = 0 to 7
     - RW
     - [4] valid, [3:0] device. A device above 9 counts as no mark.
     - 0
   * - 0x030
     - CE_THRESH
     - RW
     - [15:0] threshold for IRQ_STATUS[1]
     - 0xFFFF
   * - 0x034
     - IRQ_STATUS
     - RO, W1C
     - [0] log not empty (RO, a level), [1] corrected count reached
       CE_THRESH, [2] a poisoned return, [3] a protocol event, [4] log
       overflow. Bits 4:1 are cleared by writing 1.
     - 0
   * - 0x038
     - IRQ_ENABLE
     - RW
     - [4:0] enable of each IRQ_STATUS bit
     - 0
   * - 0x040
     - LOG_LEVEL
     - RO
     - [3:0] entries waiting, 0 to 8
     - 0
   * - 0x044
     - LOG_DATA0
     - RO
     - word 0 of the oldest entry, 0 when the log is empty
     - 0
   * - 0x048
     - LOG_DATA1
     - RO
     - word 1 of the oldest entry, 0 when the log is empty
     - 0
   * - 0x04C
     - LOG_POP
     - WO
     - any write removes the oldest entry, if there is one. Reads 0.
     -
   * - 0x050
     - CNT_CE
     - RO
     - [15:0] returns with status 1 or 2
     - 0
   * - 0x054
     - CNT_UE
     - RO
     - [15:0] returns with status 3
     - 0
   * - 0x058
     - CNT_RETRY
     - RO
     - [15:0] reads retried, one for each read however many halves
     - 0
   * - 0x05C
     - CNT_DROP
     - RO
     - [15:0] protocol events, both kinds
     - 0

STATUS, the counters and the log are kept in the ``mclk`` domain and seen
through the crossings, so an AHB read shows an ``mclk`` event no more than 6
``hclk`` cycles after it. A return counts when its verdict is formed, at the
latest in the cycle in which it is first offered, and a retry when it is
decided. The counters wrap, are never cleared by software, and are reset only
by ``mrst_n``. CNT_CE and CNT_UE count each return, so a lockstep read can
count twice.

IRQ_STATUS[1] is set when CNT_CE, as ``hclk`` sees it, moves from below
CE_THRESH to at or above it. IRQ_STATUS[2] and [3] are set when ``hclk`` sees
CNT_UE and CNT_DROP advance. A counter's restart at an ``mclk`` reset, and its
first reading after an ``hclk`` reset, set none of IRQ_STATUS[3:1], and an
event in the last 6 ``hclk`` cycles before an ``mclk`` reset may set none.
IRQ_STATUS[4] is set when a log entry is lost, for every loss and also for
losses in consecutive ``mclk`` cycles, within the same 6 ``hclk`` cycles.
Release 1.0 can leave it unset when two losses come within one ``hclk`` period;
release 1.1 corrects this.
``irq`` is high when any IRQ_STATUS bit is set together with its IRQ_ENABLE
bit. It is a register, so it follows a change one ``hclk`` cycle later.


Error log
=========

The log is a FIFO of eight 64-bit entries from the ``mclk`` domain to the
``hclk`` domain. Software reads LOG_DATA0 and LOG_DATA1 and then writes
LOG_POP. At most one entry is written per ``mclk`` cycle, and entries leave in
the order written. The kind is in word 0, bits 31:30, and unlisted bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Kind
     - Word
     - Bits
     - Field
   * - 0, read verdict
     - 0
     - 13:0
     - ID
   * -
     - 0
     - 15:14
     - status (1, 2 or 3)
   * -
     - 0
     - 18:16
     - table ``t`` (in lockstep, the rank ``r``)
   * -
     - 0
     - 26:19
     - region
   * -
     - 0
     - 27
     - the return was decoded again on a retry pass
   * -
     - 1
     - 19:0
     - corrected positions, OR'ed over the return's codewords. In normal mode
       bit ``d`` is device ``d`` (bits 9:0). In lockstep bit ``p`` is position
       ``p``. A position counts as corrected where the decoder changed its
       symbol, so an erased symbol that was already right does not.
   * - 1, history write
     - 0
     - 18:16
     - table
   * -
     - 0
     - 26:19
     - region
   * -
     - 1
     - 7:0
     - the word written
   * - 2, protocol event
     - 0
     - 1:0
     - event: 0 a burst with no open lookup, 1 a lookup with reserved bits set
   * -
     - 0
     - 15:2
     - the lookup's ID for event 1, else 0

A read-verdict entry is written for every return whose status is not 0. A
history-write entry is written for every table write of the update queue, one
for a merged entry, even when the word does not change. The log does not stall
the read path. Every entry offered while the log is full is lost, the waiting
one included, and so is a third entry offered in one cycle (see Where requests
meet). A lost entry sets IRQ_STATUS[4]. The counters are exact in either case.


History word
============

Each history table holds 256 words of 32 bits, one per region.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - suspect
     - device 0 to 9 of the table's subchannel
   * - 7:4
     - confidence
     - 0 to 15, saturating. 0 means no suspect.
   * - 31:8
     -
     - written as 0, ignored on read

Every table is cleared to 0 after each reset of ``mclk``.

Changes
-------

A return's final verdict queues at most one change:

* Status 1 or 2: the corrected positions (see Error log), without the
  positions of marked devices, are mapped to devices. In normal mode a
  corrected symbol at device ``d`` of either codeword of any unit means device
  ``d`` of table ``t``. In lockstep position ``p`` below 10 means device ``p``
  of table ``r``, and ``p`` of 10 or more device ``p - 10`` of table ``4 + r``.
  The lowest position gives the change (table, region, device, corrected),
  unless the read's history copy of that table already shows that device at
  confidence 15. With no positions left there is no change.
* Status 3 after a retry whose suspect was device ``s`` of table ``u``: the
  change (``u``, region, ``s``, failed).
* Otherwise no change.

A change with the same table, region, device and outcome as a queued entry
that is not yet being applied is merged into it by raising its count ``n``
(up to 15). An entry with stored word (``s``, ``c``) is applied as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Change
     - Condition
     - New word (suspect, confidence)
   * - corrected ``d``
     - ``c`` = 0
     - (``d``, min(``n``, 15))
   * -
     - ``s`` = ``d``
     - (``d``, min(``c + n``, 15))
   * -
     - ``c`` > ``n``
     - (``s``, ``c - n``)
   * -
     - ``c`` = ``n``
     - (``s``, 0)
   * -
     - ``c`` < ``n``
     - (``d``, ``n - c``)
   * - failed ``d``
     - ``s`` = ``d``
     - (``s``, ``c - min(c, n)``)
   * -
     - otherwise
     - unchanged

The conditions are tried from the top. A merged entry gives the same word as
its changes applied one at a time. Changes of different kinds (device or
outcome) to one region do not commute, and a later change that merges into an
older entry moves ahead of a different change queued between them. For
example, from the word (2, 2) the changes corrected 5, failed 2 and corrected
5 give (5, 1) one at a time, but (2, 0) when the two corrected changes merge
and are applied first. The word after overlapping changes of different kinds
to one region therefore depends on the queue's timing, and only its format is
specified. No change is lost.


Resets
======

Let edge R be the first clock edge that samples a reset port low. The reset
takes effect at edge R + 1, because each port is registered once. The minimum
lengths, 64 ``mclk`` cycles for ``mrst_n`` and 8 ``hclk`` cycles for
``hrst_n``, are derived in the Bracer-ECC specification.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or register
     - ``mrst_n`` alone
     - ``hrst_n`` alone
   * - ``lk_ready``
     - low in every cycle after edge R. After the reset it stays low until
       the tables are cleared (256 cycles) and the configuration is
       reloaded, and rises within 300 cycles of ``mrst_n`` rising if
       ``hrst_n`` is high.
     - unaffected
   * - lookups
     - every read accepted at or before edge R is dropped, and never
       returns
     - unaffected
   * - ``dfi_rddata_valid``
     - ignored while ``mrst_n`` is low and in the first cycle after it
       rises. A burst after that with no open lookup is a protocol event.
     - unaffected
   * - ``rr_valid``
     - may stay high for the cycle after edge R, and a return taken then is
       complete. Low from the next cycle until new reads return.
     - unaffected
   * - ``ahb_hreadyout``
     - unaffected
     - low from the cycle after edge R until the reset has ended and the
       applied values have been read back into the shadow (or, with
       ``mclk`` in reset too, the reset values loaded)
   * - ``irq``
     - follows IRQ_STATUS, whose bit 0 clears with the log while the
       other bits keep their values
     - low from the cycle after edge R + 1, one cycle after
       ``ahb_hreadyout`` falls, because ``irq`` is a register. It stays low
       until enabled again (IRQ_STATUS and IRQ_ENABLE reset).
   * - CTRL, MARK
     - keep their values, which are applied again after the reset
     - read back from the applied values, so a write that was pending at
       the reset may or may not survive
   * - STATUS
     - [1] reads 0 until the ``mclk`` domain is ready again, [2] reads 0
       until the reload
     - reads the applied state after the read-back
   * - CE_THRESH, IRQ_ENABLE
     - unaffected
     - reset values
   * - counters
     - restart from 0
     - keep counting, and read the ``mclk`` counts again after the reset
   * - error log
     - emptied on both sides
     - emptied on both sides, and entries formed during the reset are lost

When both resets are applied together, every register takes its reset value
and the ``mclk`` domain applies those values after its clear. Resets count as
applied together when ``hrst_n`` falls at least 3 ``hclk`` cycles before
``mrst_n`` rises, or rises while ``mrst_n`` is low. If ``mrst_n`` rises
sooner, the ``mclk`` domain can apply the values held before the reset, and
the read-back returns them. An ``mrst_n`` that begins during the read-back
after ``hrst_n`` can give either outcome.

``hrst_n`` resets the AHB bus as well, so the master abandons any transfer in
progress when it falls. On a bus where ``ahb_hready`` follows
``ahb_hreadyout``, an access offered during an ``hclk`` reset, or in the first
cycle after it, waits in its address phase while ``ahb_hreadyout`` is low, and
then completes as it would at that time. A write then takes effect
after the read-back, and a read returns the read-back value. If the bus's
``ahb_hready`` is high while the block is in reset, the address phase is not
taken, and when ``ahb_hreadyout`` rises the transfer completes with a write
that has no effect or a read of 0. AHB accesses during an ``mclk`` reset are
served normally. A configuration write made then stays pending (STATUS[0]) and
is applied after the reset with the rest of the shadow.

A lookup offered in the first cycle after ``mrst_n`` rises is not accepted,
since ``lk_ready`` is still low. The first lookup is accepted only once
``lk_ready`` rises.
