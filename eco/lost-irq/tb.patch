--- a/tb/bracer_ecc_tb.sv
+++ b/tb/bracer_ecc_tb.sv
@@ -144,10 +144,19 @@
     end
   end
 
-  // hclk edges never meet mclk edges
+  // hclk edges never meet mclk edges, and a stretch set during a half period lengthens it
+  real hclk_stretch = 0.0;
+
   initial begin
     #0.731;
-    forever #1.0 hclk = ~hclk;
+    forever begin
+      #1.0;
+      if (hclk_stretch > 0.0) begin
+        #(hclk_stretch);
+        hclk_stretch = 0.0;
+      end
+      hclk = ~hclk;
+    end
   end
 
   int errors = 0;
@@ -2560,6 +2569,106 @@
     check_irq(1);
   endtask
 
+  // hclk phase
+  realtime mclk_rise = 0;
+
+  always @(posedge mclk)
+    mclk_rise = $realtime;
+
+  // The low phase of hclk is stretched so that its rising edges come offset ns after a rising
+  // mclk edge. No hclk cycle is shortened, and with a 1 ns mclk the 2 ns hclk keeps that phase.
+  task automatic hclk_phase(real offset);
+    real target;
+    @(negedge hclk);
+    target = mclk_rise + offset;
+    while (target < $realtime + 1.0)
+      target = target + period_ns;
+    hclk_stretch = target - ($realtime + 1.0);
+    @(posedge hclk);
+  endtask
+
+  // The log is filled with eight protocol events of kind 1, and two bursts with no open lookup
+  // follow in consecutive mclk cycles. Both are lost, so the overflow count steps twice in two
+  // cycles, once with an hclk edge between the steps and once without.
+  task automatic run_lost_entries();
+    logic [31:0] lk;
+    logic [31:0] data;
+    logic [31:0] drops_before;
+    int offered;
+    string what;
+    entry_t kept [$];
+    log_exact = 1;
+    ahb_write(A_IRQ_ENABLE, 32'h10);
+    irq_enable = 5'h10;
+
+    for (int phase = 0; phase < 8; phase++) begin
+      for (int start = 0; start < 2; start++) begin
+        what = $sformatf("hclk rising %0.4f ns after mclk, pair from cycle %0d of the hclk period",
+                         period_ns * (phase + 0.5) / 8.0, start);
+        step(what);
+        hclk_phase(period_ns * (phase + 0.5) / 8.0);
+        ahb_read(A_CNT_DROP, drops_before);
+
+        // eight entries fill the log
+        for (int k = 0; k < 8; k++) begin
+          lk = make_lk(new_id(), k, 200 + k);
+          lk[31:25] = 7'(1 << (k % 7));
+          push_generated(lk, 8 + rnd(16), PR_CLEAN);
+        end
+        wait_quiet(8);
+        kept = log_events;
+        hclk_wait(8);
+        ahb_expect(A_LOG_LEVEL, 32'h8, 32'hFFFF_FFFF, "LOG_LEVEL of the filled log");
+        ahb_expect(A_IRQ_STATUS, 32'h0, 32'h10, "IRQ_STATUS[4] before any entry is lost");
+        check_irq_pin(0, "log full, nothing lost yet");
+
+        // two entries lost in consecutive mclk cycles
+        @(posedge hclk);
+        @(posedge mclk);
+        @(negedge mclk);
+        mclk_wait(start);
+        stray_request = 2;
+        wait_quiet(8);
+        if (log_events.size() != kept.size() + 2)
+          fail("bench did not offer the two bursts");
+        log_events = kept;
+        check_irq_pin(1, {"two entries lost, ", what});
+        ahb_expect(A_IRQ_STATUS, 32'h10, 32'h10, {"IRQ_STATUS[4] after two entries lost, ", what});
+        ahb_expect(A_LOG_LEVEL, 32'h8, 32'hFFFF_FFFF, {"LOG_LEVEL after two entries lost, ", what});
+        check_counters();
+
+        // the kept entries are the first eight, in order, and the rest was lost
+        pop_log();
+        hclk_wait(6);
+        ahb_expect(A_LOG_LEVEL, 32'h0, 32'hFFFF_FFFF, "LOG_LEVEL after popping the log");
+        ahb_read(A_CNT_DROP, data);
+        offered = int'(data[15:0] - drops_before[15:0]);
+        if (log_seen.size() != 8)
+          fail($sformatf("%0d log entries kept, expected 8", log_seen.size()));
+        if (offered - log_seen.size() != 2)
+          fail($sformatf("%0d entries offered and %0d kept, so %0d lost, expected 2", offered, log_seen.size(),
+                         offered - log_seen.size()));
+        for (int k = 0; k < log_seen.size() && k < kept.size(); k++)
+          if (log_seen[k] != kept[k])
+            fail($sformatf("kept log entry %0d is %h %h, expected %h %h", k, log_seen[k].word0, log_seen[k].word1,
+                           kept[k].word0, kept[k].word1));
+        log_seen.delete();
+        log_events.delete();
+
+        // clear the cause
+        ahb_write(A_IRQ_STATUS, 32'h18);
+        exp_irq_event = 0;
+        check_irq_pin(0, "lost entries cleared");
+        ahb_expect(A_IRQ_STATUS, 32'h0, 32'h10, "IRQ_STATUS[4] after clearing");
+      end
+    end
+
+    ahb_write(A_IRQ_ENABLE, 32'h0);
+    irq_enable = 0;
+    irq_quiet_from = hcycle + 4;
+    check_irq(1);
+  endtask
+
   task automatic run_review_history();
     log_exact = 1;
 
@@ -3248,6 +3357,54 @@
     set_ctrl(0, 1);
   endtask
 
+  task automatic run_test(string name);
+    if (verbose)
+      $display("test %s at %0.3f ns", name, $realtime);
+    case (name)
+      "workload_normal":   run_workload(0);
+      "workload_lockstep": run_workload(1);
+      "latency":           run_latency();
+      "random_errors":     run_random_errors();
+      "cases":             run_cases();
+      "backpressure":      run_backpressure();
+      "config":            run_config();
+      "resets":            run_resets();
+      "registers":         run_registers();
+      "review_history":    run_review_history();
+      "review_retry":      run_review_retry();
+      "review_timing":     run_review_timing();
+      "lost_entries":      run_lost_entries();
+      default:             fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Between tests of one run, both resets together give every register its reset value, and
+  // the bench takes back its own settings.
+  task automatic restart();
+    logic [31:0] data;
+    auto_traffic = 0;
+    rr_mode = 0;
+    lk_spacing = 0;
+    wait_quiet(20);
+    check_counters();
+    if (out_count != 0)
+      fail($sformatf("%0d reads never returned", out_count));
+    dfi_noise = 1;
+    dfi_ahead = 64;
+    light_rate = 16;
+    trace_key = -1;
+    trace_words.delete();
+    fork
+      mclk_reset(64);
+      hclk_reset(A_CTRL, data);
+    join
+    if (data !== 32'h10)
+      fail($sformatf("CTRL read %h after the resets between tests, expected 10", data));
+    wait_ready();
+    take_readback();
+    hclk_wait(4);
+  endtask
+
   // watchdog
   initial begin
     real limit_us;
@@ -3268,21 +3425,24 @@
     if ($value$plusargs("seed=%d", seed))
       rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
     start_up();
-    case (test_name)
-      "workload_normal":   run_workload(0);
-      "workload_lockstep": run_workload(1);
-      "latency":           run_latency();
-      "random_errors":     run_random_errors();
-      "cases":             run_cases();
-      "backpressure":      run_backpressure();
-      "config":            run_config();
-      "resets":            run_resets();
-      "registers":         run_registers();
-      "review_history":    run_review_history();
-      "review_retry":      run_review_retry();
-      "review_timing":     run_review_timing();
-      default:             fail($sformatf("unknown test %s", test_name));
-    endcase
+    // tests of a comma-separated list run in order
+    begin
+      string name;
+      bit first;
+      name = "";
+      first = 1;
+      for (int k = 0; k <= test_name.len(); k++) begin
+        if (k < test_name.len() && test_name.getc(k) != ",") begin
+          name = {name, test_name.substr(k, k)};
+        end else begin
+          if (!first)
+            restart();
+          run_test(name);
+          first = 0;
+          name = "";
+        end
+      end
+    end
     wait_quiet(20);
     check_counters();
     if (out_count != 0)
