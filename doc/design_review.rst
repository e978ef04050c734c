========================
Bracer-ECC design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through it in one class of fault (ordinary operation, limits and mode changes,
budgets), recomputed its budgets and reported only faults shown by a failing
case (DR-1 to DR-13). A second review of the same kind, by reading alone,
found five more cases (R2-1 to R2-5). Every case held for the plan, and the
specification now contains each fix.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - History changes were computed from the lookup-time copy. Four reads to
       one region with device 3 failing each wrote (3, 1), so the count ended
       at 1, not 4, and a lookup made while a write waited read the old word.
     - serious
     - Queue changes, not words, merged by region and applied as
       read-modify-writes. A lookup to a region with a queued change waits
       for it.
     - bench run for DR-1 (reads streamed to one region, confidence checked
       after each verdict through the log), history Murphi model
   * - DR-2
     - A clean first lockstep half left before the read's verdict. When the
       second half then failed, the retry returned the first half again, so
       one ID returned three times. A failed first half let the second leave
       first.
     - serious
     - A verdict per half. A failed first half holds back the second and both
       are retried. A failed second half is retried alone.
     - bench run for DR-2 (each half failing, count and order per ID),
       read-protocol Murphi model
   * - DR-3
     - ``rr_ready`` fell as the issue point read backlog burst X. The hold
       stopped the lane input register after the pointer had passed X, so X
       never returned, its slot stayed taken, and after 64 lookups
       ``lk_ready`` stayed low for good.
     - serious
     - A retry-buffer read counts only when the lane input register loads
       it, and is repeated after a hold.
     - bench backpressure run (ends with every slot free), read-protocol
       Murphi model
   * - DR-4
     - With a failed unmarked device and every read to one rank, the
       single-port table took a lookup read every cycle, the queue filled,
       and the registered ``lk_ready`` let two changes be lost.
     - minor
     - Merging queue, no change once a region shows the device at confidence
       15, ``lk_ready`` low while the queue is low (see R2-4).
     - bench run for DR-4 (full rate to one rank, no change lost, throughput
       recorded)
   * - DR-5
     - The kit's 256x32 model ORs each write into the word, so changing the
       suspect from device 4 to 3 stored 7.
     - minor
     - Own models of both macros from their Liberty pins, with plain writes.
     - bench case overwriting a history word with one that clears bits
   * - DR-6
     - Ten retry macros do not divide into four lanes. R2 feeds lanes 0 and
       1, and R7 lanes 2 and 3.
     - minor
     - R2 and R7 face the channels at the lane 0/1 and 2/3 boundaries.
     - floorplan run: congestion map and layout picture at those channels
   * - DR-7
     - With a DFI latency of 40 cycles and ``mrst_n`` low for 16, bursts of
       reads from before the reset took new lookups, and every later read
       returned under the wrong ID.
     - serious
     - Bursts arrive 8 to 64 cycles after their lookup, ``mrst_n`` lasts at
       least 64 cycles, and bursts during reset are ignored.
     - bench reset run (``mclk`` reset in mid-traffic at 64-cycle DFI
       latency, access in the first cycle after)
   * - DR-8
     - The retry erasure set had no bound: a suspect equal to the mark
       repeated an erasure, a mark and a suspect in normal mode left no check
       symbol, and lockstep could reach three erasures.
     - serious
     - Marks plus at most one suspect, never repeated, at most two. Lockstep
       takes the suspect of higher confidence. Normal mode with a mark
       poisons instead of retrying.
     - model and bench cases for each of the three
   * - DR-9
     - A lookup accepted in the cycle a mode change took effect was decoded
       in the new mode, because the registered ``lk_ready`` was still high.
     - serious
     - A change takes effect only after ``lk_ready`` has been low a whole
       cycle and every slot is free.
     - bench configuration run (a lookup offered every cycle), read-protocol
       Murphi model
   * - DR-10
     - Subchannel 0's burst lived only in its retry macro, which can be read
       only after the write, so back-to-back lockstep pairs returned at edge
       11.
     - serious
     - The ingress holds subchannel 0's burst and the odd beat pairs in
       flops. The retry macros are off the first-pass path.
     - bench latency run in lockstep, ``first_pass_cycles``
   * - DR-11
     - With three lanes a pair issued as 3, 3 and 2 units, returning at edge
       11, and 42.7 GB/s fell below the channel's 44.8.
     - serious
     - Partial syndromes before the lane input register (first pass in 8
       edges). Four lanes are built, and three are not.
     - placed timing of the lane input path. Latency and throughput runs at
       three lanes are not needed while three are not built.
   * - DR-12
     - The Forney stage had three positions, and a normal-mode retry with a
       mark (mark 4, suspect 7 in both codewords of a lane) needed four.
     - serious
     - That retry is removed (DR-8). Three positions in lockstep, one per
       RS(10,8) codeword.
     - model and bench cases: normal mode with a mark and one more error is
       poisoned, lockstep with a mark, the suspect and one more error is
       corrected on retry
   * - DR-13
     - Two rows of four 256x32 macros in a 40 um west column left about 880
       um2 against 1,300 um2 of slot-table flops.
     - minor
     - The column is about 70 um wide, with halos sized for pin access and
       hold buffers.
     - floorplan check of utilization and keep-outs, placed layout picture
   * - R2-1
     - The history tables start random. A stored suspect 12 was erased on a
       retry, a two-error codeword with S1 = alpha^12 S0 then passed its one
       remaining check, and the read returned as corrected with erasure with
       both errors in it.
     - serious
     - All tables are cleared after every ``mclk`` reset while ``lk_ready``
       is low. Confidence 0 means no suspect. A device above 9 is never
       erased.
     - gate-level runs from random memory contents, model case with a stored
       suspect above 9, bench reset run
   * - R2-2
     - In lockstep with device 3 of subchannel 0 marked, the history still
       named device 3 at full confidence and won the suspect choice, so the
       retry that would erase 3 and 17 and correct the third error was not
       made.
     - serious
     - No history change for marked devices. A marked suspect counts as
       empty before the two tables are compared.
     - model case and bench run for R2-2
   * - R2-3
     - In lockstep with no mark, the first half failed and the second was
       corrected with two errors. Both were retried with the suspect erased,
       which left room for one error, so the second half was poisoned too.
     - serious
     - On a retry a half that passed its first pass keeps its first-pass
       erasures. Only a failed half gets the suspect.
     - model case and bench run for R2-3
   * - R2-4
     - 64 lookups to different regions of one rank, each read with one
       corrected symbol, queued a change per cycle against one write every two
       cycles. Dropping ``lk_ready`` at three free entries could not stop the
       reads already accepted, and the queue overflowed.
     - serious
     - The low-queue signal also raises the lane hold, and entries are kept
       free for every change that can still arrive after it.
     - bench run for R2-4 (64 lookups, no change lost), history Murphi model
   * - R2-5
     - With ``rr_ready`` low the hold had shut every lane stage's clock gate.
       During ``mrst_n`` the stage valids got no edge and kept their units,
       which reached the egress after the reset.
     - serious
     - Every clock-gate enable is forced on while its domain's reset is
       active.
     - bench reset run with full lanes and ``rr_ready`` low throughout the
       reset
