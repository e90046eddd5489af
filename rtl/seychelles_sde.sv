module seychelles_sde #(
  parameter int LANES = 3
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_rd,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_rd_n,

  input  logic         replay_valid,
  input  logic [511:0] replay_data,
  input  logic [5:0]   replay_tag,
  input  logic         replay_first,
  output logic         replay_credit,
  output logic         replay_active,

  output logic         mark_valid,
  output logic [47:0]  mark_time,
  output logic [5:0]   mark_segment,
  output logic [1:0]   mark_lane,
  output logic [1:0]   mark_pattern,
  input  logic         mark_ready,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [13:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [13:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // pin reset registers
  logic core_reset_n;
  logic cfg_reset_n;
  logic rd_reset_n;

  sde_reset_reg u_rst_core_pin (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  sde_reset_reg u_rst_cfg_pin (
    .clk         (clk_cfg),
    .reset_in_n  (rst_cfg_n),
    .reset_out_n (cfg_reset_n)
  );

  sde_reset_reg u_rst_rd_pin (
    .clk         (clk_rd),
    .reset_in_n  (rst_rd_n),
    .reset_out_n (rd_reset_n)
  );

  // replay ingress and tag column
  logic                 readout_write_enable;
  logic [6:0]           readout_write_addr;
  logic [LANES*128-1:0] readout_write_data;
  logic                 tag_write_enable;
  logic [6:0]           tag_write_addr;
  logic [6:0]           tag_write_data;
  logic [6:0]           tag_read_addr;
  logic [6:0]           tag_read_data;
  logic [7:0]           write_pointer_gray;
  logic [7:0]           read_pointer_gray;
  logic                 write_reset_n;
  logic                 read_reset_n;
  logic                 write_request;
  logic                 write_acknowledge;
  logic                 read_request;
  logic                 read_acknowledge;

  sde_ingress #(.LANES(LANES)) u_ingress (
    .clk_rd               (clk_rd),
    .reset_n              (rd_reset_n),
    .replay_valid         (replay_valid),
    .replay_data          (replay_data),
    .replay_tag           (replay_tag),
    .replay_first         (replay_first),
    .replay_credit        (replay_credit),
    .replay_active        (replay_active),
    .readout_write_enable (readout_write_enable),
    .readout_write_addr   (readout_write_addr),
    .readout_write_data   (readout_write_data),
    .tag_write_enable     (tag_write_enable),
    .tag_write_addr       (tag_write_addr),
    .tag_write_data       (tag_write_data),
    .write_pointer_gray   (write_pointer_gray),
    .read_pointer_gray    (read_pointer_gray),
    .write_reset_n        (write_reset_n),
    .write_request        (write_request),
    .write_acknowledge    (write_acknowledge),
    .read_reset_n         (read_reset_n),
    .read_request         (read_request),
    .read_acknowledge     (read_acknowledge)
  );

  sde_tag_column u_tag_column (
    .clk_rd       (clk_rd),
    .write_enable (tag_write_enable),
    .write_addr   (tag_write_addr),
    .write_data   (tag_write_data),
    .read_addr    (tag_read_addr),
    .read_data    (tag_read_data)
  );

  // issue
  logic [LANES-1:0] status_enabled;
  logic [6:0]       queue_free;
  logic             issue_valid;
  logic [6:0]       issue_addr;
  logic [5:0]       issue_tag;
  logic             issue_first;
  logic             issue_swap;
  logic             flush_active;
  logic             held_by_marks;
  logic             read_side_open;

  sde_issue #(.LANES(LANES)) u_issue (
    .clk_core           (clk_core),
    .reset_n            (core_reset_n),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .read_reset_n       (read_reset_n),
    .read_request       (read_request),
    .read_acknowledge   (read_acknowledge),
    .write_reset_n      (write_reset_n),
    .write_request      (write_request),
    .write_acknowledge  (write_acknowledge),
    .tag_read_addr      (tag_read_addr),
    .tag_read_data      (tag_read_data),
    .lane_enabled       (status_enabled),
    .queue_free         (queue_free),
    .issue_valid        (issue_valid),
    .issue_addr         (issue_addr),
    .issue_tag          (issue_tag),
    .issue_first        (issue_first),
    .issue_swap         (issue_swap),
    .flush_active       (flush_active),
    .held_by_marks      (held_by_marks),
    .read_side_open     (read_side_open)
  );

  // lane configuration and status
  logic                 config_reset_n;
  logic [LANES-1:0]     config_enable;
  logic [LANES-1:0]     config_protocol;
  logic [LANES-1:0]     config_freeze;
  logic [LANES*4-1:0]   config_pattern_enable;
  logic [LANES*8-1:0]   config_high;
  logic [LANES*8-1:0]   config_low;
  logic [LANES*11-1:0]  config_period;
  logic [LANES*288-1:0] config_pattern_value;
  logic [LANES*288-1:0] config_pattern_mask;
  logic [LANES-1:0]     config_clear_toggle;
  logic [LANES-1:0]     status_locked;
  logic [LANES-1:0]     status_frozen;
  logic [LANES*7-1:0]   status_write_pointer;
  logic [LANES*32-1:0]  count_frames;
  logic [LANES*32-1:0]  count_matches;
  logic [LANES*32-1:0]  count_errors;
  logic [LANES*32-1:0]  count_skipped;
  logic [LANES*64-1:0]  segment_valid;
  logic [LANES-1:0]     history_read_enable;
  logic [LANES*7-1:0]   history_read_addr;
  logic [LANES*64-1:0]  history_read_data;
  logic [LANES-1:0]     frame_valid;
  logic [LANES*48-1:0]  frame_time;
  logic [LANES*6-1:0]   frame_segment;
  logic [LANES*4-1:0]   frame_match;

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : lanes
    logic         readout_read_enable;
    logic [6:0]   readout_read_addr;
    logic [63:0]  readout_low_data;
    logic [63:0]  readout_high_data;

    sde_readout_ram u_readout_low (
      .write_clk    (clk_rd),
      .write_enable (readout_write_enable),
      .write_addr   (readout_write_addr),
      .write_data   (readout_write_data[k*128 +: 64]),
      .read_clk     (clk_core),
      .read_enable  (readout_read_enable),
      .read_addr    (readout_read_addr),
      .read_data    (readout_low_data)
    );

    sde_readout_ram u_readout_high (
      .write_clk    (clk_rd),
      .write_enable (readout_write_enable),
      .write_addr   (readout_write_addr),
      .write_data   (readout_write_data[k*128+64 +: 64]),
      .read_clk     (clk_core),
      .read_enable  (readout_read_enable),
      .read_addr    (readout_read_addr),
      .read_data    (readout_high_data)
    );

    sde_lane #(.LANE(k)) u_lane (
      .clk_core              (clk_core),
      .reset_n               (core_reset_n),
      .scan_en               (scan_en),
      .issue_valid           (issue_valid),
      .issue_addr            (issue_addr),
      .issue_tag             (issue_tag),
      .issue_first           (issue_first),
      .issue_swap            (issue_swap),
      .flush_active          (flush_active),
      .readout_read_enable   (readout_read_enable),
      .readout_read_addr     (readout_read_addr),
      .readout_read_data     ({readout_high_data, readout_low_data}),
      .config_enable         (config_enable[k]),
      .config_protocol       (config_protocol[k]),
      .config_freeze         (config_freeze[k]),
      .config_pattern_enable (config_pattern_enable[k*4 +: 4]),
      .config_high           (config_high[k*8 +: 8]),
      .config_low            (config_low[k*8 +: 8]),
      .config_period         (config_period[k*11 +: 11]),
      .config_pattern_value  (config_pattern_value[k*288 +: 288]),
      .config_pattern_mask   (config_pattern_mask[k*288 +: 288]),
      .config_clear_toggle   (config_clear_toggle[k]),
      .config_reset_n        (config_reset_n),
      .status_enabled        (status_enabled[k]),
      .status_locked         (status_locked[k]),
      .status_frozen         (status_frozen[k]),
      .status_write_pointer  (status_write_pointer[k*7 +: 7]),
      .count_frames          (count_frames[k*32 +: 32]),
      .count_matches         (count_matches[k*32 +: 32]),
      .count_errors          (count_errors[k*32 +: 32]),
      .count_skipped         (count_skipped[k*32 +: 32]),
      .segment_valid         (segment_valid[k*64 +: 64]),
      .clk_cfg               (clk_cfg),
      .history_read_enable   (history_read_enable[k]),
      .history_read_addr     (history_read_addr[k*7 +: 7]),
      .history_read_data     (history_read_data[k*64 +: 64]),
      .frame_valid           (frame_valid[k]),
      .frame_time            (frame_time[k*48 +: 48]),
      .frame_segment         (frame_segment[k*6 +: 6]),
      .frame_match           (frame_match[k*4 +: 4])
    );
  end

  // mark queue
  sde_mark_queue #(.LANES(LANES)) u_mark_queue (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .frame_valid   (frame_valid),
    .frame_time    (frame_time),
    .frame_segment (frame_segment),
    .frame_match   (frame_match),
    .queue_free    (queue_free),
    .mark_valid    (mark_valid),
    .mark_time     (mark_time),
    .mark_segment  (mark_segment),
    .mark_lane     (mark_lane),
    .mark_pattern  (mark_pattern),
    .mark_ready    (mark_ready)
  );

  // register file
  sde_regfile #(.LANES(LANES)) u_regfile (
    .clk_cfg               (clk_cfg),
    .reset_n               (cfg_reset_n),
    .unit_reset_n          (config_reset_n),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .config_enable         (config_enable),
    .config_protocol       (config_protocol),
    .config_freeze         (config_freeze),
    .config_pattern_enable (config_pattern_enable),
    .config_high           (config_high),
    .config_low            (config_low),
    .config_period         (config_period),
    .config_pattern_value  (config_pattern_value),
    .config_pattern_mask   (config_pattern_mask),
    .config_clear_toggle   (config_clear_toggle),
    .status_enabled        (status_enabled),
    .status_locked         (status_locked),
    .status_frozen         (status_frozen),
    .status_write_pointer  (status_write_pointer),
    .count_frames          (count_frames),
    .count_matches         (count_matches),
    .count_errors          (count_errors),
    .count_skipped         (count_skipped),
    .segment_valid         (segment_valid),
    .history_read_enable   (history_read_enable),
    .history_read_addr     (history_read_addr),
    .history_read_data     (history_read_data),
    .read_side_open        (read_side_open),
    .held_by_marks         (held_by_marks)
  );

  // scan chains are stitched after placement
  assign scan_out = 32'd0;

endmodule
