module sde_regfile
  import sde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk_cfg,
  input  logic                  reset_n,
  output logic                  unit_reset_n,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [13:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [13:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  output logic [LANES-1:0]      config_enable,
  output logic [LANES-1:0]      config_protocol,
  output logic [LANES-1:0]      config_freeze,
  output logic [LANES*4-1:0]    config_pattern_enable,
  output logic [LANES*8-1:0]    config_high,
  output logic [LANES*8-1:0]    config_low,
  output logic [LANES*11-1:0]   config_period,
  output logic [LANES*288-1:0]  config_pattern_value,
  output logic [LANES*288-1:0]  config_pattern_mask,
  output logic [LANES-1:0]      config_clear_toggle,

  input  logic [LANES-1:0]      status_enabled,
  input  logic [LANES-1:0]      status_locked,
  input  logic [LANES-1:0]      status_frozen,
  input  logic [LANES*7-1:0]    status_write_pointer,
  input  logic [LANES*32-1:0]   count_frames,
  input  logic [LANES*32-1:0]   count_matches,
  input  logic [LANES*32-1:0]   count_errors,
  input  logic [LANES*32-1:0]   count_skipped,
  input  logic [LANES*64-1:0]   segment_valid,

  output logic [LANES-1:0]      history_read_enable,
  output logic [LANES*7-1:0]    history_read_addr,
  input  logic [LANES*64-1:0]   history_read_data,

  input  logic                  read_side_open,
  input  logic                  held_by_marks
);

  // word offsets within a lane
  localparam logic [5:0] OFFSET_CONTROL = 6'h00;
  localparam logic [5:0] OFFSET_THRESHOLD = 6'h01;
  localparam logic [5:0] OFFSET_PERIOD = 6'h02;
  localparam logic [5:0] OFFSET_SEGMENT_CLEAR = 6'h03;
  localparam logic [5:0] OFFSET_STATUS = 6'h04;
  localparam logic [5:0] OFFSET_FRAMES = 6'h05;
  localparam logic [5:0] OFFSET_MATCHES = 6'h06;
  localparam logic [5:0] OFFSET_ERRORS = 6'h07;
  localparam logic [5:0] OFFSET_SKIPPED = 6'h08;
  localparam logic [5:0] OFFSET_VALID_LOW = 6'h09;
  localparam logic [5:0] OFFSET_VALID_HIGH = 6'h0A;

  sde_reset_reg u_reset (
    .clk         (clk_cfg),
    .reset_in_n  (reset_n),
    .reset_out_n (unit_reset_n)
  );

  // input registers
  logic        awvalid_q;
  logic [11:0] awaddr_q;
  logic        wvalid_q;
  logic [24:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bready_q;
  logic        arvalid_q;
  logic [11:0] araddr_q;
  logic        rready_q;

  always_ff @(posedge clk_cfg) begin
    if (!unit_reset_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      bready_q <= 1'b0;
      arvalid_q <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      awvalid_q <= axi_awvalid;
      wvalid_q <= axi_wvalid;
      bready_q <= axi_bready;
      arvalid_q <= axi_arvalid;
      rready_q <= axi_rready;
    end
  end

  always_ff @(posedge clk_cfg) begin
    awaddr_q <= axi_awaddr[13:2];
    wdata_q <= axi_wdata[24:0];
    wstrb_q <= axi_wstrb;
    araddr_q <= axi_araddr[13:2];
  end

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // write channel
  logic        address_held;
  logic        data_held;
  logic        write_busy;
  logic [1:0]  response_delay;
  logic        bvalid_previous;
  logic        write_done;
  logic        write_perform;
  logic [11:0] write_address;
  logic [24:0] write_data;
  logic [3:0]  write_strobe;

  assign write_perform = address_held && data_held && !write_busy;
  assign write_done = bvalid_previous && bready_q;

  always_ff @(posedge clk_cfg) begin
    if (!unit_reset_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_busy <= 1'b0;
      response_delay <= 2'b00;
      bvalid_previous <= 1'b0;
    end else begin
      axi_awready <= awvalid_q && !axi_awready && !address_held;
      axi_wready <= wvalid_q && !axi_wready && !data_held;
      if (write_done) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        write_busy <= 1'b0;
      end else begin
        if (axi_awready) begin
          address_held <= 1'b1;
        end
        if (axi_wready) begin
          data_held <= 1'b1;
        end
        if (write_perform) begin
          write_busy <= 1'b1;
        end
      end
      response_delay <= {response_delay[0], write_perform};
      bvalid_previous <= axi_bvalid;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_awready) begin
      write_address <= awaddr_q;
    end
    if (axi_wready) begin
      write_data <= wdata_q;
      write_strobe <= wstrb_q;
    end
  end

  // the response rises two cycles after the write, so that a SEGMENT_CLEAR toggle has
  // cleared the lane's valid bits by then
  // bready holds bvalid directly, as rready holds rvalid, because a valid that waited for the
  // registered copy would stay high for a cycle after its transfer and give a second response
  always_ff @(posedge clk_cfg) begin
    if (!unit_reset_n) begin
      axi_bvalid <= 1'b0;
    end else if (response_delay[1]) begin
      axi_bvalid <= 1'b1;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // write decode
  logic       write_lane_word;
  logic [1:0] write_lane;
  logic [5:0] write_offset;

  assign write_lane_word = write_perform && write_address[11:8] == LANE_BASE[13:10];
  assign write_lane = write_address[7:6];
  assign write_offset = write_address[5:0];

  // lane registers
  logic       control_enable [LANES];
  logic       control_protocol [LANES];
  logic       control_freeze [LANES];
  logic [3:0] control_patterns [LANES];
  logic [7:0] threshold_high [LANES];
  logic [7:0] threshold_low [LANES];
  logic [10:0] period [LANES];
  logic       clear_toggle [LANES];
  logic [8:0] pattern_value [LANES][32];
  logic [8:0] pattern_mask [LANES][32];

  logic [24:0] control_word [LANES];
  logic [24:0] threshold_word [LANES];
  logic [24:0] period_word [LANES];
  logic [24:0] pattern_word [LANES][32];

  for (genvar k = 0; k < LANES; k++) begin : lanes
    logic select;

    assign select = write_lane_word && write_lane == 2'(k);

    assign control_word[k] = {17'd0, control_patterns[k], 1'b0, control_freeze[k], control_protocol[k], control_enable[k]};
    assign threshold_word[k] = {9'd0, threshold_low[k], threshold_high[k]};
    assign period_word[k] = {14'd0, period[k]};

    always_ff @(posedge clk_cfg) begin
      if (!unit_reset_n) begin
        control_enable[k] <= 1'b0;
        control_protocol[k] <= PROTOCOL_8B10B;
        control_freeze[k] <= 1'b0;
        control_patterns[k] <= 4'b0;
        threshold_high[k] <= 8'hA0;
        threshold_low[k] <= 8'h60;
        period[k] <= 11'd40;
        clear_toggle[k] <= 1'b0;
      end else if (select) begin
        if (write_offset == OFFSET_CONTROL && write_strobe[0]) begin
          control_enable[k] <= write_data[0];
          control_protocol[k] <= write_data[1];
          control_freeze[k] <= write_data[2];
          control_patterns[k] <= write_data[7:4];
        end
        if (write_offset == OFFSET_THRESHOLD && write_strobe[0]) begin
          threshold_high[k] <= write_data[7:0];
        end
        if (write_offset == OFFSET_THRESHOLD && write_strobe[1]) begin
          threshold_low[k] <= write_data[15:8];
        end
        if (write_offset == OFFSET_PERIOD && write_strobe[0]) begin
          period[k][7:0] <= write_data[7:0];
        end
        if (write_offset == OFFSET_PERIOD && write_strobe[1]) begin
          period[k][10:8] <= write_data[10:8];
        end
        if (write_offset == OFFSET_SEGMENT_CLEAR && write_strobe[0] && write_data[0]) begin
          clear_toggle[k] <= !clear_toggle[k];
        end
      end
    end

    for (genvar n = 0; n < 32; n++) begin : patterns
      assign pattern_word[k][n] = {pattern_mask[k][n], 7'd0, pattern_value[k][n]};

      always_ff @(posedge clk_cfg) begin
        if (!unit_reset_n) begin
          pattern_value[k][n] <= 9'd0;
          pattern_mask[k][n] <= 9'd0;
        end else if (select && write_offset == 6'(32 + n)) begin
          if (write_strobe[0]) begin
            pattern_value[k][n][7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            pattern_value[k][n][8] <= write_data[8];
          end
          if (write_strobe[2]) begin
            pattern_mask[k][n][7:0] <= write_data[23:16];
          end
          if (write_strobe[3]) begin
            pattern_mask[k][n][8] <= write_data[24];
          end
        end
      end

      assign config_pattern_value[(k*32+n)*9 +: 9] = pattern_value[k][n];
      assign config_pattern_mask[(k*32+n)*9 +: 9] = pattern_mask[k][n];
    end

    assign config_enable[k] = control_enable[k];
    assign config_protocol[k] = control_protocol[k];
    assign config_freeze[k] = control_freeze[k];
    assign config_pattern_enable[k*4 +: 4] = control_patterns[k];
    assign config_high[k*8 +: 8] = threshold_high[k];
    assign config_low[k*8 +: 8] = threshold_low[k];
    assign config_period[k*11 +: 11] = period[k];
    assign config_clear_toggle[k] = clear_toggle[k];
  end

  // read channel
  logic        read_busy;
  logic [1:0]  read_stage;
  logic        rvalid_previous;
  logic        read_done;
  logic [11:0] read_address;
  logic [6:0]  history_address;

  assign read_done = rvalid_previous && rready_q;

  always_ff @(posedge clk_cfg) begin
    if (!unit_reset_n) begin
      axi_arready <= 1'b0;
      read_busy <= 1'b0;
      read_stage <= 2'b00;
      rvalid_previous <= 1'b0;
      history_read_enable <= '0;
    end else begin
      axi_arready <= arvalid_q && !axi_arready && !read_busy;
      if (axi_arready) begin
        read_busy <= 1'b1;
      end else if (read_done) begin
        read_busy <= 1'b0;
      end
      read_stage <= {read_stage[0], axi_arready};
      rvalid_previous <= axi_rvalid;
      for (int k = 0; k < LANES; k++) begin
        history_read_enable[k] <= axi_arready && araddr_q[11:10] == HISTORY_BASE[13:12] && araddr_q[9:8] == 2'(k);
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_arready) begin
      read_address <= araddr_q;
      history_address <= araddr_q[7:1];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : history_addresses
    assign history_read_addr[k*7 +: 7] = history_address;
  end

  // read decode
  logic       read_id;
  logic       read_status;
  logic       read_lane_word;
  logic       read_history;
  logic [1:0] read_lane;
  logic [5:0] read_offset;
  logic       read_core_word;

  assign read_id = read_address == ADDR_ID[13:2];
  assign read_status = read_address == ADDR_STATUS[13:2];
  assign read_lane_word = read_address[11:8] == LANE_BASE[13:10];
  assign read_history = read_address[11:10] == HISTORY_BASE[13:12];
  assign read_lane = read_history ? read_address[9:8] : read_address[7:6];
  assign read_offset = read_address[5:0];
  assign read_core_word = read_offset >= OFFSET_STATUS && read_offset <= OFFSET_VALID_HIGH;

  // first read cycle
  // the lane counters and status change on clk_core and are sampled here over timed paths,
  // with no synchronizer, because clk_cfg is clk_core divided by two
  logic [24:0] register_word;
  logic [24:0] register_sample;
  logic [31:0] core_sample [LANES];
  logic [2:0]  status_sample;

  always_comb begin
    register_word = 25'd0;
    for (int k = 0; k < LANES; k++) begin
      if (read_lane_word && read_lane == 2'(k)) begin
        if (read_offset == OFFSET_CONTROL) begin
          register_word = control_word[k];
        end
        if (read_offset == OFFSET_THRESHOLD) begin
          register_word = threshold_word[k];
        end
        if (read_offset == OFFSET_PERIOD) begin
          register_word = period_word[k];
        end
        if (read_offset[5]) begin
          register_word = pattern_word[k][read_offset[4:0]];
        end
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_stage[0]) begin
      register_sample <= register_word;
      status_sample <= {~|status_enabled, held_by_marks, read_side_open};
    end
  end

  always_ff @(posedge clk_cfg) begin
    for (int k = 0; k < LANES; k++) begin
      if (read_stage[0]) begin
        case (read_offset)
          OFFSET_STATUS:     core_sample[k] <= {17'd0, status_write_pointer[k*7 +: 7], 5'd0, status_frozen[k], status_locked[k], status_enabled[k]};
          OFFSET_FRAMES:     core_sample[k] <= count_frames[k*32 +: 32];
          OFFSET_MATCHES:    core_sample[k] <= count_matches[k*32 +: 32];
          OFFSET_ERRORS:     core_sample[k] <= count_errors[k*32 +: 32];
          OFFSET_SKIPPED:    core_sample[k] <= count_skipped[k*32 +: 32];
          OFFSET_VALID_LOW:  core_sample[k] <= segment_valid[k*64 +: 32];
          OFFSET_VALID_HIGH: core_sample[k] <= segment_valid[k*64+32 +: 32];
          default:           core_sample[k] <= 32'd0;
        endcase
      end
    end
  end

  // second read cycle: history data and the answer
  logic [31:0] answer;

  always_comb begin
    answer = {7'd0, register_sample};
    if (read_id) begin
      answer = {ID_CODE, ID_VERSION, 4'd0, 4'(LANES)};
    end
    if (read_status) begin
      answer = {29'd0, status_sample};
    end
    for (int k = 0; k < LANES; k++) begin
      if (read_lane_word && read_core_word && read_lane == 2'(k)) begin
        answer = core_sample[k];
      end
      if (read_history && read_lane == 2'(k)) begin
        answer = read_address[0] ? history_read_data[k*64+32 +: 32] : history_read_data[k*64 +: 32];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_stage[1]) begin
      axi_rdata <= answer;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!unit_reset_n) begin
      axi_rvalid <= 1'b0;
    end else if (read_stage[1]) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
