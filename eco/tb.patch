diff --git a/design.json b/design.json
index a0ab274..ec39ce2 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=psn",
       "+test=latency",
       "+test=axi",
-      "+test=regs",
+      "+test=regs,cnp_off",
       "+test=reset_core,reset_pipe,reset_tick",
       "+test=reset_reg",
       "+test=reset_both",
diff --git a/designs/ack_slice.json b/designs/ack_slice.json
index 68923c1..0cd3f40 100644
--- a/designs/ack_slice.json
+++ b/designs/ack_slice.json
@@ -60,7 +60,7 @@
       "+test=psn",
       "+test=latency",
       "+test=axi",
-      "+test=regs",
+      "+test=regs,cnp_off",
       "+test=reset_core,reset_pipe,reset_tick",
       "+test=reset_reg",
       "+test=reset_both",
diff --git a/tb/ack_coalescer_tb.sv b/tb/ack_coalescer_tb.sv
index 549e49b..2a4ee30 100644
--- a/tb/ack_coalescer_tb.sv
+++ b/tb/ack_coalescer_tb.sv
@@ -783,10 +783,7 @@ module ack_coalescer_tb;
         merged = merged & 32'hff;
         if (merged < 2) merged = 2;
       end
-      REG_CNP_THRESHOLD: begin
-        merged = merged & 32'hff;
-        if (merged == 0) merged = 1;
-      end
+      REG_CNP_THRESHOLD: merged = merged & 32'hff;
       default: merged = merged & 32'hfffff;
     endcase
     return merged;
