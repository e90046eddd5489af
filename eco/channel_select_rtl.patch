diff --git a/rtl/sde_flush_side.sv b/rtl/sde_flush_side.sv
index 59531fb..846c5ce 100644
--- a/rtl/sde_flush_side.sv
+++ b/rtl/sde_flush_side.sv
@@ -9,7 +9,8 @@ module sde_flush_side
   output logic request,
   output logic acknowledge,
   output logic is_open,
-  output logic clear_pointer
+  output logic clear_pointer,
+  output logic take_peer_data
 );
 
   // bit 2 of the requester state is the request level itself, so the level
@@ -98,4 +99,11 @@ module sde_flush_side
   assign clear_pointer = acknowledge_q || peer_request || requester_q == REQUESTER_WAIT || requester_q == REQUESTER_DROP
                          || (!reset_n && peer_reset);
 
+  // Data that the peer holds still while its request or acknowledge is high
+  // is taken where this side first answers the request, or first sees the
+  // acknowledge of its own. The peer's level cannot fall before this side
+  // has answered, so the data stays still for the whole sampling window.
+  assign take_peer_data = (peer_request && !acknowledge_q)
+                          || (reset_n && requester_q == REQUESTER_REQ && peer_acknowledge);
+
 endmodule
diff --git a/rtl/sde_ingress.sv b/rtl/sde_ingress.sv
index d888edf..fe82496 100644
--- a/rtl/sde_ingress.sv
+++ b/rtl/sde_ingress.sv
@@ -14,6 +14,7 @@ module sde_ingress
   output logic                 readout_write_enable,
   output logic [6:0]           readout_write_addr,
   output logic [LANES*128-1:0] readout_write_data,
+  input  logic [LANES*choice_bits(LANES)-1:0] channel_choice,
   output logic                 tag_write_enable,
   output logic [6:0]           tag_write_addr,
   output logic [6:0]           tag_write_data,
@@ -37,8 +38,14 @@ module sde_ingress
   logic is_open;
   logic clear_pointer;
 
+  localparam int SPARES = 4 - LANES;
+  localparam int CHOICE_BITS = choice_bits(LANES);
+
+  logic take_peer_data;
+  logic [LANES*CHOICE_BITS-1:0] channel_q;
+
   logic beat_valid_q;
-  logic [LANES*128-1:0] beat_data_q;
+  logic [511:0] beat_data_q;
   logic [5:0] beat_tag_q;
   logic beat_first_q;
 
@@ -88,9 +95,18 @@ module sde_ingress
     .request(write_request),
     .acknowledge(write_acknowledge),
     .is_open(is_open),
-    .clear_pointer(clear_pointer)
+    .clear_pointer(clear_pointer),
+    .take_peer_data(take_peer_data)
   );
 
+  // The read side holds its copy of the channel choice while its flush level
+  // is high, and the level qualifies the copy here.
+  always_ff @(posedge clk_rd) begin
+    if (take_peer_data) begin
+      channel_q <= channel_choice;
+    end
+  end
+
   // input registers, which drop a beat presented while replay_active is low;
   // a beat already held is not written once the side has closed
   always_ff @(posedge clk_rd) begin
@@ -103,7 +119,7 @@ module sde_ingress
 
   always_ff @(posedge clk_rd) begin
     if (replay_valid) begin
-      beat_data_q <= replay_data[LANES*128-1:0];
+      beat_data_q <= replay_data;
       beat_tag_q <= replay_tag;
       beat_first_q <= replay_first;
     end
@@ -114,7 +130,17 @@ module sde_ingress
   // buffer write
   assign readout_write_enable = write_beat;
   assign readout_write_addr = write_pointer_q[6:0];
-  assign readout_write_data = beat_data_q;
+  // each lane's own channel or a spare one
+  for (genvar k = 0; k < LANES; k++) begin : lane_channels
+    always_comb begin
+      readout_write_data[k*128 +: 128] = beat_data_q[k*128 +: 128];
+      for (int spare = 0; spare < SPARES; spare++) begin
+        if (channel_q[k*CHOICE_BITS +: CHOICE_BITS] == CHOICE_BITS'(spare + 1)) begin
+          readout_write_data[k*128 +: 128] = beat_data_q[(LANES+spare)*128 +: 128];
+        end
+      end
+    end
+  end
 
   assign tag_write_enable = write_beat;
   assign tag_write_addr = write_pointer_q[6:0];
diff --git a/rtl/sde_issue.sv b/rtl/sde_issue.sv
index 5d9e704..fb2013c 100644
--- a/rtl/sde_issue.sv
+++ b/rtl/sde_issue.sv
@@ -24,7 +24,10 @@ module sde_issue
   output logic             issue_swap,
   output logic             flush_active,
   output logic             held_by_marks,
-  output logic             read_side_open
+  output logic             read_side_open,
+  input  logic [LANES*choice_bits(LANES)-1:0] channel_choice,
+  output logic [LANES*choice_bits(LANES)-1:0] channel_copy,
+  output logic [LANES*choice_bits(LANES)-1:0] channel_applied
 );
 
   // swap reads are this many cycles apart, so the write-back of the
