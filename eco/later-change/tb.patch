--- a/tb/bracer_ecc_tb.sv
+++ b/tb/bracer_ecc_tb.sv
@@ -2845,6 +2845,225 @@
       fail("bench history model out of step after the reset");
   endtask
 
+  // lockstep rank 0 with a mark on device 7 and conf_min 3, so that only the suspect of table 4
+  // can retry lookup L, and read R's change raises it from (3, 2) to (3, 3)
+  function automatic pair_t plan_later_lookup(logic [31:0] lk, int key);
+    pair_t pair;
+    bit [7:0] held;
+    bit poisoned;
+    held = hist_word[key];
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      pair = clean_pair(1);
+      pair = add_error(pair, 0, 5, rnd_magnitude());
+      pair = add_error(pair, 0, 13, rnd_magnitude());
+      rd_bursts[SCRATCH] = pair;
+      rd_lk[SCRATCH] = lk;
+      rd_ls[SCRATCH] = 1;
+      hist_word[key] = 8'h23;
+      predict(SCRATCH);
+      poisoned = rd_status[SCRATCH][0] == ST_POISONED && rd_status[SCRATCH][1] == ST_CLEAN && !rd_retry[SCRATCH];
+      hist_word[key] = 8'h33;
+      predict(SCRATCH);
+      if (poisoned && rd_status[SCRATCH][0] == ST_ERASURE && rd_status[SCRATCH][1] == ST_CLEAN
+          && rd_retry[SCRATCH]) begin
+        hist_word[key] = held;
+        return pair;
+      end
+    end
+    hist_word[key] = held;
+    fail("bench could not build the lookup of a later-change round");
+    return pair;
+  endfunction
+
+  // ports are sampled a quarter period after the edge, ahead of the bench's own checks
+  task automatic later_sample();
+    @(posedge mclk);
+    #(period_ns / 4.0);
+  endtask
+
+  // edge of R's verdict in the last round, counted from the first writer's acceptance
+  int later_verdict = 0;
+
+  task automatic later_change_round(int round, int region, int target, output int side);
+    logic [31:0] writer_lk;
+    logic [31:0] return_lk;
+    logic [31:0] lookup_lk;
+    pair_t lookup_pair;
+    logic [15:0] poison_base;
+    logic [15:0] retry_base;
+    int poison_count;
+    int retry_count;
+    int key;
+    int slot;
+    int start;
+    int accepted;
+    int verdict;
+    int low;
+    int status;
+    int outcome;
+    int guard;
+    bit [7:0] held [2];
+    string where;
+    string counts;
+    string shown;
+    side = 0;
+    key = 4 * 256 + region;
+
+    log_exact = 1;
+    prime(0, region, 13, 2);
+    if (hist_word[key] != 8'h23)
+      fail($sformatf("later change round %0d: table 4 region %0d primed to %h, not 23", round, region, hist_word[key]));
+    hclk_wait(8);
+    seq_set(0, 0, A_CNT_UE);
+    seq_set(1, 0, A_CNT_RETRY);
+    ahb_sequence(2);
+    poison_base = seq_rdata[0][15:0];
+    retry_base = seq_rdata[1][15:0];
+    lookup_lk = make_lk(new_id(), 0, region);
+    lookup_pair = plan_later_lookup(lookup_lk, key);
+
+    // log entries collide from here on, so only the priming writes are checked exactly
+    log_exact = 0;
+
+    // writers of table 0 around R, which keep L waiting and never name a suspect there
+    @(negedge mclk);
+    for (int k = 0; k < 5; k++) begin
+      err_clear();
+      if (k == 3) begin
+        err_add(0, 13);
+        directed_read(0, region, ST_ERASURE, ST_CLEAN, 0, "later-change return", 0, 12);
+        return_lk = req_q[req_q.size() - 1].lk;
+        if (!rd_chg[SCRATCH][0] || rd_chg_key[SCRATCH][0] != key || rd_chg_dev[SCRATCH][0] != 3
+            || rd_chg[SCRATCH][1])
+          fail($sformatf("later change round %0d: R would not queue one change of device 3 to table 4", round));
+      end else begin
+        err_add(0, k == 4 ? 8 : 2 * k);
+        err_add(1, k == 4 ? 9 : (k == 2 ? 6 : 2 * k + 1));
+        directed_read(0, region, ST_ERASURE, ST_ERASURE, 0, "later-change writer", 0, k == 4 ? 12 : 8);
+        if (k == 0)
+          writer_lk = req_q[req_q.size() - 1].lk;
+      end
+    end
+
+    guard = 0;
+    do begin
+      later_sample();
+      guard++;
+    end while (!(lk_valid === 1'b1 && lk_ready === 1'b1 && lk_data === writer_lk) && guard < 200);
+    if (guard == 200) begin
+      fail($sformatf("later change round %0d: the first writer was not accepted", round));
+      wait_quiet(8);
+      return;
+    end
+    start = mcycle + 1;
+    accepted = -1;
+    verdict = -1;
+    low = 0;
+    slot = -1;
+    guard = 0;
+    while (guard < 400) begin
+      if (mcycle + 2 == start + target)
+        push_explicit(lookup_lk, lookup_pair, 8);
+      later_sample();
+      guard++;
+      if (accepted < 0 && lk_valid === 1'b1 && lk_ready === 1'b1 && lk_data === lookup_lk) begin
+        accepted = mcycle + 1;
+        slot = seq_count % RING;
+      end else if (accepted >= 0 && mcycle + 1 <= accepted + 12 && lk_ready !== 1'b1) begin
+        low++;
+      end
+      if (verdict < 0 && rr_valid === 1'b1 && rr_id === return_lk[13:0])
+        verdict = mcycle;
+      if (accepted >= 0 && rr_valid === 1'b1 && rr_id === lookup_lk[13:0])
+        break;
+    end
+    if (accepted < 0 || verdict < 0 || guard == 400) begin
+      fail($sformatf("later change round %0d: L accepted at edge %0d, R's verdict at edge %0d, no return of L", round,
+                     accepted, verdict));
+      wait_quiet(8);
+      return;
+    end
+    later_verdict = verdict - start;
+
+    // the order is free from the edge after the verdict to the edge after the first offer, and
+    // there the bench takes the outcome that the return shows
+    status = int'(rr_status);
+    if (accepted <= verdict)
+      side = -1;
+    else if (accepted >= verdict + 3)
+      side = 1;
+    if (side == 0 && (status == ST_POISONED) != (rd_status[slot][0] == ST_POISONED)) begin
+      held[0] = hist_word[region];
+      held[1] = hist_word[key];
+      hist_word[region] = rd_copy[slot][0];
+      hist_word[key] = status == ST_POISONED ? 8'h23 : 8'h33;
+      predict(slot);
+      hist_word[region] = held[0];
+      hist_word[key] = held[1];
+    end
+
+    wait_quiet(8);
+    check_log();
+    hclk_wait(8);
+    seq_set(0, 0, A_CNT_UE);
+    seq_set(1, 0, A_CNT_RETRY);
+    ahb_sequence(2);
+    poison_count = int'(seq_rdata[0][15:0] - poison_base);
+    retry_count = int'(seq_rdata[1][15:0] - retry_base);
+    outcome = 0;
+    shown = "neither outcome";
+    if (status == ST_POISONED && poison_count == 1 && retry_count == 0) begin
+      outcome = -1;
+      shown = "poisoned without a retry";
+    end else if (status == ST_ERASURE && poison_count == 0 && retry_count == 1) begin
+      outcome = 1;
+      shown = "corrected after a retry";
+    end
+    if (side < 0)
+      where = $sformatf("at or before R's verdict at edge %0d", verdict);
+    else if (side > 0)
+      where = $sformatf("two or more cycles after R's first offer at edge %0d", verdict + 1);
+    else
+      where = $sformatf("in the free order after R's verdict at edge %0d", verdict);
+    counts = $sformatf("first half status %0d, CNT_UE +%0d, CNT_RETRY +%0d", status, poison_count, retry_count);
+    $display("later change round %0d: L accepted at edge %0d (%0d from the verdict), %s, lk_ready low %0d cycles, %s, %s",
+             round, accepted, accepted - verdict, where, low, counts, shown);
+
+    if (low < 2)
+      fail($sformatf("later change round %0d: L accepted at edge %0d did not wait, lk_ready low %0d cycles", round,
+                     accepted, low));
+    if ((side < 0 && rd_copy[slot][1] != 8'h23) || (side > 0 && rd_copy[slot][1] != 8'h33))
+      fail($sformatf("later change round %0d: bench model has table 4 at %h in L's copy", round, rd_copy[slot][1]));
+    if (side != 0 && outcome != side)
+      fail($sformatf("later change round %0d: L accepted at edge %0d, %s, was %s", round, accepted, where, shown));
+    if (outcome == 0)
+      fail($sformatf("later change round %0d: %s, neither outcome", round, counts));
+  endtask
+
+  task automatic run_later_change();
+    int side;
+    int early;
+    int late;
+    int target;
+    set_ctrl(1, 3);
+    set_mark(0, 1, 7);
+    early = 0;
+    late = 0;
+
+    // round 0 accepts L 22 cycles after the first writer, and the others 4 before to 5 after R's verdict
+    for (int round = 0; round < 11; round++) begin
+      target = round == 0 ? 22 : later_verdict + round - 5;
+      later_change_round(round, 1 + round, target, side);
+      early += int'(side < 0);
+      late += int'(side > 0);
+    end
+    if (early == 0 || late == 0)
+      fail($sformatf("later change: %0d rounds at or before R's verdict and %0d after its offer, both are needed",
+                     early, late));
+    set_mark(0, 0, 0);
+    set_ctrl(0, 1);
+  endtask
+
   task automatic run_review_retry();
     log_exact = 1;
 
@@ -3371,6 +3590,7 @@
       "resets":            run_resets();
       "registers":         run_registers();
       "review_history":    run_review_history();
+      "later_change":      run_later_change();
       "review_retry":      run_review_retry();
       "review_timing":     run_review_timing();
       "lost_entries":      run_lost_entries();
