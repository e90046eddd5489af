diff --git a/tb/four_state_tb.sv b/tb/four_state_tb.sv
index 251c992..c8196ab 100644
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -7,6 +7,9 @@ module four_state_tb;
   localparam int CFG_RESET_EDGES = 3;
   localparam int RD_RESET_EDGES = 8;
 
+  // three lanes, each with a one-bit channel choice
+  localparam int LANES = 3;
+
   localparam int DEPTH = 128;
   localparam int MAX_BEATS = 1024;
   localparam int REPORTS_PER_OUTPUT = 4;
@@ -15,10 +18,12 @@ module four_state_tb;
   localparam logic [13:0] ADDR_STATUS = 14'h004;
   localparam logic [13:0] LANE0 = 14'h400;
   localparam logic [13:0] LANE1 = 14'h500;
+  localparam logic [13:0] LANE_STRIDE = 14'h100;
   localparam logic [13:0] CONTROL = 14'h00;
   localparam logic [13:0] STATUS = 14'h10;
   localparam logic [13:0] FRAMES = 14'h14;
   localparam logic [13:0] VALID_LOW = 14'h24;
+  localparam logic [13:0] CHANNEL = 14'h2C;
 
   logic clk_core;
   logic clk_cfg;
@@ -129,6 +134,13 @@ module four_state_tb;
   logic [7:0] read_pointer_gray;
   logic [7:0] write_pointer_stage1;
   logic [7:0] write_pointer_stage2;
+  logic read_side_open;
+
+  // channel choice: the register, the read side's copy and applied choice, the write side's copy
+  logic [LANES-1:0] channel_choice;
+  logic [LANES-1:0] channel_copy;
+  logic [LANES-1:0] channel_applied;
+  logic [LANES-1:0] write_channel;
 
   // A missing name stops the build, so no register can drop out of the check. Every flop
   // of the netlists drives QN alone, so each register reads as the inverse of that pin.
@@ -191,6 +203,15 @@ module four_state_tb;
                                   dut.\u_issue.u_write_pointer_sync.stage2_q[5]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage2_q[4]$_DFF_P_ .QN,
                                   dut.\u_issue.u_write_pointer_sync.stage2_q[3]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage2_q[2]$_DFF_P_ .QN,
                                   dut.\u_issue.u_write_pointer_sync.stage2_q[1]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage2_q[0]$_DFF_P_ .QN};
+  assign read_side_open = ~dut.\u_issue.read_side_open_q$_SDFF_PP0_ .QN;
+  assign channel_choice = ~{dut.\u_regfile.channel[2]$_SDFFE_PP0P_ .QN, dut.\u_regfile.channel[1]$_SDFFE_PP0P_ .QN,
+                            dut.\u_regfile.channel[0]$_SDFFE_PP0P_ .QN};
+  assign channel_copy = ~{dut.\u_issue.channel_copy_q[2]$_DFFE_PP_ .QN, dut.\u_issue.channel_copy_q[1]$_DFFE_PP_ .QN,
+                          dut.\u_issue.channel_copy_q[0]$_DFFE_PP_ .QN};
+  assign channel_applied = ~{dut.\u_issue.channel_applied_q[2]$_SDFFE_PP0P_ .QN, dut.\u_issue.channel_applied_q[1]$_SDFFE_PP0P_ .QN,
+                             dut.\u_issue.channel_applied_q[0]$_SDFFE_PP0P_ .QN};
+  assign write_channel = ~{dut.\u_ingress.channel_q[2]$_DFFE_PP_ .QN, dut.\u_ingress.channel_q[1]$_DFFE_PP_ .QN,
+                           dut.\u_ingress.channel_q[0]$_DFFE_PP_ .QN};
 `else
   assign rd_pin_reset_n = dut.u_rst_rd_pin.reset_out_n;
   assign write_unit_reset_n = dut.u_ingress.u_reset.reset_out_n;
@@ -215,6 +236,11 @@ module four_state_tb;
   assign read_pointer_gray = dut.u_issue.read_pointer_gray_q;
   assign write_pointer_stage1 = dut.u_issue.u_write_pointer_sync.stage1_q;
   assign write_pointer_stage2 = dut.u_issue.u_write_pointer_sync.stage2_q;
+  assign read_side_open = dut.u_issue.read_side_open_q;
+  assign channel_choice = {dut.u_regfile.channel[2], dut.u_regfile.channel[1], dut.u_regfile.channel[0]};
+  assign channel_copy = dut.u_issue.channel_copy_q;
+  assign channel_applied = dut.u_issue.channel_applied_q;
+  assign write_channel = dut.u_ingress.channel_q;
 `endif
 
   // clocks
@@ -249,12 +275,14 @@ module four_state_tb;
   bit rd_checked;
   bit core_checked;
   bit cfg_checked;
+  bit channel_checked;
   bit write_side_running;
   bit read_side_running;
   int rd_edges;
   int core_edges;
   int cfg_edges;
   int unknown_count [string];
