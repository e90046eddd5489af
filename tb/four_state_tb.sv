`timescale 1ns/1ps

module four_state_tb;

  // minimum reset lengths, in edges of each reset's own clock
  localparam int CORE_RESET_EDGES = 8;
  localparam int CFG_RESET_EDGES = 3;
  localparam int RD_RESET_EDGES = 8;

  localparam int DEPTH = 128;
  localparam int MAX_BEATS = 1024;
  localparam int REPORTS_PER_OUTPUT = 4;

  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_STATUS = 14'h004;
  localparam logic [13:0] LANE0 = 14'h400;
  localparam logic [13:0] LANE1 = 14'h500;
  localparam logic [13:0] CONTROL = 14'h00;
  localparam logic [13:0] STATUS = 14'h10;
  localparam logic [13:0] FRAMES = 14'h14;
  localparam logic [13:0] VALID_LOW = 14'h24;

  logic clk_core;
  logic clk_cfg;
  logic clk_rd;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_rd_n;

  logic replay_valid;
  logic [511:0] replay_data;
  logic [5:0] replay_tag;
  logic replay_first;
  logic replay_credit;
  logic replay_active;

  logic mark_valid;
  logic [47:0] mark_time;
  logic [5:0] mark_segment;
  logic [1:0] mark_lane;
  logic [1:0] mark_pattern;
  logic mark_ready;

  logic axi_awvalid;
  logic axi_awready;
  logic [13:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [13:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  seychelles_sde dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_rd(clk_rd),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_rd_n(rst_rd_n),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_tag(replay_tag),
    .replay_first(replay_first),
    .replay_credit(replay_credit),
    .replay_active(replay_active),
    .mark_valid(mark_valid),
    .mark_time(mark_time),
    .mark_segment(mark_segment),
    .mark_lane(mark_lane),
    .mark_pattern(mark_pattern),
    .mark_ready(mark_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // flush state of both sides of the readout buffer crossing
  logic rd_pin_reset_n;
  logic write_unit_reset_n;
  logic [2:0] write_requester;
  logic [3:0] write_wait_count;
  logic write_acknowledge;
  logic [2:0] write_flush_stage1;
  logic [2:0] write_flush_stage2;
  logic [7:0] write_pointer;
  logic [7:0] write_pointer_gray;
  logic [7:0] credit_pointer;
  logic [7:0] read_pointer_stage1;
  logic [7:0] read_pointer_stage2;

  logic core_pin_reset_n;
  logic read_unit_reset_n;
  logic [2:0] read_requester;
  logic [3:0] read_wait_count;
  logic read_acknowledge;
  logic [2:0] read_flush_stage1;
  logic [2:0] read_flush_stage2;
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_gray;
  logic [7:0] write_pointer_stage1;
  logic [7:0] write_pointer_stage2;

  // A missing name stops the build, so no register can drop out of the check. Every flop
  // of the netlists drives QN alone, so each register reads as the inverse of that pin.
`ifdef FOUR_STATE_NETLIST
  assign rd_pin_reset_n = ~dut.\u_rst_rd_pin.reset_out_n$_DFF_P_ .QN;
  assign write_unit_reset_n = ~dut.\u_ingress.u_reset.reset_out_n$_DFF_P_ .QN;
  assign write_requester = ~{dut.\u_ingress.u_flush.requester_q[2]$_DFFE_PP_ .QN, dut.\u_ingress.u_flush.requester_q[1]$_DFFE_PP_ .QN,
                             dut.\u_ingress.u_flush.requester_q[0]$_SDFFE_PP0P_ .QN};
  assign write_wait_count = ~{dut.\u_ingress.u_flush.wait_count_q[3]$_SDFFE_PP0P_ .QN, dut.\u_ingress.u_flush.wait_count_q[2]$_SDFFE_PP0P_ .QN,
                              dut.\u_ingress.u_flush.wait_count_q[1]$_SDFFE_PP0P_ .QN, dut.\u_ingress.u_flush.wait_count_q[0]$_SDFFE_PP0P_ .QN};
  assign write_acknowledge = ~dut.\u_ingress.u_flush.acknowledge_q$_DFF_P_ .QN;
  assign write_flush_stage1 = ~{dut.\u_ingress.u_flush_sync.stage1_q[2]$_DFF_P_ .QN, dut.\u_ingress.u_flush_sync.stage1_q[1]$_DFF_P_ .QN,
                                dut.\u_ingress.u_flush_sync.stage1_q[0]$_DFF_P_ .QN};
  assign write_flush_stage2 = ~{dut.\u_ingress.u_flush_sync.stage2_q[2]$_DFF_P_ .QN, dut.\u_ingress.u_flush_sync.stage2_q[1]$_DFF_P_ .QN,
                                dut.\u_ingress.u_flush_sync.stage2_q[0]$_DFF_P_ .QN};
  assign write_pointer = ~{dut.\u_ingress.write_pointer_q[7]$_DFF_P_ .QN, dut.\u_ingress.write_pointer_q[6]$_DFF_P_ .QN,
                           dut.\u_ingress.write_pointer_q[5]$_DFF_P_ .QN, dut.\u_ingress.write_pointer_q[4]$_DFF_P_ .QN,
                           dut.\u_ingress.write_pointer_q[3]$_DFF_P_ .QN, dut.\u_ingress.write_pointer_q[2]$_DFF_P_ .QN,
                           dut.\u_ingress.write_pointer_q[1]$_DFF_P_ .QN, dut.\u_ingress.write_pointer_q[0]$_DFF_P_ .QN};
  assign write_pointer_gray = ~{dut.\u_ingress.write_pointer_gray_q[7]$_DFF_P_ .QN, dut.\u_ingress.write_pointer_gray_q[6]$_DFF_P_ .QN,
                                dut.\u_ingress.write_pointer_gray_q[5]$_DFF_P_ .QN, dut.\u_ingress.write_pointer_gray_q[4]$_DFF_P_ .QN,
                                dut.\u_ingress.write_pointer_gray_q[3]$_DFF_P_ .QN, dut.\u_ingress.write_pointer_gray_q[2]$_DFF_P_ .QN,
                                dut.\u_ingress.write_pointer_gray_q[1]$_DFF_P_ .QN, dut.\u_ingress.write_pointer_gray_q[0]$_DFF_P_ .QN};
  assign credit_pointer = ~{dut.\u_ingress.credit_pointer_q[7]$_DFFE_PP_ .QN, dut.\u_ingress.credit_pointer_q[6]$_DFFE_PP_ .QN,
                            dut.\u_ingress.credit_pointer_q[5]$_DFFE_PP_ .QN, dut.\u_ingress.credit_pointer_q[4]$_DFFE_PP_ .QN,
                            dut.\u_ingress.credit_pointer_q[3]$_DFFE_PP_ .QN, dut.\u_ingress.credit_pointer_q[2]$_DFFE_PP_ .QN,
                            dut.\u_ingress.credit_pointer_q[1]$_DFFE_PP_ .QN, dut.\u_ingress.credit_pointer_q[0]$_DFFE_PP_ .QN};
  assign read_pointer_stage1 = ~{dut.\u_ingress.u_read_pointer_sync.stage1_q[7]$_DFF_P_ .QN, dut.\u_ingress.u_read_pointer_sync.stage1_q[6]$_DFF_P_ .QN,
                                 dut.\u_ingress.u_read_pointer_sync.stage1_q[5]$_DFF_P_ .QN, dut.\u_ingress.u_read_pointer_sync.stage1_q[4]$_DFF_P_ .QN,
                                 dut.\u_ingress.u_read_pointer_sync.stage1_q[3]$_DFF_P_ .QN, dut.\u_ingress.u_read_pointer_sync.stage1_q[2]$_DFF_P_ .QN,
                                 dut.\u_ingress.u_read_pointer_sync.stage1_q[1]$_DFF_P_ .QN, dut.\u_ingress.u_read_pointer_sync.stage1_q[0]$_DFF_P_ .QN};
  assign read_pointer_stage2 = ~{dut.\u_ingress.u_read_pointer_sync.stage2_q[7]$_DFF_P_ .QN, dut.\u_ingress.u_read_pointer_sync.stage2_q[6]$_DFF_P_ .QN,
                                 dut.\u_ingress.u_read_pointer_sync.stage2_q[5]$_DFF_P_ .QN, dut.\u_ingress.u_read_pointer_sync.stage2_q[4]$_DFF_P_ .QN,
                                 dut.\u_ingress.u_read_pointer_sync.stage2_q[3]$_DFF_P_ .QN, dut.\u_ingress.u_read_pointer_sync.stage2_q[2]$_DFF_P_ .QN,
                                 dut.\u_ingress.u_read_pointer_sync.stage2_q[1]$_DFF_P_ .QN, dut.\u_ingress.u_read_pointer_sync.stage2_q[0]$_DFF_P_ .QN};
  assign core_pin_reset_n = ~dut.\u_rst_core_pin.reset_out_n$_DFF_P_ .QN;
  assign read_unit_reset_n = ~dut.\u_issue.u_reset.reset_out_n$_DFF_P_ .QN;
  assign read_requester = ~{dut.\u_issue.u_flush.requester_q[2]$_DFFE_PP_ .QN, dut.\u_issue.u_flush.requester_q[1]$_DFFE_PP_ .QN,
                            dut.\u_issue.u_flush.requester_q[0]$_SDFFE_PP0P_ .QN};
  assign read_wait_count = ~{dut.\u_issue.u_flush.wait_count_q[3]$_SDFFE_PP0P_ .QN, dut.\u_issue.u_flush.wait_count_q[2]$_SDFFE_PP0P_ .QN,
                             dut.\u_issue.u_flush.wait_count_q[1]$_SDFFE_PP0P_ .QN, dut.\u_issue.u_flush.wait_count_q[0]$_SDFFE_PP0P_ .QN};
  assign read_acknowledge = ~dut.\u_issue.u_flush.acknowledge_q$_DFF_P_ .QN;
  assign read_flush_stage1 = ~{dut.\u_issue.u_flush_sync.stage1_q[2]$_DFF_P_ .QN, dut.\u_issue.u_flush_sync.stage1_q[1]$_DFF_P_ .QN,
                               dut.\u_issue.u_flush_sync.stage1_q[0]$_DFF_P_ .QN};
  assign read_flush_stage2 = ~{dut.\u_issue.u_flush_sync.stage2_q[2]$_DFF_P_ .QN, dut.\u_issue.u_flush_sync.stage2_q[1]$_DFF_P_ .QN,
                               dut.\u_issue.u_flush_sync.stage2_q[0]$_DFF_P_ .QN};
  assign read_pointer = ~{dut.\u_issue.read_pointer_q[7]$_DFF_P_ .QN, dut.\u_issue.read_pointer_q[6]$_DFF_P_ .QN,
                          dut.\u_issue.read_pointer_q[5]$_DFF_P_ .QN, dut.\u_issue.read_pointer_q[4]$_DFF_P_ .QN,
                          dut.\u_issue.read_pointer_q[3]$_DFF_P_ .QN, dut.\u_issue.read_pointer_q[2]$_DFF_P_ .QN,
                          dut.\u_issue.read_pointer_q[1]$_DFF_P_ .QN, dut.\u_issue.read_pointer_q[0]$_DFF_P_ .QN};
  assign read_pointer_gray = ~{dut.\u_issue.read_pointer_gray_q[7]$_DFF_P_ .QN, dut.\u_issue.read_pointer_gray_q[6]$_DFF_P_ .QN,
                               dut.\u_issue.read_pointer_gray_q[5]$_DFF_P_ .QN, dut.\u_issue.read_pointer_gray_q[4]$_DFF_P_ .QN,
                               dut.\u_issue.read_pointer_gray_q[3]$_DFF_P_ .QN, dut.\u_issue.read_pointer_gray_q[2]$_DFF_P_ .QN,
                               dut.\u_issue.read_pointer_gray_q[1]$_DFF_P_ .QN, dut.\u_issue.read_pointer_gray_q[0]$_DFF_P_ .QN};
  assign write_pointer_stage1 = ~{dut.\u_issue.u_write_pointer_sync.stage1_q[7]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage1_q[6]$_DFF_P_ .QN,
                                  dut.\u_issue.u_write_pointer_sync.stage1_q[5]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage1_q[4]$_DFF_P_ .QN,
                                  dut.\u_issue.u_write_pointer_sync.stage1_q[3]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage1_q[2]$_DFF_P_ .QN,
                                  dut.\u_issue.u_write_pointer_sync.stage1_q[1]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage1_q[0]$_DFF_P_ .QN};
  assign write_pointer_stage2 = ~{dut.\u_issue.u_write_pointer_sync.stage2_q[7]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage2_q[6]$_DFF_P_ .QN,
                                  dut.\u_issue.u_write_pointer_sync.stage2_q[5]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage2_q[4]$_DFF_P_ .QN,
                                  dut.\u_issue.u_write_pointer_sync.stage2_q[3]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage2_q[2]$_DFF_P_ .QN,
                                  dut.\u_issue.u_write_pointer_sync.stage2_q[1]$_DFF_P_ .QN, dut.\u_issue.u_write_pointer_sync.stage2_q[0]$_DFF_P_ .QN};
