diff --git a/rtl/slice/ack_bank_pipe.sv b/rtl/slice/ack_bank_pipe.sv
index 4c9f43a..0871c24 100644
--- a/rtl/slice/ack_bank_pipe.sv
+++ b/rtl/slice/ack_bank_pipe.sv
@@ -22,6 +22,7 @@ module ack_bank_pipe
   input  logic [TICK_W-1:0]   cur_tick,
   input  logic [TICK_W-1:0]   arm_tick,
   input  logic [MARKS_W-1:0]  cnp_threshold,
+  input  logic                cnp_enable,
   input  logic [BYTES_W-1:0]  byte_threshold,
   output logic [ENTRY_W-1:0]  map_rd_entry,
   input  logic                map_rd_armed,
@@ -230,6 +231,7 @@ module ack_bank_pipe
     .cur_tick       (cur_tick),
     .arm_tick       (arm_tick),
     .cnp_threshold  (cnp_threshold),
+    .cnp_enable     (cnp_enable),
     .byte_check     (s2_byte_check),
     .byte_room      (s2_byte_room),
     .next_state     (next_state),
diff --git a/rtl/slice/ack_flow_update.sv b/rtl/slice/ack_flow_update.sv
index 3785ce4..ddf2f2c 100644
--- a/rtl/slice/ack_flow_update.sv
+++ b/rtl/slice/ack_flow_update.sv
@@ -10,6 +10,7 @@ module ack_flow_update
   input  logic [TICK_W-1:0]       cur_tick,
   input  logic [TICK_W-1:0]       arm_tick,
   input  logic [MARKS_W-1:0]      cnp_threshold,
+  input  logic                    cnp_enable,
   input  logic                    byte_check,
   input  logic [BYTES_W:0]        byte_room,
   output flow_state_t             next_state,
@@ -29,6 +30,7 @@ module ack_flow_update
   logic [BYTES_W:0]   bytes_sum;
   logic [BYTES_W-1:0] unacked_sum;
   logic               bytes_hit;
+  logic               counted;
   logic [MARKS_W-1:0] marks_inc;
   logic               cnp;
   logic               send_ack;
@@ -53,9 +55,11 @@ module ack_flow_update
   assign bytes_hit = byte_check && $signed({1'b0, state.unacked}) >= $signed(byte_room);
 
   // Count ECN marks. The compare is >= so that a threshold lowered below the
-  // running count still sends a CNP on the next mark.
+  // running count still sends a CNP on the next mark. While the threshold is
+  // 0 a mark is not counted, and marks holds its value.
+  assign counted = arrival.ecn && cnp_enable;
   assign marks_inc = (&state.marks) ? state.marks : state.marks + 1'b1;
-  assign cnp = descriptor && arrival.ecn && marks_inc >= cnp_threshold;
+  assign cnp = descriptor && counted && marks_inc >= cnp_threshold;
 
   // decide the response
   always_comb begin
@@ -87,7 +91,7 @@ module ack_flow_update
         next_state.nak_sent = 1'b0;
       end else if (send_nak)
         next_state.nak_sent = 1'b1;
-      if (arrival.ecn)
+      if (counted)
         next_state.marks = cnp ? '0 : marks_inc;
     end
 
diff --git a/rtl/slice/ack_slice.sv b/rtl/slice/ack_slice.sv
index d023bed..ac81f86 100644
--- a/rtl/slice/ack_slice.sv
+++ b/rtl/slice/ack_slice.sv
@@ -49,6 +49,7 @@ module ack_slice
   logic [TICK_W-1:0]                   ack_delay_q;
   logic [MARKS_W-1:0]                  cnp_threshold_q;
   logic [BYTES_W-1:0]                  byte_threshold_q;
+  logic                                cnp_enable;
 
   logic                                fill_active;
   logic [ENTRY_W-1:0]                  fill_index;
@@ -123,6 +124,10 @@ module ack_slice
     end
   end
 
+  // A threshold of 0 turns congestion notification off. The test is made
+  // once here, so that each bank only gates its compare with it.
+  assign cnp_enable = cnp_threshold_q != '0;
+
   // steer each descriptor to its bank queue
   assign arrival.ack_req = desc_q.ack_req;
   assign arrival.ecn = desc_q.ecn;
@@ -166,6 +171,7 @@ module ack_slice
       .cur_tick       (cur_tick),
       .arm_tick       (arm_tick),
       .cnp_threshold  (cnp_threshold_q),
+      .cnp_enable     (cnp_enable),
       .byte_threshold (byte_threshold_q),
       .map_rd_entry   (map_rd_entry[b]),
       .map_rd_armed   (map_rd_armed[b]),
diff --git a/rtl/top/ack_axi_regs.sv b/rtl/top/ack_axi_regs.sv
index baf3384..89e3c80 100644
--- a/rtl/top/ack_axi_regs.sv
+++ b/rtl/top/ack_axi_regs.sv
@@ -152,7 +152,7 @@ module ack_axi_regs
     );
   end
 
-  // store the clamped values
+  // store the written values, ACK_DELAY clamped
   always_ff @(posedge config_clk[0]) begin
     if (!s_axi_aresetn)
       tick_period <= TICK_PERIOD_DEFAULT;
@@ -171,7 +171,7 @@ module ack_axi_regs
     if (!s_axi_aresetn)
       cnp_threshold <= CNP_THRESHOLD_DEFAULT;
     else
-      cnp_threshold <= (cnp_threshold_merged == '0) ? MARKS_W'(1) : cnp_threshold_merged;
+      cnp_threshold <= cnp_threshold_merged;
   end
 
   always_ff @(posedge config_clk[3]) begin
