--- a/rtl/bracer_history.sv
+++ b/rtl/bracer_history.sv
@@ -93,6 +93,9 @@
   logic [7:0]  entry_ready;
   logic [7:0]  entry_eligible;
   logic [7:0]  same_region;
+  logic        later_table;
+  logic        later_change;
+  logic        lookup_waiting;
   logic [7:0]  merge_hit;
   logic [7:0]  alloc_onehot;
   logic [7:0]  free_first;
@@ -467,6 +470,19 @@
     end
   end
 
+  // a change to a waiting lookup's tables and region is later than its acceptance. In lockstep
+  // the lookup reads both tables of its rank.
+  always_comb begin
+    if (lockstep) begin
+      later_table = chg_table[1:0] == lookup_table[1:0];
+    end else begin
+      later_table = chg_table == lookup_table;
+    end
+  end
+
+  assign lookup_waiting = lookup_valid & !lookup_go;
+  assign later_change = lookup_waiting & later_table & chg_region == lookup_region;
+
   assign merge = chg_valid & |merge_hit;
   assign free_first = lowest_onehot(~entry_valid);
   assign alloc_onehot = (chg_valid & !merge) ? free_first : 8'd0;
@@ -514,6 +530,9 @@
       entry_busy <= (entry_busy | read_onehot) & ~entry_free;
       for (int i = 0; i < ENTRIES; i++) begin
         entry_wait[i] <= alloc_onehot[i] ? same_region : entry_wait[i] & ~entry_free;
+        // An entry's own bit holds a later change until the lookup has read, which keeps it out
+        // of the copy. A free entry takes the bit for the change that may be allocated to it.
+        entry_wait[i][i] <= entry_valid[i] ? entry_wait[i][i] & lookup_waiting : later_change;
       end
     end
   end