@@ -107,7 +110,8 @@ module sde_issue
     .request(read_request),
     .acknowledge(read_acknowledge),
     .is_open(is_open),
-    .clear_pointer(clear_pointer)
+    .clear_pointer(clear_pointer),
+    .take_peer_data()
   );
 
   // head of the buffer
@@ -208,4 +212,30 @@ module sde_issue
   assign held_by_marks = held_by_marks_q;
   assign read_side_open = read_side_open_q;
 
+  // Channel choice. The copy holds while either flush level is high, so the
+  // write side can take it under the synchronized level, and the applied
+  // choice follows it then, so that it equals what the write side took. The
+  // reset of the applied choice keeps the enable rule in the register file
+  // known from power-up on; every reset of this side is followed by an
+  // exchange that sets it again.
+  logic [LANES*choice_bits(LANES)-1:0] channel_copy_q;
+  logic [LANES*choice_bits(LANES)-1:0] channel_applied_q;
+
+  always_ff @(posedge clk_core) begin
+    if (!read_request && !read_acknowledge) begin
+      channel_copy_q <= channel_choice;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!unit_reset_n) begin
+      channel_applied_q <= '0;
+    end else if (read_request || read_acknowledge) begin
+      channel_applied_q <= channel_copy_q;
+    end
+  end
+
+  assign channel_copy = channel_copy_q;
+  assign channel_applied = channel_applied_q;
+
 endmodule
diff --git a/rtl/sde_pkg.sv b/rtl/sde_pkg.sv
index 7338523..9eb93ab 100644
--- a/rtl/sde_pkg.sv
+++ b/rtl/sde_pkg.sv
@@ -46,6 +46,12 @@ package sde_pkg;
   // acknowledge: four edges of the slower clock and three of its own
   localparam int FLUSH_GUARD = 12;
 
+  // Bits of a lane's channel choice: 0 is the lane's own channel, n the
+  // spare channel LANES + n - 1. With no spare channel one bit stays 0.
+  function automatic int choice_bits(int lanes);
+    return 4 - lanes > 1 ? $clog2(4 - lanes + 1) : 1;
+  endfunction
+
   // cycles that a lane clock gate stays open after a disable
   localparam int CLEAR_CYCLES = 16;
 
@@ -55,7 +61,7 @@ package sde_pkg;
   localparam logic [13:0] LANE_BASE = 14'h400;
   localparam logic [13:0] HISTORY_BASE = 14'h2000;
   localparam logic [15:0] ID_CODE = 16'h5DE5;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   // sampling points precomputed from the period: k*P - 256 for k below MULTIPLES, and
   // for k below POINTS the offsets k*P - 256 modulo 256 and P/2 + k*P - 256 modulo 1024,
diff --git a/rtl/sde_regfile.sv b/rtl/sde_regfile.sv
index 3f043ed..fa3dc88 100644
--- a/rtl/sde_regfile.sv
+++ b/rtl/sde_regfile.sv
@@ -51,7 +51,10 @@ module sde_regfile
   input  logic [LANES*64-1:0]   history_read_data,
 
   input  logic                  read_side_open,
-  input  logic                  held_by_marks
+  input  logic                  held_by_marks,
+
+  output logic [LANES*choice_bits(LANES)-1:0] channel_choice,
+  input  logic [LANES*choice_bits(LANES)-1:0] channel_applied
 );
 
   // word offsets within a lane
@@ -66,6 +69,22 @@ module sde_regfile
   localparam logic [5:0] OFFSET_SKIPPED = 6'h08;
   localparam logic [5:0] OFFSET_VALID_LOW = 6'h09;
   localparam logic [5:0] OFFSET_VALID_HIGH = 6'h0A;
