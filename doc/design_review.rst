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

Later findings come from three sources. Writing the protocol models and the
reference model gave F1 to F3 and RM-1. A reading of the RTL across its unit
boundaries, at four lanes (commit 9e42571), gave M1 to M3. The three-lane
scheduler that DR-11 called for was built after both reviews (commit 4fa4633)
and was then read the same way across its unit boundaries, with random runs at
three and four lanes (T1 to T3).

The four-lane derivative of release 2.0 changes the architecture, so the plan's
derivative section was reviewed as the plan was, by a reviewer who was given
only the requirements, the specification and the interface (DR-14 and DR-15).
Once the derivative's specification was written, it was reviewed once more in
the same way, before its layout was signed off (D-1 to D-9).

Release 2.1 lays the derivative out again with spare-cell groups and decap
fill. Its plan was reviewed in the same way before the layout (DR-16 to
DR-18). The runs of release 2.1 that measure the derivative's rate claims
contradicted two of them (D-10 and D-11), and the specification was corrected.

Release 3.0 runs the four-lane block at 0.9 ns. Its plan was reviewed in the
same way before any RTL or layout work, with the release's locked limits and
the released records (DR-19 to DR-23, and six minor findings 3.0-a to 3.0-f).
Its trials, rate runs, RTL work, first sign-off, protocol model and port tests added 3.0-g to 3.0-n.

A sequence worked through the interface's rule for a lookup and a later history
change found that a lockstep lookup's copy could hold a change queued after its
acceptance in releases 1.3, 2.1 and 3.0 (H-1). Releases 1.4, 2.2 and 3.1 mend it.

