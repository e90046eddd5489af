module sde_mark_queue
  import sde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk_core,
  input  logic                  reset_n,
  input  logic [LANES-1:0]      frame_valid,
  input  logic [LANES*48-1:0]   frame_time,
  input  logic [LANES*6-1:0]    frame_segment,
  input  logic [LANES*4-1:0]    frame_match,
  output logic [6:0]            queue_free,
  output logic                  mark_valid,
  output logic [47:0]           mark_time,
  output logic [5:0]            mark_segment,
  output logic [1:0]            mark_lane,
  output logic [1:0]            mark_pattern,
  input  logic                  mark_ready
);

  localparam int RESULT_BITS = TIME_BITS + SEG_BITS + 4;
  localparam int ENTRY_BITS = RESULT_BITS + 2;
  localparam int MARK_BITS = TIME_BITS + SEG_BITS + 4;

  logic unit_reset_n;

  sde_reset_reg u_reset (
    .clk         (clk_core),
    .reset_in_n  (reset_n),
    .reset_out_n (unit_reset_n)
  );

  // frame fifos
  logic [LANES-1:0]       fifo_valid;
  logic [LANES-1:0]       fifo_pop;
  logic [RESULT_BITS-1:0] fifo_data [LANES];

  for (genvar k = 0; k < LANES; k++) begin : fifos
    sde_frame_fifo u_fifo (
      .clk        (clk_core),
      .reset_n    (unit_reset_n),
      .push       (frame_valid[k]),
      .push_data  ({frame_match[k*4 +: 4], frame_segment[k*6 +: 6], frame_time[k*48 +: 48]}),
      .pop        (fifo_pop[k]),
      .head_valid (fifo_valid[k]),
      .head_data  (fifo_data[k])
    );
  end

  // queue pointers
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] stored;
  logic       arbiter_valid;
  logic       room;
  logic       stored_any;

  assign stored = write_pointer - read_pointer;
  assign room = ({1'b0, stored} + {7'b0, arbiter_valid}) < 8'(QUEUE);
  assign stored_any = stored != 7'd0;

  // round-robin arbiter
  logic [1:0] last_grant;
  logic       grant_valid;
  logic [1:0] grant_lane;

  // the lowest waiting lane above the last grant wins, else the lowest waiting lane
  always_comb begin
    grant_valid = 1'b0;
    grant_lane = last_grant;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (fifo_valid[k]) begin
        grant_valid = room;
        grant_lane = 2'(k);
      end
    end
    for (int k = LANES - 1; k >= 0; k--) begin
      if (fifo_valid[k] && 2'(k) > last_grant) begin
        grant_valid = room;
        grant_lane = 2'(k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      fifo_pop[k] = grant_valid && grant_lane == 2'(k);
    end
  end

  logic [RESULT_BITS-1:0] grant_data;
  logic [ENTRY_BITS-1:0]  arbiter_data;

  always_comb begin
    grant_data = fifo_data[0];
    for (int k = 1; k < LANES; k++) begin
      if (grant_lane == 2'(k)) begin
        grant_data = fifo_data[k];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      last_grant <= 2'(LANES - 1);
      arbiter_valid <= 1'b0;
    end else begin
      if (grant_valid) begin
        last_grant <= grant_lane;
      end
      arbiter_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_valid) begin
      arbiter_data <= {grant_lane, grant_data};
    end
  end

  // queue macro
  logic        read_enable;
  logic [63:0] read_data;

  sde_queue_ram u_queue_ram (
    .write_clk    (clk_core),
    .write_enable (arbiter_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   ({{(64 - ENTRY_BITS){1'b0}}, arbiter_data}),
    .read_clk     (clk_core),
    .read_enable  (read_enable),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_data)
  );

  // the macro's read register holds the result under expansion, since it keeps its data while not read
  logic                 result_valid;
  logic [3:0]           result_taken;
  logic [TIME_BITS-1:0] result_time;
  logic [SEG_BITS-1:0]  result_segment;
  logic [3:0]           result_match;
  logic [1:0]           result_lane;
  logic [3:0]           remaining;
  logic [3:0]           lowest;
  logic [1:0]           pattern;
  logic                 present_valid;
  logic                 advance;
  logic                 result_finish;
  logic                 pending;

  assign result_time = read_data[TIME_BITS-1:0];
  assign result_segment = read_data[TIME_BITS +: SEG_BITS];
  assign result_match = read_data[TIME_BITS+SEG_BITS +: 4];
  assign result_lane = read_data[RESULT_BITS +: 2];

  assign remaining = result_valid ? result_match & ~result_taken : 4'b0;
  assign lowest = remaining & (~remaining + 4'd1);

  always_comb begin
    pattern = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (remaining[p]) begin
        pattern = 2'(p);
      end
    end
  end

  assign present_valid = remaining != 4'b0;
  assign advance = present_valid && !pending;
  assign result_finish = result_valid && (remaining & ~(advance ? lowest : 4'b0)) == 4'b0;
  assign read_enable = stored_any && (!result_valid || result_finish);

  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      result_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, arbiter_valid};
      read_pointer <= read_pointer + {6'd0, read_enable};
      result_valid <= read_enable || (result_valid && !result_finish);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      result_taken <= 4'b0;
    end else if (advance) begin
      result_taken <= result_taken | lowest;
    end
  end

  // skid register
  // the read and the expansion above decide from ready_q, the registered mark_ready, so a mark
  // offered while the output register held is kept here and offered again
  logic                 ready_q;
  logic                 skid_valid;
  logic [MARK_BITS-1:0] skid_data;
  logic                 next_valid;
  logic [MARK_BITS-1:0] next_data;

  assign pending = skid_valid && !ready_q;
  assign next_valid = pending || present_valid;
  assign next_data = pending ? skid_data : {pattern, result_lane, result_segment, result_time};

  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= mark_ready;
      skid_valid <= next_valid && mark_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (mark_valid && !pending) begin
      skid_data <= next_data;
    end
  end

  // output register, held by mark_ready alone
  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      mark_valid <= 1'b0;
    end else if (mark_ready || !mark_valid) begin
      mark_valid <= next_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (mark_ready || !mark_valid) begin
      {mark_pattern, mark_lane, mark_segment, mark_time} <= next_data;
    end
  end

  // free entries
  logic [2:0] arrivals;
  logic [7:0] free_next;
  logic [6:0] free;

  always_comb begin
    arrivals = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      arrivals = arrivals + {2'd0, frame_valid[k]};
    end
  end

  assign free_next = {1'b0, free} - {5'd0, arrivals} + {7'd0, result_finish};

  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      free <= 7'(QUEUE);
    end else begin
      free <= free_next[6:0];
    end
  end

  assign queue_free = free;

endmodule