@@ -1554,7 +1551,7 @@ module ack_coalescer_tb;
     reg_write(REG_ACK_DELAY, 0, 4'b1110);
     reg_check(REG_ACK_DELAY, mirror[1], OKAY, "ACK_DELAY with byte 0 not strobed");
     reg_write(REG_CNP_THRESHOLD, 0, 4'b0001);
-    reg_check(REG_CNP_THRESHOLD, 1, OKAY, "CNP_THRESHOLD written 0 by strobe");
+    reg_check(REG_CNP_THRESHOLD, 0, OKAY, "CNP_THRESHOLD written 0 by strobe");
 
     say("error responses");
     for (int i = 0; i < 17; i++) begin
@@ -1719,7 +1716,7 @@ module ack_coalescer_tb;
     say("BYTE_THRESHOLD 20000 to 3000, CNP_THRESHOLD 3 to 1");
     change_thresholds(1, 3000);
     cycles(800);
-    say("BYTE_THRESHOLD off, CNP_THRESHOLD 0, stored as 1");
+    say("BYTE_THRESHOLD off, CNP_THRESHOLD 0 turns CNPs off");
     change_thresholds(0, 0);
     cycles(800);
     say("BYTE_THRESHOLD 50000, CNP_THRESHOLD 8");
@@ -1744,6 +1741,234 @@ module ack_coalescer_tb;
     check_counters("reconfig");
   endtask
 
+  // Records and marked descriptors seen by the CNP test
+  bit   watching = 0;
+  rec_t watch_seen[FLOWS][$];
+  int   marked_per_bank[BANKS] = '{default: 0};
+
+  always @(posedge clk)
+    if (watching) begin
+      if (rec_valid === 1'b1 && rec_ready === 1'b1)
+        watch_seen[rec_data[11:0]].push_back(rec_t'(rec_data));
+      if (desc_valid === 1'b1 && desc_ready === 1'b1 && desc_data[52])
+        marked_per_bank[desc_data[3:0]]++;
+    end
+
+  function automatic void watch_restart();
+    for (int f = 0; f < FLOWS; f++)
+      watch_seen[f].delete();
+    for (int b = 0; b < BANKS; b++)
+      marked_per_bank[b] = 0;
+  endfunction
+
+  // CNP_THRESHOLD 0 with traffic running. Five probe flows in every bank
+  // hold 0, 2, 3, 5 and 7 marks when the threshold drops from 8 to 0, take
+  // marked descriptors while it is 0, and then see it rise to 4. Each probe
+  // must send its next CNP at the marked descriptor that takes its held
+  // count to 4, or at the first one where the held count is 3 or more. A
+  // counted or cleared count moves that CNP. One silent flow per bank has a
+  // NAK outstanding, so its marked descriptors send nothing but a CNP alone.
+  localparam int OFF_BEFORE = 8;
+  localparam int OFF_AFTER = 4;
+  localparam int OFF_PROBES = 5;
+  localparam int OFF_MARKS = 3;
+  localparam int ON_MARKS = 4;
+  localparam int SILENT_MARKS = 4;
+
+  function automatic int probe_flow(int probe, int lane);
+    return (8'h80 + probe) * 16 + lane;
+  endfunction
+
+  function automatic int silent_flow(int lane);
+    return 8'h90 * 16 + lane;
+  endfunction
+
+  task automatic test_cnp_off();
+    int        held[OFF_PROBES] = '{0, 2, 3, 5, 7};
+    int        flow;
+    int        marked;
+    int        want;
+    int        found;
+    int        cnps;
+    int        fewest;
+    int        good;
+    int        quiet;
+    bit        right;
+    longint    cnp_before[SLICES];
+    bit [31:0] counter_before[SLICES];
+    bit [31:0] data;
+    bit [1:0]  resp;
+    bit        done;
+    desc_t     last_silent[BANKS];
+
+    // start every flow from zero marks
+    say("core reset, so that every flow starts with no marks");
+    rst_n = 1'b0;
+    cycles(2 * CORE_RESET_CYCLES);
+    rst_n = 1'b1;
+    wait_fill();
+    configure(64, 4, OFF_BEFORE, 0);
+
+    // background traffic with ECN marks in every bank
+    pool.delete();
+    for (int f = 0; f < 512; f++)
+      pool.push_back(f);
+    pool_req = 25;
+    pool_ecn = 25;
+    pool_ahead = 2;
+    pool_behind = 2;
+    len_lo = 0;
+    len_hi = 2000;
+    stream_rate = 40;
+    stream_mode = STREAM_POOL;
+    cycles(300);
+
+    // give each probe its held count and each silent flow its NAK
+    say($sformatf("marks 0, 2, 3, 5 and 7 in five flows of every bank, CNP_THRESHOLD %0d", OFF_BEFORE));
+    for (int lane = 0; lane < BANKS; lane++) begin
+      for (int p = 0; p < OFF_PROBES; p++) begin
+        send(make(probe_flow(p, lane), SEQ, 1'b1, 1'b0, pick(0, 1000)));
+        for (int i = 0; i < held[p]; i++)
+          send(make(probe_flow(p, lane), SEQ, 1'b1, 1'b1, pick(0, 1000)));
+      end
+      send(make(silent_flow(lane), SEQ, 1'b1, 1'b0, pick(0, 1000)));
+      send(make(silent_flow(lane), AHEAD, 1'b0, 1'b0, pick(0, 1000)));
+    end
+    wait_sent();
+
+    // threshold 0 in mid-traffic
+    say("CNP_THRESHOLD 0 with traffic running");
+    change_thresholds(0, 0);
+    reg_check(REG_CNP_THRESHOLD, 0, OKAY, "CNP_THRESHOLD written 0");
+    for (int s = 0; s < SLICES; s++) begin
+      cnp_before[s] = model.count[s][KIND_CNP];
+      axi_read(8'(REG_COUNTERS + 16 * s + 8), counter_before[s], resp, done);
+      if (!done || resp != OKAY)
+        fail($sformatf("CNP_COUNT of slice %0d not read", s));
+    end
+    watch_restart();
+    watching = 1'b1;
+
+    // marked descriptors while the threshold is 0
+    say($sformatf("%0d marked descriptors to every probe and %0d to every silent flow", OFF_MARKS, SILENT_MARKS));
+    for (int i = 0; i < OFF_MARKS; i++)
+      for (int lane = 0; lane < BANKS; lane++)
+        for (int p = 0; p < OFF_PROBES; p++)
+          send(make(probe_flow(p, lane), i == 1 ? BEHIND : SEQ, i != 1, 1'b1, pick(0, 1000)));
+    for (int i = 0; i < SILENT_MARKS; i++)
+      for (int lane = 0; lane < BANKS; lane++)
+        send(make(silent_flow(lane), AHEAD, chance(50), 1'b1, pick(0, 1000)));
+    wait_sent();
+    cycles(300);
+
+    // every bank took marked descriptors
+    marked = 0;
+    fewest = marked_per_bank[0];
+    for (int b = 0; b < BANKS; b++) begin
+      marked += marked_per_bank[b];
+      if (marked_per_bank[b] < fewest) fewest = marked_per_bank[b];
+      if (marked_per_bank[b] == 0)
+        fail($sformatf("no marked descriptor reached bank %0d while CNP_THRESHOLD was 0", b));
+    end
+    say($sformatf("%0d marked descriptors taken with CNP_THRESHOLD 0, at least %0d in each of the %0d banks",
+                  marked, fewest, BANKS));
+
+    // back on, at the held count plus one of the third probe
+    say($sformatf("CNP_THRESHOLD %0d with traffic running", OFF_AFTER));
+    change_thresholds(OFF_AFTER, 0);
+    cnps = 0;
+    for (int s = 0; s < SLICES; s++)
+      cnps += model.count[s][KIND_CNP] - cnp_before[s];
+    say($sformatf("%0d CNP records while CNP_THRESHOLD was 0", cnps));
+    if (cnps != 0)
+      fail($sformatf("%0d CNP records while CNP_THRESHOLD was 0", cnps));
+    for (int s = 0; s < SLICES; s++) begin
+      axi_read(8'(REG_COUNTERS + 16 * s + 8), data, resp, done);
+      if (!done || resp != OKAY)
+        fail($sformatf("CNP_COUNT of slice %0d not read", s));
+      else if (data != counter_before[s])
+        fail($sformatf("CNP_COUNT of slice %0d went from %0d to %0d while CNP_THRESHOLD was 0", s,
+                       counter_before[s], data));
+    end
+
+    // records of the off phase: one ACK per probe descriptor, ecn kept, none from silent flows
+    good = 0;
+    quiet = 0;
+    for (int lane = 0; lane < BANKS; lane++) begin
+      for (int p = 0; p < OFF_PROBES; p++) begin
+        flow = probe_flow(p, lane);
+        right = watch_seen[flow].size() == OFF_MARKS;
+        if (!right)
+          fail($sformatf("flow %03h sent %0d records for %0d marked descriptors with CNP_THRESHOLD 0", flow,
+                         watch_seen[flow].size(), OFF_MARKS));
+        for (int i = 0; i < watch_seen[flow].size(); i++)
+          if (!watch_seen[flow][i].ack || watch_seen[flow][i].cnp || !watch_seen[flow][i].ecn) begin
+            fail($sformatf("flow %03h with CNP_THRESHOLD 0: %s, an ACK with ecn and without cnp expected", flow,
+                           rec_text(watch_seen[flow][i])));
+            right = 0;
+          end
+        good += right;
+      end
+      flow = silent_flow(lane);
+      if (watch_seen[flow].size() != 0)
+        fail($sformatf("flow %03h answered a marked descriptor with CNP_THRESHOLD 0: %s", flow,
+                       rec_text(watch_seen[flow][0])));
+      else
+        quiet++;
+    end
+    say($sformatf("%0d of %0d probe flows sent an ACK with ecn and without cnp for each descriptor", good,
+                  BANKS * OFF_PROBES));
+    say($sformatf("%0d of %0d silent flows sent no record", quiet, BANKS));
+
+    // marked descriptors with counting resumed
+    watch_restart();
+    say($sformatf("%0d marked descriptors to every probe and silent flow", ON_MARKS));
+    for (int i = 0; i < ON_MARKS; i++)
+      for (int lane = 0; lane < BANKS; lane++) begin
+        for (int p = 0; p < OFF_PROBES; p++)
+          send(make(probe_flow(p, lane), SEQ, 1'b1, 1'b1, pick(0, 1000)));
+        last_silent[lane] = make(silent_flow(lane), AHEAD, 1'b0, 1'b1, pick(0, 1000));
+        send(last_silent[lane]);
+      end
+    drain(8000);
+    watching = 1'b0;
+
+    // the CNP of each flow comes at the descriptor that reaches the threshold
+    good = 0;
+    quiet = 0;
+    for (int lane = 0; lane < BANKS; lane++) begin
+      for (int p = 0; p < OFF_PROBES; p++) begin
+        flow = probe_flow(p, lane);
+        want = held[p] + 1 >= OFF_AFTER ? 1 : OFF_AFTER - held[p];
+        found = 0;
+        cnps = 0;
+        for (int i = 0; i < watch_seen[flow].size(); i++)
+          if (watch_seen[flow][i].cnp) begin
+            if (found == 0) found = i + 1;
+            cnps++;
+          end
+        if (watch_seen[flow].size() != ON_MARKS || found != want || cnps != 1)
+          fail($sformatf("flow %03h held %0d marks: %0d CNPs in %0d records, the first at marked descriptor %0d, one at %0d expected",
+                         flow, held[p], cnps, watch_seen[flow].size(), found, want));
+        else
+          good++;
+      end
+      flow = silent_flow(lane);
+      if (watch_seen[flow].size() != 1 || !watch_seen[flow][0].cnp || watch_seen[flow][0].ack ||
+          watch_seen[flow][0].nak || watch_seen[flow][0].psn != last_silent[lane].psn)
+        fail($sformatf("silent flow %03h sent %0d records, one CNP alone at marked descriptor %0d expected", flow,
+                       watch_seen[flow].size(), SILENT_MARKS));
+      else
+        quiet++;
+    end
+    say($sformatf("%0d of %0d probe flows sent their CNP at the marked descriptor that reached %0d", good,
+                  BANKS * OFF_PROBES, OFF_AFTER));
+    say($sformatf("%0d of %0d silent flows sent one CNP alone, at marked descriptor %0d", quiet, BANKS,
+                  SILENT_MARKS));
+    check_registers("threshold 0");
+    check_counters("threshold 0");
+  endtask
+
   // Traffic for the reset tests
   task automatic reset_traffic(int rate);
     pool.delete();
@@ -2796,7 +3021,7 @@ module ack_coalescer_tb;
            name == "workload" || name == "stall" || name == "regs" || name == "reset_both" ? 40000 :
            name == "bank" ? 200000 : name == "cases" ? 100000 : name == "forward" ? 40000 :
            name == "reset_tick" || name == "fault" ? 8000 : name == "quiet_timer" ? 12000 :
-           name == "reset_pipe" ? 24000 : 30000;
+           name == "reset_pipe" ? 24000 : name == "cnp_off" ? 20000 : 30000;
   endfunction
 
   task automatic run_test(string name);
@@ -2808,6 +3033,7 @@ module ack_coalescer_tb;
       "latency": test_latency();
       "axi": test_axi();
       "regs": test_regs();
+      "cnp_off": test_cnp_off();
       "reset_core": test_reset_core();
       "reset_reg": test_reset_reg();
       "reset_both": test_reset_both();
diff --git a/tb/ack_ref_model.sv b/tb/ack_ref_model.sv
index 8882b2b..057c8e9 100644
--- a/tb/ack_ref_model.sv
+++ b/tb/ack_ref_model.sv
@@ -357,8 +357,8 @@ package ack_ref_pkg;
         psn = o.next.expected - 1;
       end
 
-      // ECN marks
-      if (d.ecn) begin
+      // ECN marks, none counted while CNP_THRESHOLD is 0
+      if (d.ecn && e.cnp_threshold != 0) begin
         if (o.next.marks != 8'hff)
           o.next.marks++;
         if (o.next.marks >= e.cnp_threshold) begin