Runs named ``+test=...`` are the testbench's runs, selected by that plusarg.
Model tests are those of the reference model, and the Murphi models run under
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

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
       read-modify-writes. A lookup waits for the changes to its region
       queued before it.
     - ``+test=review_history`` (DR-1 stream, confidence checked after each
       verdict through the log), history model
   * - DR-2
     - A clean first lockstep half left before the read's verdict. When the
       second half then failed, the retry returned the first half again, so
       one ID returned three times. A failed first half let the second leave
       first.
     - serious
     - A verdict per half. A failed first half holds back the second and both
       are retried. A failed second half is retried alone.
     - ``+test=review_retry`` (each half failing, count and order per ID),
       ``+test=backpressure``, read-protocol model
   * - DR-3
     - ``rr_ready`` fell as the issue point read backlog burst X. The hold
       stopped the lane input register after the pointer had passed X, so X
       never returned, its slot stayed taken, and after 64 lookups
       ``lk_ready`` stayed low for good.
     - serious
     - A retry-buffer read counts only when its data is loaded into the issue
       stage, and is repeated after a hold.
     - ``+test=backpressure`` (ends with all 64 slots free), read-protocol
       model
   * - DR-4
     - With a failed unmarked device and every read to one rank, the
       single-port table took a lookup read every cycle, the queue filled,
       and the registered ``lk_ready`` let two changes be lost.
     - minor
     - Merging queue, no change once a region shows the device at confidence
       15, ``lk_ready`` low while the queue is low (see R2-4).
     - ``+test=review_history`` (DR-4 stream, no change lost). Its throughput
       is not printed yet.
   * - DR-5
     - The kit's 256x32 model ORs each write into the word, so changing the
       suspect from device 4 to 3 stored 7.
     - minor
     - Own models of both macros from their Liberty pins, with plain writes.
     - ``+test=review_history`` (overwrite of a history word with one that
       clears bits)
   * - DR-6
     - Ten retry macros do not divide into four lanes. R2 feeds lanes 0 and
       1, and R7 lanes 2 and 3.
     - minor
     - With three lanes every lane reads every quarter. The macros stand in
       back-to-back pairs over the DFI bits they store, with their pins on
       the channels between pairs.
     - floorplan check and placed layout picture. Congestion at the
       channels is not checked yet (no routed run).
   * - DR-7
     - With a DFI latency of 40 cycles and ``mrst_n`` low for 16, bursts of
       reads from before the reset took new lookups, and every later read
       returned under the wrong ID.
     - serious
     - Bursts arrive 8 to 64 cycles after their lookup, ``mrst_n`` lasts at
       least 64 cycles, and bursts during reset are ignored.
     - ``+test=resets`` (``mclk`` reset in mid-traffic at 64-cycle DFI
       latency, access in the first cycle after), read-protocol model
   * - DR-8
     - The retry erasure set had no bound: a suspect equal to the mark
       repeated an erasure, a mark and a suspect in normal mode left no check
       symbol, and lockstep could reach three erasures.
     - serious
     - Marks plus at most one suspect, never repeated, at most two. Lockstep
       takes the suspect of higher confidence. Normal mode with a mark
       poisons instead of retrying.
     - ``+test=review_retry`` (one case for each of the three), model tests
       ``test_normal_retry_rules`` and ``test_lockstep_mark_suspect_retry``
   * - DR-9
     - A lookup accepted in the cycle a mode change took effect was decoded
       in the new mode, because the registered ``lk_ready`` was still high.
     - serious
     - A change takes effect only after ``lk_ready`` has been low a whole
       cycle and every slot is free.
     - ``+test=config`` (a lookup offered every cycle), read-protocol model
   * - DR-10
     - Subchannel 0's burst lived only in its retry macro, which can be read
       only after the write, so back-to-back lockstep bursts returned at edge
       11.
     - serious
     - The ingress holds subchannel 0's burst in flops. The retry macros are
       off the first-pass path.
     - ``+test=latency`` (lockstep reads, ``first_pass_cycles``)
   * - DR-11
     - With three lanes a pair issued as 3, 3 and 2 units, returning at edge
       11, and 42.7 GB/s fell below the channel's 44.8.
     - serious
     - Partial syndromes before the lane input register (first pass in 8
       edges), and units packed across bursts and pairs by the in-order
       scheduler. Three lanes are built: the second lockstep return loads at
       edge 10 and the lanes take 48 B per cycle.
     - ``+test=latency`` (``first_pass_cycles``), ``+test=workload_normal``
       and ``+test=workload_lockstep`` (``read_gbps``), placed timing of run
       lanes-3
   * - DR-12
     - The Forney stage had three positions, and a normal-mode retry with a
       mark (mark 4, suspect 7 in both codewords of a lane) needed four.
     - serious
     - That retry is removed (DR-8). Three positions in lockstep, one per
       RS(10,8) codeword.
     - ``+test=review_retry`` (normal mode with a mark and one more error is
       poisoned, lockstep with a mark, the suspect and one more error is
       corrected on retry), model test ``test_lockstep_mark_suspect_retry``
   * - DR-13
     - Two rows of four 256x32 macros in a 40 um west column left about 880
       um2 against 1,300 um2 of slot-table flops.
     - minor
     - The column is 70 um wide, with 1 um halos and a 5 um keep-out on each
       macro's pin side.
     - floorplan check and placed layout picture
   * - DR-14
     - Four lanes in the released outline: (8,826 + 5,150) um2 of cells and
       macros in the 29,497 um2 core is 47.4% at the start and about 52%
       placed. At 46% the sizing rule would make the die 262.44 x 122.04 um,
       which breaks the drop-in outline of 258.984 x 120.150 um.
     - serious
     - The outline is the parent's slot and is not sized again. The
       derivative's floorplan reads release 1.3's outline and pins, and its
       utilization is recorded. Routability in that outline is the test.
     - Run derivative-1: 59,948 cells and 8,882 um2 at synthesis, 47.6%
       starting and 52% placed utilization, no overflow at global routing, no
       router violation, DRC clean, ``make congestion-map`` (no tile of the
       lane band, the R2 and R7 channels or the ingress band over 80%),
       ``make check-lanes``, ``make check-dropin``, routed layout picture
   * - DR-15
     - Normal mode, clean data, a lookup every cycle, every burst 64 cycles
       after its lookup: a slot turns over in about 74 cycles, so the 64
       slots carry 64 reads in 74 cycles, 55.4 GB/s and not 64. The 64 GB/s
       goal holds only at shorter arrival times.
     - serious
     - The DDR5-6400 channel needs 51.2 GB/s, which clean reads meet at every
       arrival time up to 64 cycles. The specification states the rate
       against arrival time and retry share (Four-lane derivative).
     - ``make bench-6400-arrival``: every burst at 64 cycles, clean 54.78
       GB/s normal and 53.94 lockstep (bound 51.2), every read retried 32.11
       and 32.00 GB/s, which the lanes limit (the slot count alone would
       allow about 48.8)
   * - DR-16
     - Spare flops enter the netlist before the floorplan. A plain flop behind
       a gate with both enables tied low passes no shift edge, so every
       ``mclk`` chain holding one fails the shift simulation, and a master
       without a scan twin stops the scan swap. The lost-irq ECO added four
       scan flops (one on ``mclk``, three on ``hclk``) and seven gates, not
       one flop.
     - serious
     - Spare flops are SDFHx1, stitched by location into their own domain's
       chains. The spare gate's test enable is on ``scan_en``. Groups near
       the register column and the register block carry two ``hclk`` flops
       and an ``hclk`` gate. The mix is derived from the lost-irq ECO and the
       derivative's netlist (specification, Spare cells).
     - ``make check-scan`` through all 16 chains with 210 spare flops in
       them (run spare-1), the scan swap's own check (no flop without a scan
       twin), chain lengths in the integration notes
   * - DR-17
     - 60 groups on a 12 x 5 grid over the 254.7 x 115.8 um core stand 21.2 x
       23.2 um apart, so the corner of a cell of the grid is 22.2 um from its
       group, and a 16-cell group spreads its types over about 7 um of row.
     - minor
     - The grid is sized from the core's sides, the macros and the group's
       width: a staggered lattice of 15 um, whose Manhattan reach is 15 um,
       groups of two rows of about 4 um, narrower stacks in the gaps between
       the history macros, and more groups wherever a sampled site is still
       more than 19 um from a type.
     - ``make check-spares`` on the placed and final layouts (every type
       within 20 um of every core site outside the macros and halos, and
       every spare unchanged), seen to fail with one group removed
   * - DR-18
     - With the gate's functional enable tied low and ``scan_en`` low, the
       gate's latch holds 0, so the timer reads a constant clock at the spare
       flops in the functional mode, and the plan called them clocked and
       constrained.
     - minor
     - The plan's fix, spare flops held off and untimed in ``func``, failed
       sign-off's constraint check: an early run on the stitched placement
       found 142 endpoints unconstrained in each mode (the chain inputs that
       follow a spare flop, and scan outputs). The functional enable is tied
       high instead, so the spare flops take their tied-low D on every edge
       and are clocked and timed in both modes, at a small cost in clock
       power (specification, Spare cells).
     - Sign-off of run spare-1 (constrained, slack, clocks),
       ``make check-scan``, ``make check-idle-power``
   * - DR-19
     - With the port budgets kept in ps, release 2.1's setup margins less 100
       ps leave lookup in at -47.2 ps, ``rr_ready`` in at -35.8, ``lk_ready``
       out at -20.5 and the read return out at -9.6. The lookup path holds
       about 184 ps of input buffer and hold cells and 307 ps of logic.
     - serious
     - The 0.9 ns trials confirmed the port as the limit: release 2.0's RTL
       laid out at 0.9 ns met every group at placement, but after routing
       sign-off read its worst path from ``lk_data`` into the lookup logic
       (+25.3 ps, the design's worst). The patch ``derivative/7200/ports.patch``
       lands every ``mclk`` input in a register (``mrst_n`` through one gate,
       3.0-i), sends ``lk_ready`` and the return from registers, and gives the
       lookup a skid entry and the return a registered transfer
       (specification, Port registers at 0.9 ns).
     - ``make grade-trial`` (port groups in both modes), sign-off and ``make
       check-liberty`` on release 3.0 (margins beside release 2.1's in the
       integration notes), locked bench at 0.9 and 1.0 ns (``make
       grade-bench-1ns``), ``make grade-late-copy``, ``make
       grade-late-copy-hold``, ``make grade-ports-bench``; run grade-1
   * - DR-20
     - A register between the key equation and the Chien search leaves the
       worst path of release 2.0 (erasure positions to the erasure locator,
       -50.5 ps at 0.9 ns from its sign-off) failing.
     - serious
     - Retiming was to start at the stage that the placed paths at 0.9 ns
       name. They name that stage (lane 2, +38.8 ps) and the Forney weights
       (stage 5 to 6), but every lane stage met at placement, and after
       routing the lanes kept more than 40 ps, so no lane register was added
       and the latencies stay 9 and 19 cycles. The 0.9 ns synthesis builds a
       faster netlist than release 2.0's less 100 ps.
     - ``make grade-trial`` (worst paths by stage), sign-off slack; run
       grade-1
   * - DR-21
     - A placement trial at -45 ps ends near -28 ps after routing, since
       placement to sign-off gained only 12.9 to 15.6 ps in releases 2.0 and
       2.1.
     - serious
     - The trial at placement decides, with scan flops, gates, OCV,
       uncertainty and every port group in, and goes on only at -10 ps or
       better with SLVT near 1%. Three trials decided: no leakage price in
       synthesis (+32.4 ps, 1,926 SLVT, 2.7%), a price (+38.8 ps, 576), and
       the port registers with SLVT barred in layout (+36.9 ps, 91).
     - ``make grade-trial``; run grade-1
   * - DR-22
     - An SLVT share of 32% would be about 24,800 cells and 1.9 to 3.3 mW of
       leakage at SS against the grade's 0.60 mW.
     - serious
     - SLVT only where neither synthesis nor layout can close a path:
       synthesis prices leakage, and layout places no SLVT cell of its own.
       59 SLVT cells were left after routing.
     - ``make check-vt``, ``make check-leakage`` with its 0.60 mW bound at
       SS, sign-off goal ``leakage_power_mw`` at most 2.45; run grade-1
   * - DR-23
     - The crossing bound stays at 1,000 ps, longer than one ``mclk``
       period, so a Gray pointer whose bits arrive 950 and 10 ps after two
       steps 0.9 ns apart is sampled as a value it never held.
     - serious
     - Both modes' constraints of release 3.0 (``flow/sdc/7200``) derive the
       ``mclk`` period and the crossing bound from one variable, 900 ps.
     - Sign-off (sdc, constrained, crossings), ``make check-sdc``; the SDC
       views of release 3.0 read 900 ps for the clock and both bounds
   * - R2-1
     - The history tables start random. A stored suspect 12 was erased on a
       retry, a two-error codeword with S1 = alpha^12 S0 then passed its one
       remaining check, and the read returned as corrected with erasure with
       both errors in it.
     - serious
     - All tables are cleared after every ``mclk`` reset while ``lk_ready``
       is low. Confidence 0 means no suspect. A device above 9 is never
       erased.
     - ``+test=review_history`` (no stale suspect after an ``mclk`` reset),
       model test ``test_normal_retry_rules`` (stored suspect 12). The
       gate-level runs from random memory contents are not run yet.
   * - R2-2
     - In lockstep with device 3 of subchannel 0 marked, the history still
       named device 3 at full confidence and won the suspect choice, so the
       retry that would erase 3 and 17 and correct the third error was not
       made.
     - serious
     - No history change for marked devices. A marked suspect counts as
       empty before the two tables are compared.
     - ``+test=review_retry`` (R2-2), model test
       ``test_lockstep_mark_suspect_retry``
   * - R2-3
     - In lockstep with no mark, the first half failed and the second was
       corrected with two errors. Both were retried with the suspect erased,
       which left room for one error, so the second half was poisoned too.
     - serious
     - On a retry a half that passed its first pass keeps its first-pass
       erasures. Only a failed half gets the suspect.
     - ``+test=review_retry`` (R2-3), model test
       ``test_lockstep_second_half_keeps_erasures``
   * - R2-4
     - 64 lookups to different regions of one rank, each read with one
       corrected symbol, queued a change per cycle against one write every two
       cycles. Dropping ``lk_ready`` at three free entries could not stop the
       reads already accepted, and the queue overflowed.
     - serious
     - The low-queue signal also raises the lane hold, and four entries are
       kept free for the changes that can still arrive after it.
     - ``+test=review_history`` (64 corrections, then 64 retries that need
       every change), history model
   * - R2-5
     - With ``rr_ready`` low the hold had shut every lane stage's clock gate.
       During ``mrst_n`` the stage valids got no edge and kept their units,
       which reached the egress after the reset.
     - serious
     - Every clock-gate enable is forced on while its domain's reset is
       active.
     - ``+test=resets`` (``mclk`` reset with full lanes and ``rr_ready`` low
       throughout)
   * - F1
     - Read-protocol model: a lane verdict failed while the read's history
       copy had not yet arrived, so the egress could not choose between retry
       and poison.
     - serious
     - The copy must be in the slot table before the egress fetches it, one
       edge before the lane output that gives the verdict. The RTL meets this
       by timing alone, with a worst-case margin of zero at four lanes and one
       cycle at three (see M1).
     - assertion ``copy_before_fetch`` in every run, ``+test=review_timing``
       (lookups that wait for five changes, burst at DFI latency 8 and issued
       directly, in normal mode and in lockstep with a mark, where a stale
       copy changes the retry count or the status), also at ``LANES = 4``
       (``make bench-lanes4``)
   * - F2
     - History model: a lookup that waited for every change to its region
       kept waiting while new changes to the region arrived, and its copy
       came after the bound.
     - serious
     - A lookup waits only for the changes queued before it was accepted,
       and those are written first. The copy comes at most 13 cycles after
       acceptance.
     - assertion ``copy_within_bound`` in every run, ``+test=review_timing``
       (copies at 13 cycles at full size, four changes queued and a fifth
       arriving at acceptance, in both modes), history model (reduced size),
       ``+test=review_history`` (back-to-back lookups to one region)
   * - F3
     - Reference model: from the word (2, 2), the changes corrected 5, failed
       2, corrected 5 give (5, 1) one at a time and (2, 0) after merging.
     - minor
     - None. The stored word after overlapping changes of different kinds to
       one region is left to the merge order, and the interface says so. No
       change is lost.
     - model test ``test_apply_rule_merges`` (merges of one kind). The
       testbench compares history words only for reads of a region that do
       not overlap.
   * - RM-1
     - Reference model: with exact bounded-distance decoding, a retry in
       normal mode, or in lockstep without a mark, never corrects a codeword
       that its first pass failed, so every such retry ends poisoned.
     - minor
     - None. The requirements ask for these retries, and they cost only
       latency and a lower suspect confidence. Only a lockstep retry with
       exactly one mark can correct.
     - model test ``test_retry_needs_lockstep_and_one_mark``,
       ``+test=latency`` and ``+test=review_history`` (normal retries end
       poisoned), ``+test=review_retry`` (lockstep retries with one mark are
       corrected)
   * - M1
     - The copy of a lookup that waited for five changes is written at edge
       A + 13 after acceptance edge A. With a burst at the shortest DFI
       latency issued directly, the egress fetches it at edge A + 14, so a
       single cycle more on either side would use a stale copy. The slot
       table has no copy-valid bit.
     - minor
     - None yet. The specification states the margin as a known weakness. A
       copy-valid bit checked at the fetch, or a fetch one stage later, would
       remove it.
     - ``+test=review_timing`` at ``LANES = 4`` (``make bench-lanes4``): copy
       at A + 13, fetch at A + 14, margin 0 in normal mode and 2 in lockstep.
       Assertion ``copy_before_fetch``.
   * - M2
     - One lookup per cycle, clean data, ``rr_ready`` low for one cycle.
       Every later read went through the backlog and took 10 cycles instead
       of 8 until the stream ended, because the direct path opens only when
       the issue point has caught up with the newest burst.
     - minor
     - None. No bound applies under contention. The specification states that
       the extra latency lasts until the DFI stream pauses.
     - ``+test=review_timing``: one lookup per cycle at ``LANES = 4``
       (``make bench-lanes4``), three
       bursts in four cycles (the full lane rate) at three lanes. Reads in
       flight take one cycle more, later ones two more until a pause, and none
       after it.
   * - M3
     - ``ahb_hreadyout`` falls in the cycle after the edge that samples
       ``hrst_n`` low, but ``irq`` is a register and falls one cycle later.
       The interface showed ``irq`` as simply low during the reset.
     - minor
     - The interface now gives the extra cycle.
     - ``+test=review_timing`` (``ahb_hreadyout`` and ``irq`` in each
       ``hclk`` cycle of an ``hrst_n`` reset with ``irq`` high)
   * - T1
     - With three lanes the fourth unit of a directly issued normal burst
       enters one cycle after the first three, so the egress fetches the
       history copy at edge A + 15 against a worst-case copy at A + 13. The
       margin is one cycle at three lanes and two in lockstep (M1 gives four
       lanes).
     - minor
     - None yet, as for M1.
     - ``+test=review_timing``: copy at A + 13 and fetch at A + 15, margin 1,
       in normal mode. In lockstep the margin is 3: a 13-cycle copy needs a
       lookup accepted in the cycle before, whose bursts put the pair a cycle
       later. Assertion ``copy_before_fetch``.
   * - T2
     - A lockstep pair taken while two units are carried finishes its halves
       two cycles apart. The read of the retried pair's second slot samples
       the queue's resolved flag at the edge that writes it, so the pair is
       not taken and the slot is read again.
     - minor
     - None. One cycle of rate is lost under contention only, and no bound
       applies there.
     - ``+test=review_timing`` (a retried pair right behind a clean pair takes
       one cycle more than alone at three lanes, and none at four)
   * - T3
     - A group can be issued ahead of a retry pushed in the same cycle,
       because the direct-issue test and the read scheduler use the queue
       count before that cycle's push.
     - minor
     - None. Return order is free apart from the two halves of one read.
       The specification says a retry enters from the cycle after its
       verdict.
     - ``+test=review_timing`` (a burst captured up to one edge less than the
       first-pass latency after a retried read's burst returns before it, a
       later one after it)
   * - D-1
     - The derivative's cells and macros take 47.6% of release 1.3's core at
       the start, against the 46% that sized it. 46% in this core would allow
       8,419 um2 of cells, 463 um2 fewer, and 46% for the derivative's cells
       would need a die of about 262.7 x 122.2 um.
     - serious
     - None in the design. The outline is fixed at RTL freeze and is the
       parent's slot, so the derivative keeps it (DR-14). Its utilization is
       recorded, and the README lists the 46% sizing rule as one that the
       derivative's cells do not meet in that outline.
     - Run derivative-1 (47.6% starting, 52% placed), ``make check-dropin``,
       sign-off goals (die area and width)
   * - D-2
     - Lockstep at 64 cycles with half the reads retried in their second half
       only: the formula counted each as half a read in the slot term and gave
       51.2 GB/s, but both slots are held 10 cycles longer, so the slots carry
       50.6 GB/s. At 64 cycles the lanes limit the rate above 20% (normal) and
       22% (lockstep) of reads retried, not 25%.
     - minor
     - The specification counts retried reads (slots) and retried lane cycles
       (lanes) apart, states the crossover at 64 cycles, and claims the
       channel's rate up to a fifth of the reads retried, at 52.5 GB/s or more.
     - ``make bench-6400-arrival`` at no retries and at every read retried,
       and ``make bench-6400-rate`` in between, which refuted the claim
       (D-10).
   * - D-3
     - Every return corrected and queueing a change: the update queue applies
       one change every two cycles, so ``lk_ready`` falls and the rate drops
       to 32 GB/s, or 21.3 GB/s with every read on one table.
     - minor
     - None in the design. The released block has the same bound. The
       specification states it with its duration (until the regions of a
       failed device saturate).
     - ``make bench-6400-rate`` refuted the bound spread over the tables
       (D-11). Every return queueing a change read 54.59 GB/s, not 32. The
       bound on one table held.
   * - D-4
     - With the copy one cycle late, the copy margin of 1 cycle (3 in
       lockstep) absorbs the delay, so no run raises the hold for a late
       copy, and its corners (``rr_ready`` low, a lockstep second return, an
       ``mrst_n`` reset) are never simulated.
     - minor
     - ``make check-late-copy-hold``: the copy delayed by 13 cycles, past both
       margins, in a copy of the RTL with counters, every run but the
       exact-latency case of ``review_timing`` passing, and an own run that
       resets ``mclk`` in a late-copy hold. A lockstep read's second return is
       never itself late, since its tag carries the first slot, so that corner
       is the second return waiting behind a held first return. The runs at
       64 cycles are an own check beside the twelve runs.
     - ``make check-late-copy-hold``: hold raised in normal mode (145
       cycles), in lockstep (114), with ``rr_ready`` low (1), with a second
       return waiting (114) and around ``mrst_n`` (5); no second return held
       for its own copy; ``copy_before_fetch`` never fired.
       ``make check-late-copy``
   * - D-5
     - "The lookup register holds ``lk_ready`` low until two cycles before the
       copy is written" read for every lookup allows one lookup in two cycles,
       32 GB/s in normal mode.
     - minor
     - The specification says that only a lookup that waits for changes to
       its region holds ``lk_ready`` low.
     - ``+test=workload_normal`` at ``+lanes=4`` (one lookup a cycle, 64 GB/s)
   * - D-6
     - The list of what a parent keeps gave the rate as 64 B per cycle without
       the arrival-time condition, called the scan chains release 1.3's
       although their lengths change, and gave no IR drop.
     - minor
     - The list gives the rate with its condition, keeps the 16 chains, their
       ports and clocks but states the new lengths (847 or 846 flops on
       ``mclk``), and the integration notes give release 2.0's IR drop and its
       share of the limit.
     - ``make check-scan``, sign-off (ir), doc/integration.rst
   * - D-7
     - The leakage band's basis said sign-off reads "at least 2.7 ps" less
       above the layout than on the worst path, where a bound from above is
       needed, and sampled only paths within 100 ps of the worst, while the
       stage can bring paths with more slack into the band.
     - minor
     - The basis is stated as at most 2.7 ps, with the check after the stage
       on every register endpoint that ended within 40 ps of the worst (at
       least 4.1 ps over the layout at sign-off, first layout of run
       derivative-1).
     - Sign-off (slack), ``make slack-histograms``
   * - D-8
     - The specification did not say which slot's copy-valid bit a lockstep
       read's returns check. The second slot's bit is cleared and never set,
       so a check there would hold the lanes for good.
     - minor
     - Every tag carries the read's first slot, for both halves and every
       pass, and the specification says so. The second slot's bit is never
       read.
     - Assertion ``copy_before_fetch`` (the fetched slot's bit) in every run,
       lockstep runs at ``+lanes=4``, ``make check-late-copy-hold``
   * - D-9
     - The lane-count section said that removing a lane saves 9,900 cells less
       5,500 of scheduler registers, 2,955 instances, and 9,900 - 5,500 is
       4,400.
     - minor
     - The specification and runs/lanes.rst give the measured 2,955 and its
       cause without the two estimates.
     - Runs lanes-3 and lanes-4
   * - D-10
     - Lockstep at 64 cycles with every fifth read retried: the formula gave
       52.5 GB/s and the channel's rate, but slots are taken in ring order, so
       each lookup waits for the read 32 reads earlier and the retried reads
       set the turn of the ring (D + 22 cycles). The testbench reads 46.48
       GB/s (47.96 in normal mode), and 50.21 (50.29) with a twentieth
       retried.
     - minor
     - None in the design. The specification gives the formula as a bound,
       adds the ring figure 64 x 64 / (D + 20) (D + 22 in lockstep), and
       claims the channel's rate with at most a fifth retried up to 52 cycles
       of arrival time, and at 64 cycles only without retries.
     - ``make bench-6400-rate``: q = 0.05, 0.2 and 0.25 at 64 cycles, q = 0.2
       at 52 cycles (53.33 GB/s in both modes)
   * - D-11
     - Changes spread over the tables at c = 0.625 and 0.75: the bound 32 / c
       gave 51.2 and 42.7 GB/s, but the queue starts one table read and one
       table write each cycle, so changes to different tables go at up to one
       a cycle. The testbench reads 63.89 and 63.31 GB/s, and 54.59 at c = 1.
     - minor
     - None in the design. The specification gives 64 / c spread over the
       tables and 64 / (1 + 2c) on one table (51.28 GB/s at c = 0.125, 42.90
       at 0.25).
     - ``make bench-6400-rate``
   * - 3.0-a
     - On one table, c = 0.125 gives 64 / 1.25 / 0.9 = 56.9 GB/s, below the
       DDR5-7200 channel's 57.6.
     - minor
     - The rate section is recomputed at 0.9 ns. On one table the channel's
       rate holds for c up to 0.11 (58.29 GB/s measured), not at 0.125
       (56.89 GB/s).
     - ``make grade-rate``, with c = 0.11 claimed and 0.125 unclaimed
   * - 3.0-b
     - 64 cycles are 57.6 ns at 0.9 ns, so a parent whose data arrive 60 ns
       after the lookup sees 67 cycles.
     - minor
     - The integration notes give the DFI window in cycles and in ns as a
       condition on the parent's memory controller.
     - doc/integration.rst, section Release 3.0
   * - 3.0-c
     - Lockstep at 64 cycles gives 59.9 GB/s, 4% over the channel, not 5%.
     - minor
     - Corrected in the plan's table. Measured 59.94 GB/s.
     - ``make grade-arrival``
   * - 3.0-d
     - 1.2 / 0.9 is 1.333 mW, locked as 1.34.
     - minor
     - None. The locked figure only adds to the IR drop.
     - Sign-off (ir)
   * - 3.0-e
     - The block's IR drop rises to about 1.45%, so the parent's share of the
       chip's drop shrinks.
     - minor
     - Stated in the specification and the integration notes with the
       measured drop.
     - Sign-off (ir), doc/integration.rst
   * - 3.0-f
     - The locked power bench runs ``mclk`` at 1.0 ns, so the idle ratio is
       measured at 1.0 GHz, above its value at 1.11 GHz.
     - minor
     - Stated in the specification and beside every idle figure of release
       3.0.
     - ``make check-idle-power``
   * - 3.0-g
     - Release 2.1's text had the rate at 64 cycles at most 2.4% below the
       ring figure. At 0.9 ns with the port registers, lockstep with a
       quarter of the reads retried reads 51.17 GB/s, 3.3% below its ring
       figure of 52.92.
     - minor
     - The rate section at 0.9 ns states 3.3%.
     - ``make grade-rate``
   * - 3.0-h
     - The port patch keeps the clean rates but moves some others: lockstep
       with a quarter retried by 1.1%, and the change runs by 0.2 to 0.6%.
     - minor
     - The specification says so. Every claim still holds.
     - ``make grade-rate`` on release 2.0's RTL and on release 3.0's
   * - 3.0-i
     - ``lk_ready`` must be low in the cycle after the first edge that samples
       ``mrst_n`` low, and a pure register can fall there only from the pin
       itself.
     - minor
     - ``mrst_n`` reaches the ``lk_ready`` register through one gate, the
       one input with logic before its register. Its setup margin is in the
       integration notes.
     - Locked ``+test=resets``, sign-off and ``make check-liberty``
       (``mrst_n`` group)
   * - 3.0-j
     - The locked testbench reaches the lookup skid entry once and never
       holds a later change back for it, so four mutants of the new port
       logic (the hold-back removed, the skid's wait set taken afresh, a
       configuration change that ignores a lookup in the port register, and
       the DFI valid mask after reset removed) pass all twelve runs.
     - minor
     - New runs in ``derivative/7200/ports_tb.patch`` aimed at each case.
     - ``make grade-ports-bench``, ``make grade-ports-mutants``
   * - 3.0-k
     - A quick placement without timing, used to choose the groups that
       carry ``hclk`` spares, put the AHB read index registers up to 113 um
       from where the real placement put them, so groups chosen within 20 um
       left ten registers 41 um from an ``hclk`` spare.
     - minor
     - Groups within 50 um of a register of the quick placement carry the
       ``hclk`` row (30 groups), and the check judges the ``hclk`` types at
       every register on this layout's ``hclk`` net.
     - ``make grade-check-spares`` on the placed and final layouts
   * - 3.0-l
     - With the memories clocked four buffers below the root, two tree
       buffers (BUFx12f) stood in the strip between the history memory
       columns, at the end of an M1/M2 rail up to 5 um from the strip's one
       m5 strap pair, since the memories' grid takes the next. VSS drop read
       2.0024% there, against 2%.
     - serious
     - Release 3.0's core grid has m5 straps at 2.7 um, twice as dense as
       release 2.1's: VSS 1.42%, VDD 1.32% on the same layout otherwise.
     - Sign-off (ir); run grade-1
   * - 3.0-m
     - The specification and the interface said that a change queued after a
       lookup's acceptance never reaches its copy, while the specification
       also said that changes merged into the entries waited for are
       written with them. A corrected verdict for (t, r) merging into an
       entry for (t, r) queued before the acceptance and not yet started is
       in the copy, in releases 2.1 and 3.0 alike.
     - minor
     - The text now states the exception. No change to the RTL, and the
       ports see no contradiction, since their order is stated as free.
     - History model with ``MERGED_CHANGE_ALLOWED`` false (counterexample),
       ``make model``
   * - 3.0-n
     - The specification re-derives the copy timing after the port register
       as margins of 0 cycles in normal mode and 2 in lockstep (latest copy
       A + 14), but with the copy delayed the copy-valid bit first held at 2
       and 4 cycles in the locked runs, and their copy races brought no copy
       past A + 13. A copy search that reached the latest copy then found a
       lockstep pair behind a waiting lookup at a margin of 1, which the
       specification did not state.
     - minor
     - The derivation stands for a lookup with nothing waiting ahead; the
       locked runs' races are placed for release 2.1's edges and stop a
       cycle short. The specification now gives the lost cycle's cause and a
       second row, a waiting lookup ahead (0 and 1). ``make grade-late-copy``
       measures each read's margin by class with a monitor read only by
       simulation, on the copy search run, and requires every derived margin
       to be reached and none undercut. Its earlier form, a scan of copy
       delays, could not tell the skid entry's late copies from the others.
       No RTL change: the copy-valid bit waits for any late copy.
     - ``make grade-late-copy`` (copy search, margin monitor), ``make
       grade-late-copy-hold``
   * - H-1
     - Lockstep, ``conf_min`` 3, a mark on table 0. Lookup L of rank 0,
       region 1 is accepted at A while three changes to table 0 are queued,
       and waits. Read R's corrected verdict, formed at A + 2, queues a change
       of table 4, region 1 that raises its word from (3, 2) to (3, 3). A
       change queued after an acceptance formed its wait set from its own
       table alone, so it was written at A + 5, before L read both tables at
       A + 7, and L's copy held it. L's first half was retried and corrected,
       where the specification gives poisoned with no retry. Releases 1.3 and
       3.0 fail the same way a cycle or two apart, 3.0 once the lookup has
       left the skid entry.
     - serious
     - A change queued for a waiting lookup's tables and region does not
       start until the lookup has read: by the entry's own wait bit in
       releases 1.4 (ECO on release 1.3) and 2.2, and by holding back every
       later entry of the lookup's tables and region in the lookup register
       in release 3.1, as the skid entry already did. Copy bounds unchanged.
     - ``+test=later_change`` on the bench copies of releases 1.4, 2.2 and
       3.1 by ``make eco-later-bench``, ``spare-later-bench`` and
       ``grade-later-bench``, which fail without the mend