+  localparam logic [5:0] OFFSET_CHANNEL = 6'h0B;
+
+  localparam int CHOICE_BITS = choice_bits(LANES);
+
+  // channel number of a choice, and the choice of a channel for lane k
+  function automatic logic [1:0] channel_of(int k, logic [CHOICE_BITS-1:0] choice);
+    return choice == '0 ? 2'(k) : 2'(LANES - 1 + int'(choice));
+  endfunction
+
+  function automatic logic channel_allowed(int k, logic [1:0] channel);
+    return channel == 2'(k) || int'(channel) >= LANES;
+  endfunction
+
+  function automatic logic [CHOICE_BITS-1:0] choice_of(int k, logic [1:0] channel);
+    return channel == 2'(k) ? '0 : CHOICE_BITS'(int'(channel) - LANES + 1);
+  endfunction
 
   sde_reset_reg u_reset (
     .clk         (clk_cfg),
@@ -199,12 +218,14 @@ module sde_regfile
   logic [7:0] threshold_low [LANES];
   logic [10:0] period [LANES];
   logic       clear_toggle [LANES];
+  logic [CHOICE_BITS-1:0] channel [LANES];
   logic [8:0] pattern_value [LANES][32];
   logic [8:0] pattern_mask [LANES][32];
 
   logic [24:0] control_word [LANES];
   logic [24:0] threshold_word [LANES];
   logic [24:0] period_word [LANES];
+  logic [24:0] channel_word [LANES];
   logic [24:0] pattern_word [LANES][32];
 
   for (genvar k = 0; k < LANES; k++) begin : lanes
@@ -215,6 +236,7 @@ module sde_regfile
     assign control_word[k] = {17'd0, control_patterns[k], 1'b0, control_freeze[k], control_protocol[k], control_enable[k]};
     assign threshold_word[k] = {9'd0, threshold_low[k], threshold_high[k]};
     assign period_word[k] = {14'd0, period[k]};
+    assign channel_word[k] = {15'd0, channel_of(k, channel_applied[k*CHOICE_BITS +: CHOICE_BITS]), 6'd0, channel_of(k, channel[k])};
 
     always_ff @(posedge clk_cfg) begin
       if (!unit_reset_n) begin
@@ -226,9 +248,11 @@ module sde_regfile
         threshold_low[k] <= 8'h60;
         period[k] <= 11'd40;
         clear_toggle[k] <= 1'b0;
+        channel[k] <= '0;
       end else if (select) begin
+        // a lane is enabled only on the channel that the write side applies
         if (write_offset == OFFSET_CONTROL && write_strobe[0]) begin
-          control_enable[k] <= write_data[0];
+          control_enable[k] <= write_data[0] && channel[k] == channel_applied[k*CHOICE_BITS +: CHOICE_BITS];
           control_protocol[k] <= write_data[1];
           control_freeze[k] <= write_data[2];
           control_patterns[k] <= write_data[7:4];
@@ -248,6 +272,10 @@ module sde_regfile
         if (write_offset == OFFSET_SEGMENT_CLEAR && write_strobe[0] && write_data[0]) begin
           clear_toggle[k] <= !clear_toggle[k];
         end
+        // the choice changes only while the lane is disabled
+        if (write_offset == OFFSET_CHANNEL && write_strobe[0] && !control_enable[k] && channel_allowed(k, write_data[1:0])) begin
+          channel[k] <= choice_of(k, write_data[1:0]);
+        end
       end
     end
 
@@ -286,6 +314,7 @@ module sde_regfile
     assign config_low[k*8 +: 8] = threshold_low[k];
     assign config_period[k*11 +: 11] = period[k];
     assign config_clear_toggle[k] = clear_toggle[k];
+    assign channel_choice[k*CHOICE_BITS +: CHOICE_BITS] = channel[k];
   end
 
   // read channel
@@ -369,6 +398,9 @@ module sde_regfile
         if (read_offset == OFFSET_PERIOD) begin
           register_word = period_word[k];
         end
+        if (read_offset == OFFSET_CHANNEL) begin
+          register_word = channel_word[k];
+        end
         if (read_offset[5]) begin
           register_word = pattern_word[k][read_offset[4:0]];
         end
diff --git a/rtl/seychelles_sde.sv b/rtl/seychelles_sde.sv
index 4b59995..bd741c7 100644
--- a/rtl/seychelles_sde.sv
+++ b/rtl/seychelles_sde.sv
@@ -85,6 +85,9 @@ module seychelles_sde #(
   logic                 write_acknowledge;
   logic                 read_request;
   logic                 read_acknowledge;
+  logic [LANES*sde_pkg::choice_bits(LANES)-1:0] channel_choice;
+  logic [LANES*sde_pkg::choice_bits(LANES)-1:0] channel_copy;
+  logic [LANES*sde_pkg::choice_bits(LANES)-1:0] channel_applied;
 
   sde_ingress #(.LANES(LANES)) u_ingress (
     .clk_rd               (clk_rd),
@@ -98,6 +101,7 @@ module seychelles_sde #(
     .readout_write_enable (readout_write_enable),
     .readout_write_addr   (readout_write_addr),
     .readout_write_data   (readout_write_data),
+    .channel_choice       (channel_copy),
     .tag_write_enable     (tag_write_enable),
     .tag_write_addr       (tag_write_addr),
     .tag_write_data       (tag_write_data),
@@ -154,7 +158,10 @@ module seychelles_sde #(
     .issue_swap         (issue_swap),
     .flush_active       (flush_active),
     .held_by_marks      (held_by_marks),
-    .read_side_open     (read_side_open)
+    .read_side_open     (read_side_open),
+    .channel_choice     (channel_choice),
+    .channel_copy       (channel_copy),
+    .channel_applied    (channel_applied)
   );
 
   // lane configuration and status
@@ -320,7 +327,9 @@ module seychelles_sde #(
     .history_read_addr     (history_read_addr),
     .history_read_data     (history_read_data),
     .read_side_open        (read_side_open),
-    .held_by_marks         (held_by_marks)
+    .held_by_marks         (held_by_marks),
+    .channel_choice        (channel_choice),
+    .channel_applied       (channel_applied)
   );
 
   // scan chains are stitched after placement