+  int moved_count [string];
   int errors;
 
   function automatic string bits_of(logic [63:0] value, int width);
@@ -272,6 +300,20 @@ module four_state_tb;
     $error("%s is %s at %0.3f ns, a %s edge", name, bits_of(value, width), $realtime, clock_name);
   endfunction
 
+  // every lane on its own channel, choice 0
+  function automatic void expect_own_channels(string name, logic [LANES-1:0] value, string clock_name);
+    if ($isunknown(value)) begin
+      expect_known(name, 64'(value), LANES, clock_name);
+      return;
+    end
+    if (value == '0) return;
+    if (!moved_count.exists(name)) moved_count[name] = 0;
+    moved_count[name]++;
+    if (moved_count[name] > REPORTS_PER_OUTPUT) return;
+    $error("%s is %s at %0.3f ns, a %s edge, with a lane off its own channel", name, bits_of(64'(value), LANES), $realtime,
+           clock_name);
+  endfunction
+
   always @(clk_rd) begin
     if (rd_checked) begin
       rd_edges++;
@@ -292,6 +334,9 @@ module four_state_tb;
       expect_known("u_ingress.u_read_pointer_sync.stage1_q", 64'(read_pointer_stage1), 8, "clk_rd");
       expect_known("u_ingress.u_read_pointer_sync.stage2_q", 64'(read_pointer_stage2), 8, "clk_rd");
     end
+    if (channel_checked) begin
+      expect_own_channels("u_ingress.channel_q", write_channel, "clk_rd");
+    end
   end
 
   always @(clk_core) begin
@@ -318,6 +363,10 @@ module four_state_tb;
       expect_known("u_issue.u_write_pointer_sync.stage1_q", 64'(write_pointer_stage1), 8, "clk_core");
       expect_known("u_issue.u_write_pointer_sync.stage2_q", 64'(write_pointer_stage2), 8, "clk_core");
     end
+    if (channel_checked) begin
+      expect_own_channels("u_issue.channel_copy_q", channel_copy, "clk_core");
+      expect_own_channels("u_issue.channel_applied_q", channel_applied, "clk_core");
+    end
   end
 
   always @(clk_cfg) begin
@@ -331,6 +380,7 @@ module four_state_tb;
       expect_known("axi_rvalid", 64'(axi_rvalid), 1, "clk_cfg");
       expect_known("axi_rresp", 64'(axi_rresp), 2, "clk_cfg");
       if (axi_rvalid === 1'b1) expect_known("axi_rdata", 64'(axi_rdata), 32, "clk_cfg");
+      expect_known("u_regfile.channel", 64'(channel_choice), LANES, "clk_cfg");
     end
   end
 
@@ -396,6 +446,32 @@ module four_state_tb;
              $realtime, open_cycles, released_at);
   end
 
+  // The read side's copy holds from the first rise of its flush levels, and the write side
+  // takes it in the exchange, so it must hold the register's reset value by then.
+  bit channel_held_checked;
+
+  initial begin
+    string when;
+    channel_held_checked = 0;
+    wait (read_side_running);
+    while (read_requester[2] !== 1'b1 && read_acknowledge !== 1'b1) @(negedge clk_core);
+    when = $sformatf("as the read side's flush levels first rise at %0.3f ns", $realtime);
+    expect_value("u_regfile.channel", 64'(channel_choice), 0, LANES, when);
+    expect_value("u_issue.channel_copy_q", 64'(channel_copy), 0, LANES, when);
+    channel_held_checked = 1;
+    $display("four-state: read side holds its channel copy %b from %0.3f ns", channel_copy, $realtime);
+
+    while (replay_active !== 1'b1 || read_side_open !== 1'b1) @(negedge clk_core);
+    when = $sformatf("once both exchanges have ended at %0.3f ns", $realtime);
+    expect_value("u_regfile.channel", 64'(channel_choice), 0, LANES, when);
+    expect_value("u_issue.channel_copy_q", 64'(channel_copy), 0, LANES, when);
+    expect_value("u_issue.channel_applied_q", 64'(channel_applied), 0, LANES, when);
+    expect_value("u_ingress.channel_q", 64'(write_channel), 0, LANES, when);
+    channel_checked = 1;
+    $display("four-state: both exchanges ended at %0.3f ns, channel choice %b, copies %b %b %b",
+             $realtime, channel_choice, channel_copy, channel_applied, write_channel);
+  end
+
   // replay driver
   logic [519:0] beat_mem [MAX_BEATS];
   int beats_to_send;
@@ -518,6 +594,7 @@ module four_state_tb;
 
   // the run
   real core_reset_at;
+  real cfg_reset_at;
   real rd_reset_at;
   real later_reset_at;
   string beats_file;
@@ -532,6 +609,7 @@ module four_state_tb;
     rd_checked = 0;
     core_checked = 0;
     cfg_checked = 0;
+    channel_checked = 0;
     write_side_running = 0;
     read_side_running = 0;
     rd_edges = 0;
@@ -564,9 +642,10 @@ module four_state_tb;
     axi_rready = 0;
     if (!$value$plusargs("core_reset_at_ns=%f", core_reset_at)) core_reset_at = 0.0;
     if (!$value$plusargs("rd_reset_at_ns=%f", rd_reset_at)) rd_reset_at = 0.0;
+    if (!$value$plusargs("cfg_reset_at_ns=%f", cfg_reset_at)) cfg_reset_at = 0.0;
     later_reset_at = core_reset_at > rd_reset_at ? core_reset_at : rd_reset_at;
     rst_core_n = core_reset_at > 0.0;
-    rst_cfg_n = 0;
+    rst_cfg_n = cfg_reset_at > 0.0;
     rst_rd_n = rd_reset_at > 0.0;
 
     if (!$value$plusargs("beats=%s", beats_file)) beats_file = "tests/cases/short_runs/beats.hex";
@@ -585,7 +664,8 @@ module four_state_tb;
     $assertoff(0, dut);
 
     // A reset that a plusarg delays is high until then. rst_core_n and rst_rd_n are each held for
-    // exactly their minimum after the later of the two is asserted, as at power-up.
+    // exactly their minimum after the later of the two is asserted, as at power-up, and rst_cfg_n
+    // for exactly its own.
     fork
       begin
         if (core_reset_at > 0.0) #(core_reset_at) rst_core_n = 0;
@@ -594,12 +674,15 @@ module four_state_tb;
         @(negedge clk_core);
         rst_core_n = 1;
         core_checked = 1;
+        $display("four-state: rst_core_n low from %0.3f ns to %0.3f ns", core_reset_at, $realtime);
       end
       begin
+        if (cfg_reset_at > 0.0) #(cfg_reset_at) rst_cfg_n = 0;
         repeat (CFG_RESET_EDGES) @(posedge clk_cfg);
         @(negedge clk_cfg);
         rst_cfg_n = 1;
         cfg_checked = 1;
+        $display("four-state: rst_cfg_n low from %0.3f ns to %0.3f ns", cfg_reset_at, $realtime);
       end
       begin
         if (rd_reset_at > 0.0) #(rd_reset_at) rst_rd_n = 0;
@@ -608,6 +691,7 @@ module four_state_tb;
         @(negedge clk_rd);
         rst_rd_n = 1;
         rd_checked = 1;
+        $display("four-state: rst_rd_n low from %0.3f ns to %0.3f ns", rd_reset_at, $realtime);
       end
     join
     $asserton(0, dut);
@@ -618,7 +702,7 @@ module four_state_tb;
     axi_write(LANE0 + CONTROL, 32'h0000_00F1);
     axi_write(LANE1 + CONTROL, 32'h0000_00F3);
     axi_read(ADDR_ID, value);
-    if (value[31:4] !== 28'h5DE5_010) check_failed($sformatf("ID reads 0x%08h", value));
+    if (value !== {16'h5DE5, 8'h02, 4'h0, 4'(LANES)}) check_failed($sformatf("ID reads 0x%08h", value));
     axi_read(LANE0 + CONTROL, value);
     if (value !== 32'h0000_00F1) check_failed($sformatf("lane 0 CONTROL reads 0x%08h", value));
 
@@ -628,6 +712,19 @@ module four_state_tb;
       wait_cycles++;
     end
 
+    // every lane chose and applies its own channel
+    wait_cycles = 0;
+    while (!channel_checked && wait_cycles < 2000) begin
+      @(negedge clk_cfg);
+      wait_cycles++;
+    end
+    if (channel_checked) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        axi_read(LANE0 + 14'(lane) * LANE_STRIDE + CHANNEL, value);
+        if (value !== {22'd0, 2'(lane), 6'd0, 2'(lane)}) check_failed($sformatf("lane %0d CHANNEL reads 0x%08h", lane, value));
+      end
+    end
+
     // replay with register reads in mid-traffic, until every beat is issued and every credit is back
     if (replay_active === 1'b1) begin
       $display("replay_active high at %0.3f ns", $realtime);
@@ -672,10 +769,16 @@ module four_state_tb;
     $display("four-state: %0d clk_rd, %0d clk_core and %0d clk_cfg edges checked", rd_edges, core_edges, cfg_edges);
     $display("four-state: %0d beats, %0d credits, %0d frames, %0d marks taken, %0d cycles of a mark held",
              beats_sent, credits_total, frames_total, marks_taken, marks_held);
+    if (!channel_held_checked) check_failed("the read side's flush levels never rose");
+    if (!channel_checked) check_failed("the channel state was never checked, since both exchanges never ended");
     foreach (unknown_count[name]) begin
       $display("four-state: %s unknown at %0d edges", name, unknown_count[name]);
       errors++;
     end
+    foreach (moved_count[name]) begin
+      $display("four-state: %s with a lane off its own channel at %0d edges", name, moved_count[name]);
+      errors++;
+    end
     if (errors == 0) $display("FOUR-STATE PASS");
     else $display("FOUR-STATE FAIL");
     $finish;