`else
  assign rd_pin_reset_n = dut.u_rst_rd_pin.reset_out_n;
  assign write_unit_reset_n = dut.u_ingress.u_reset.reset_out_n;
  assign write_requester = dut.u_ingress.u_flush.requester_q;
  assign write_wait_count = dut.u_ingress.u_flush.wait_count_q;
  assign write_acknowledge = dut.u_ingress.u_flush.acknowledge_q;
  assign write_flush_stage1 = dut.u_ingress.u_flush_sync.stage1_q;
  assign write_flush_stage2 = dut.u_ingress.u_flush_sync.stage2_q;
  assign write_pointer = dut.u_ingress.write_pointer_q;
  assign write_pointer_gray = dut.u_ingress.write_pointer_gray_q;
  assign credit_pointer = dut.u_ingress.credit_pointer_q;
  assign read_pointer_stage1 = dut.u_ingress.u_read_pointer_sync.stage1_q;
  assign read_pointer_stage2 = dut.u_ingress.u_read_pointer_sync.stage2_q;
  assign core_pin_reset_n = dut.u_rst_core_pin.reset_out_n;
  assign read_unit_reset_n = dut.u_issue.u_reset.reset_out_n;
  assign read_requester = dut.u_issue.u_flush.requester_q;
  assign read_wait_count = dut.u_issue.u_flush.wait_count_q;
  assign read_acknowledge = dut.u_issue.u_flush.acknowledge_q;
  assign read_flush_stage1 = dut.u_issue.u_flush_sync.stage1_q;
  assign read_flush_stage2 = dut.u_issue.u_flush_sync.stage2_q;
  assign read_pointer = dut.u_issue.read_pointer_q;
  assign read_pointer_gray = dut.u_issue.read_pointer_gray_q;
  assign write_pointer_stage1 = dut.u_issue.u_write_pointer_sync.stage1_q;
  assign write_pointer_stage2 = dut.u_issue.u_write_pointer_sync.stage2_q;
`endif

  // clocks
  // clk_cfg toggles on every clk_core rising edge, so that its rising edges fall on every other one
  initial begin
    clk_core = 0;
    clk_cfg = 0;
    forever begin
      #0.5;
      clk_core = 1;
      clk_cfg = ~clk_cfg;
      #0.5;
      clk_core = 0;
    end
  end

  // clk_rd edges sit on an exact grid from an unrelated start, so the rounding to 1 ps never accumulates
  initial begin
    real next_edge;
    clk_rd = 0;
    next_edge = 0.3137;
    forever begin
      #(next_edge - $realtime);
      clk_rd = ~clk_rd;
      next_edge = next_edge + 5.0 / 12.0;
    end
  end

  // Outputs and the state that reset sets are checked from each reset's release. The
  // acknowledger and the synchronizers follow the other side, and the low acknowledge may
  // still be on its way then, so they are checked once the side's unit reset has ended.
  bit rd_checked;
  bit core_checked;
  bit cfg_checked;
  bit write_side_running;
  bit read_side_running;
  int rd_edges;
  int core_edges;
  int cfg_edges;
  int unknown_count [string];
  int errors;

  function automatic string bits_of(logic [63:0] value, int width);
    string bits;
    bits = $sformatf("%0d'b", width);
    for (int i = width - 1; i >= 0; i--) bits = {bits, $sformatf("%b", value[i])};
    return bits;
  endfunction

  function automatic void expect_known(string name, logic [63:0] value, int width, string clock_name);
    if (!$isunknown(value)) return;
    if (!unknown_count.exists(name)) unknown_count[name] = 0;
    unknown_count[name]++;
    if (unknown_count[name] > REPORTS_PER_OUTPUT) return;
    $error("%s is %s at %0.3f ns, a %s edge", name, bits_of(value, width), $realtime, clock_name);
  endfunction

  always @(clk_rd) begin
    if (rd_checked) begin
      rd_edges++;
      expect_known("replay_credit", 64'(replay_credit), 1, "clk_rd");
      expect_known("replay_active", 64'(replay_active), 1, "clk_rd");
      expect_known("u_rst_rd_pin.reset_out_n", 64'(rd_pin_reset_n), 1, "clk_rd");
      expect_known("u_ingress.u_reset.reset_out_n", 64'(write_unit_reset_n), 1, "clk_rd");
      expect_known("u_ingress.u_flush.requester_q", 64'(write_requester), 3, "clk_rd");
      expect_known("u_ingress.u_flush.wait_count_q", 64'(write_wait_count), 4, "clk_rd");
      expect_known("u_ingress.write_pointer_q", 64'(write_pointer), 8, "clk_rd");
      expect_known("u_ingress.write_pointer_gray_q", 64'(write_pointer_gray), 8, "clk_rd");
      expect_known("u_ingress.credit_pointer_q", 64'(credit_pointer), 8, "clk_rd");
    end
    if (write_side_running) begin
      expect_known("u_ingress.u_flush.acknowledge_q", 64'(write_acknowledge), 1, "clk_rd");
      expect_known("u_ingress.u_flush_sync.stage1_q", 64'(write_flush_stage1), 3, "clk_rd");
      expect_known("u_ingress.u_flush_sync.stage2_q", 64'(write_flush_stage2), 3, "clk_rd");
      expect_known("u_ingress.u_read_pointer_sync.stage1_q", 64'(read_pointer_stage1), 8, "clk_rd");
      expect_known("u_ingress.u_read_pointer_sync.stage2_q", 64'(read_pointer_stage2), 8, "clk_rd");
    end
  end

  always @(clk_core) begin
    if (core_checked) begin
      core_edges++;
      expect_known("mark_valid", 64'(mark_valid), 1, "clk_core");
      if (mark_valid === 1'b1) begin
        expect_known("mark_time", 64'(mark_time), 48, "clk_core");
        expect_known("mark_segment", 64'(mark_segment), 6, "clk_core");
        expect_known("mark_lane", 64'(mark_lane), 2, "clk_core");
        expect_known("mark_pattern", 64'(mark_pattern), 2, "clk_core");
      end
      expect_known("u_rst_core_pin.reset_out_n", 64'(core_pin_reset_n), 1, "clk_core");
      expect_known("u_issue.u_reset.reset_out_n", 64'(read_unit_reset_n), 1, "clk_core");
      expect_known("u_issue.u_flush.requester_q", 64'(read_requester), 3, "clk_core");
      expect_known("u_issue.u_flush.wait_count_q", 64'(read_wait_count), 4, "clk_core");
      expect_known("u_issue.read_pointer_q", 64'(read_pointer), 8, "clk_core");
      expect_known("u_issue.read_pointer_gray_q", 64'(read_pointer_gray), 8, "clk_core");
    end
    if (read_side_running) begin
      expect_known("u_issue.u_flush.acknowledge_q", 64'(read_acknowledge), 1, "clk_core");
      expect_known("u_issue.u_flush_sync.stage1_q", 64'(read_flush_stage1), 3, "clk_core");
      expect_known("u_issue.u_flush_sync.stage2_q", 64'(read_flush_stage2), 3, "clk_core");
      expect_known("u_issue.u_write_pointer_sync.stage1_q", 64'(write_pointer_stage1), 8, "clk_core");
      expect_known("u_issue.u_write_pointer_sync.stage2_q", 64'(write_pointer_stage2), 8, "clk_core");
    end
  end

  always @(clk_cfg) begin
    if (cfg_checked) begin
      cfg_edges++;
      expect_known("axi_awready", 64'(axi_awready), 1, "clk_cfg");
      expect_known("axi_wready", 64'(axi_wready), 1, "clk_cfg");
      expect_known("axi_bvalid", 64'(axi_bvalid), 1, "clk_cfg");
      expect_known("axi_bresp", 64'(axi_bresp), 2, "clk_cfg");
      expect_known("axi_arready", 64'(axi_arready), 1, "clk_cfg");
      expect_known("axi_rvalid", 64'(axi_rvalid), 1, "clk_cfg");
      expect_known("axi_rresp", 64'(axi_rresp), 2, "clk_cfg");
      if (axi_rvalid === 1'b1) expect_known("axi_rdata", 64'(axi_rdata), 32, "clk_cfg");
    end
  end

  function automatic void check_failed(string what);
    errors++;
    $error("%s", what);
  endfunction

  // With both resets in, each side takes PEND and clears its pointers, so it must leave its
  // reset that way. An unknown requester that an RTL if resolves to REQ fails here.
  localparam logic [2:0] REQUESTER_PEND = 3'b010;

  function automatic void expect_value(string name, logic [63:0] value, logic [63:0] expected, int width, string when);
    if (value === expected) return;
    check_failed($sformatf("%s is %s %s, not %s", name, bits_of(value, width), when, bits_of(expected, width)));
  endfunction

  initial begin
    string when;
    wait (rd_checked);
    for (int edges = 0; edges < 4 && write_unit_reset_n !== 1'b1; edges++) @(negedge clk_rd);
    write_side_running = 1;
    when = $sformatf("as the write side leaves reset at %0.3f ns", $realtime);
    expect_value("u_ingress.u_reset.reset_out_n", 64'(write_unit_reset_n), 64'(1), 1, when);
    expect_value("u_ingress.u_flush.requester_q", 64'(write_requester), 64'(REQUESTER_PEND), 3, when);
    expect_value("u_ingress.u_flush.wait_count_q", 64'(write_wait_count), 0, 4, when);
    expect_value("u_ingress.write_pointer_q", 64'(write_pointer), 0, 8, when);
    expect_value("u_ingress.write_pointer_gray_q", 64'(write_pointer_gray), 0, 8, when);
    expect_value("u_ingress.credit_pointer_q", 64'(credit_pointer), 0, 8, when);
    $display("four-state: write side out of reset at %0.3f ns, requester %b, pointers %h %h %h",
             $realtime, write_requester, write_pointer, write_pointer_gray, credit_pointer);
  end

  initial begin
    string when;
    wait (core_checked);
    for (int edges = 0; edges < 4 && read_unit_reset_n !== 1'b1; edges++) @(negedge clk_core);
    read_side_running = 1;
    when = $sformatf("as the read side leaves reset at %0.3f ns", $realtime);
    expect_value("u_issue.u_reset.reset_out_n", 64'(read_unit_reset_n), 64'(1), 1, when);
    expect_value("u_issue.u_flush.requester_q", 64'(read_requester), 64'(REQUESTER_PEND), 3, when);
    expect_value("u_issue.u_flush.wait_count_q", 64'(read_wait_count), 0, 4, when);
    expect_value("u_issue.read_pointer_q", 64'(read_pointer), 0, 8, when);
    expect_value("u_issue.read_pointer_gray_q", 64'(read_pointer_gray), 0, 8, when);
    $display("four-state: read side out of reset at %0.3f ns, requester %b, pointers %h %h",
             $realtime, read_requester, read_pointer, read_pointer_gray);
  end

  // opening time, counted in clk_core cycles from the later release of rst_core_n and rst_rd_n
  int open_cycles;

  initial begin
    realtime released_at;
    open_cycles = 0;
    wait (core_checked && rd_checked);
    released_at = $realtime;
    fork
      wait (replay_active === 1'b1);
      forever @(posedge clk_core) open_cycles++;
    join_any
    disable fork;
    $display("four-state: replay_active rises at %0.3f ns, %0d clk_core cycles after the release at %0.3f ns",
             $realtime, open_cycles, released_at);
  end

  // replay driver
  logic [519:0] beat_mem [MAX_BEATS];
  int beats_to_send;
  int beats_sent;
  bit feed_on;
  int credits_held;
  int credits_total;

  always @(negedge clk_rd) begin
    if (replay_active !== 1'b1) begin
      credits_held = 0;
    end else if (replay_credit === 1'b1) begin
      credits_held++;
      credits_total++;
      if (credits_held > DEPTH) check_failed($sformatf("%0d credits held, more than the buffer", credits_held));
    end
    replay_valid = 0;
    if (feed_on && replay_active === 1'b1 && credits_held > 0 && beats_sent < beats_to_send) begin
      replay_valid = 1;
      replay_data = beat_mem[beats_sent][511:0];
      replay_tag = beat_mem[beats_sent][517:512];
      replay_first = beat_mem[beats_sent][518];
      beats_sent++;
      credits_held--;
    end
  end

  // mark receiver; a transfer is counted when it is decided, half a cycle before its edge
  logic [31:0] ready_state;
  int marks_taken;
  int marks_held;

  always @(negedge clk_core) begin
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    mark_ready = ready_state[1:0] != 2'b00;
    if (core_checked && mark_valid === 1'b1) begin
      if (mark_ready) marks_taken++;
      else marks_held++;
    end
  end

  // AXI4-Lite master; inputs change at the falling edge of clk_cfg
  task automatic axi_write(logic [13:0] address, logic [31:0] data);
    bit address_fire;
    bit data_fire;
    int ticks;
    @(negedge clk_cfg);
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    ticks = 0;
    while (axi_awvalid || axi_wvalid) begin
      address_fire = axi_awvalid && axi_awready === 1'b1;
      data_fire = axi_wvalid && axi_wready === 1'b1;
      @(negedge clk_cfg);
      if (address_fire) axi_awvalid = 0;
      if (data_fire) axi_wvalid = 0;
      if (++ticks > 50) begin
        check_failed($sformatf("write to 0x%0h was never accepted", address));
        return;
      end
    end
    // the response waits two cycles for bready, so bvalid is held
    ticks = 0;
    while (axi_bvalid !== 1'b1) begin
      @(negedge clk_cfg);
      if (++ticks > 50) begin
        check_failed($sformatf("write to 0x%0h got no response", address));
        return;
      end
    end
    repeat (2) @(negedge clk_cfg);
    axi_bready = 1;
    @(negedge clk_cfg);
    axi_bready = 0;
  endtask

  task automatic axi_read(logic [13:0] address, output logic [31:0] data);
    bit address_fire;
    bit held;
    int ticks;
    data = 'x;
    @(negedge clk_cfg);
    axi_arvalid = 1;
    axi_araddr = address;
    ticks = 0;
    do begin
      address_fire = axi_arready === 1'b1;
      @(negedge clk_cfg);
      if (++ticks > 50) begin
        check_failed($sformatf("read of 0x%0h was never accepted", address));
        return;
      end
    end while (!address_fire);
    axi_arvalid = 0;
    // rready follows rvalid by one cycle, so the data is held for a cycle first
    ticks = 0;
    held = 0;
    forever begin
      if (axi_rvalid === 1'b1) begin
        if (held) begin
          axi_rready = 1;
          data = axi_rdata;
        end
        held = 1;
      end
      @(negedge clk_cfg);
      if (axi_rready) break;
      if (++ticks > 50) begin
        check_failed($sformatf("read of 0x%0h got no data", address));
        return;
      end
    end
    axi_rready = 0;
  endtask

  // the run
  real core_reset_at;
  real rd_reset_at;
  real later_reset_at;
  string beats_file;
  logic [31:0] value;
  logic [31:0] frames_total;
  int wait_cycles;
  int quiet_cycles;
  bit mid_reads_done;

  initial begin
    errors = 0;
    rd_checked = 0;
    core_checked = 0;
    cfg_checked = 0;
    write_side_running = 0;
    read_side_running = 0;
    rd_edges = 0;
    core_edges = 0;
    cfg_edges = 0;
    feed_on = 0;
    beats_sent = 0;
    credits_held = 0;
    credits_total = 0;
    marks_taken = 0;
    marks_held = 0;
    ready_state = 32'h1234_5679;

    // every input known from time 0
    scan_en = 0;
    scan_in = 0;
    replay_valid = 0;
    replay_data = 0;
    replay_tag = 0;
    replay_first = 0;
    mark_ready = 1;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    if (!$value$plusargs("core_reset_at_ns=%f", core_reset_at)) core_reset_at = 0.0;
    if (!$value$plusargs("rd_reset_at_ns=%f", rd_reset_at)) rd_reset_at = 0.0;
    later_reset_at = core_reset_at > rd_reset_at ? core_reset_at : rd_reset_at;
    rst_core_n = core_reset_at > 0.0;
    rst_cfg_n = 0;
    rst_rd_n = rd_reset_at > 0.0;

    if (!$value$plusargs("beats=%s", beats_file)) beats_file = "tests/cases/short_runs/beats.hex";
    if (!$value$plusargs("beat_count=%d", beats_to_send)) beats_to_send = 300;
    if (beats_to_send > MAX_BEATS) beats_to_send = MAX_BEATS;
    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = 'x;
    $readmemh(beats_file, beat_mem);
    for (int i = 0; i < beats_to_send; i++) begin
      if ($isunknown(beat_mem[i])) begin
        $fatal(1, "%s holds fewer than %0d beats", beats_file, beats_to_send);
      end
    end

    // The design's assertions are switched off until the resets are released, because a
    // disable condition taken from a unit reset is still unknown at the first edges.
    $assertoff(0, dut);

    // A reset that a plusarg delays is high until then. rst_core_n and rst_rd_n are each held for
    // exactly their minimum after the later of the two is asserted, as at power-up.
    fork
      begin
        if (core_reset_at > 0.0) #(core_reset_at) rst_core_n = 0;
        #(later_reset_at - core_reset_at);
        repeat (CORE_RESET_EDGES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1;
        core_checked = 1;
      end
      begin
        repeat (CFG_RESET_EDGES) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1;
        cfg_checked = 1;
      end
      begin
        if (rd_reset_at > 0.0) #(rd_reset_at) rst_rd_n = 0;
        #(later_reset_at - rd_reset_at);
        repeat (RD_RESET_EDGES) @(posedge clk_rd);
        @(negedge clk_rd);
        rst_rd_n = 1;
        rd_checked = 1;
      end
    join
    $asserton(0, dut);
    $display("resets released at %0.3f ns", $realtime);

    // lane 0 decodes 8b/10b and lane 1 64b/66b, both at the default period, with every
    // pattern enabled at mask 0, so that every frame gives four marks
    axi_write(LANE0 + CONTROL, 32'h0000_00F1);
    axi_write(LANE1 + CONTROL, 32'h0000_00F3);
    axi_read(ADDR_ID, value);
    if (value[31:4] !== 28'h5DE5_010) check_failed($sformatf("ID reads 0x%08h", value));
    axi_read(LANE0 + CONTROL, value);
    if (value !== 32'h0000_00F1) check_failed($sformatf("lane 0 CONTROL reads 0x%08h", value));

    wait_cycles = 0;
    while (replay_active !== 1'b1 && wait_cycles < 2000) begin
      @(negedge clk_rd);
      wait_cycles++;
    end

    // replay with register reads in mid-traffic, until every beat is issued and every credit is back
    if (replay_active === 1'b1) begin
      $display("replay_active high at %0.3f ns", $realtime);
      feed_on = 1;
      mid_reads_done = 0;
      wait_cycles = 0;
      while ((beats_sent < beats_to_send || credits_held < DEPTH) && wait_cycles < 20 * MAX_BEATS) begin
        @(negedge clk_rd);
        wait_cycles++;
        if (!mid_reads_done && beats_sent >= beats_to_send / 2) begin
          axi_read(LANE0 + STATUS, value);
          axi_read(ADDR_STATUS, value);
          mid_reads_done = 1;
        end
      end
      if (beats_sent < beats_to_send || credits_held < DEPTH)
        check_failed($sformatf("%0d of %0d beats sent and %0d credits held", beats_sent, beats_to_send, credits_held));
    end else begin
      check_failed("replay_active never rose after the resets");
    end

    quiet_cycles = 0;
    wait_cycles = 0;
    while (quiet_cycles < 100 && wait_cycles < 5000) begin
      @(negedge clk_core);
      wait_cycles++;
      quiet_cycles = mark_valid === 1'b1 ? 0 : quiet_cycles + 1;
    end

    axi_read(LANE0 + FRAMES, value);
    frames_total = value;
    axi_read(LANE1 + FRAMES, value);
    frames_total += value;
    axi_read(LANE0 + VALID_LOW, value);

    // sanity of the traffic, so that a run with no transfers cannot pass
    if (credits_total < DEPTH + beats_to_send) check_failed($sformatf("only %0d credits for %0d beats", credits_total, beats_to_send));
    if (marks_taken == 0 || marks_held == 0) check_failed($sformatf("%0d marks taken and %0d held", marks_taken, marks_held));
    if ($isunknown(frames_total) || marks_taken != 4 * frames_total)
      check_failed($sformatf("%0d marks for %0d frames", marks_taken, frames_total));

    $display("four-state: %0d clk_rd, %0d clk_core and %0d clk_cfg edges checked", rd_edges, core_edges, cfg_edges);
    $display("four-state: %0d beats, %0d credits, %0d frames, %0d marks taken, %0d cycles of a mark held",
             beats_sent, credits_total, frames_total, marks_taken, marks_held);
    foreach (unknown_count[name]) begin
      $display("four-state: %s unknown at %0d edges", name, unknown_count[name]);
      errors++;
    end
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $error("watchdog: the run did not end within 20 us");
    $finish;
  end

endmodule
