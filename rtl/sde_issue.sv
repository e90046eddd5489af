module sde_issue
  import sde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk_core,
  input  logic             reset_n,
  input  logic [7:0]       write_pointer_gray,
  output logic [7:0]       read_pointer_gray,
  output logic             read_reset_n,
  output logic             read_request,
  output logic             read_acknowledge,
  input  logic             write_reset_n,
  input  logic             write_request,
  input  logic             write_acknowledge,
  output logic [6:0]       tag_read_addr,
  input  logic [6:0]       tag_read_data,
  input  logic [LANES-1:0] lane_enabled,
  input  logic [6:0]       queue_free,
  output logic             issue_valid,
  output logic [6:0]       issue_addr,
  output logic [5:0]       issue_tag,
  output logic             issue_first,
  output logic             issue_swap,
  output logic             flush_active,
  output logic             held_by_marks,
  output logic             read_side_open
);

  // swap reads are this many cycles apart, so the write-back of the
  // previous swap has reached the carry-state macro before the next read
  localparam int SWAP_SPACING = 9;

  localparam logic [6:0] SPACE_SINGLE = 7'(LANES);
  localparam logic [6:0] SPACE_DOUBLE = 7'(2 * LANES);

  logic unit_reset_n;

  logic [7:0] write_pointer_gray_sync;
  logic write_reset_sync_n;
  logic write_request_sync;
  logic write_acknowledge_sync;

  logic is_open;
  logic clear_pointer;

  logic [7:0] write_pointer;
  logic [7:0] read_pointer_q;
  logic [7:0] read_pointer_next;
  logic [7:0] read_pointer_gray_q;

  logic head_exists;
  logic head_first;
  logic [5:0] head_tag;
  logic any_lane_enabled;
  logic starts_swap;
  logic recent_swap;
  logic swap_ready;
  logic space_ready;
  logic candidate;
  logic issue;

  logic [5:0] segment_q;
  logic swap_pending_q;
  logic [3:0] since_swap_q;

  logic issue_valid_q;
  logic [6:0] issue_addr_q;
  logic [5:0] issue_tag_q;
  logic issue_first_q;
  logic issue_swap_q;
  logic flush_active_q;
  logic held_by_marks_q;
  logic read_side_open_q;

  sde_reset_reg u_reset (
    .clk(clk_core),
    .reset_in_n(reset_n),
    .reset_out_n(unit_reset_n)
  );

  assign read_reset_n = unit_reset_n;

  // crossings from clk_rd
  sde_sync2 #(
    .WIDTH(8)
  ) u_write_pointer_sync (
    .clk(clk_core),
    .async_in(write_pointer_gray),
    .sync_out(write_pointer_gray_sync)
  );

  sde_sync2 #(
    .WIDTH(3)
  ) u_flush_sync (
    .clk(clk_core),
    .async_in({write_reset_n, write_request, write_acknowledge}),
    .sync_out({write_reset_sync_n, write_request_sync, write_acknowledge_sync})
  );

  sde_flush_side u_flush (
    .clk(clk_core),
    .reset_n(unit_reset_n),
    .peer_reset(!write_reset_sync_n),
    .peer_request(write_request_sync),
    .peer_acknowledge(write_acknowledge_sync),
    .request(read_request),
    .acknowledge(read_acknowledge),
    .is_open(is_open),
    .clear_pointer(clear_pointer)
  );

  // head of the buffer
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      write_pointer[bit_index] = ^(write_pointer_gray_sync >> bit_index);
    end
  end

  assign head_exists = read_pointer_q != write_pointer;
  assign tag_read_addr = read_pointer_q[6:0];
  assign head_first = tag_read_data[6];
  assign head_tag = tag_read_data[5:0];

  // issue decision
  assign any_lane_enabled = |lane_enabled;
  assign starts_swap = swap_pending_q || head_first || head_tag != segment_q;
  assign recent_swap = since_swap_q < 4'(SWAP_SPACING);
  assign swap_ready = !(starts_swap && recent_swap);
  assign space_ready = queue_free >= ((starts_swap || recent_swap) ? SPACE_DOUBLE : SPACE_SINGLE);
  assign candidate = is_open && head_exists && any_lane_enabled && swap_ready;
  assign issue = candidate && space_ready;

  // read pointer
  always_comb begin
    read_pointer_next = read_pointer_q;
    if (clear_pointer) begin
      read_pointer_next = '0;
    end else if (issue) begin
      read_pointer_next = read_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    read_pointer_q <= read_pointer_next;
    read_pointer_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
  end

  assign read_pointer_gray = read_pointer_gray_q;

  // segment and swap spacing
  // the first beat after a flush or after every lane was disabled is a
  // swap, because the lanes have dropped their state
  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      segment_q <= '0;
      swap_pending_q <= 1'b1;
      since_swap_q <= 4'(SWAP_SPACING);
    end else begin
      if (issue) begin
        segment_q <= head_tag;
      end

      if (clear_pointer || !any_lane_enabled) begin
        swap_pending_q <= 1'b1;
      end else if (issue) begin
        swap_pending_q <= 1'b0;
      end

      if (issue && starts_swap) begin
        since_swap_q <= 4'd1;
      end else if (recent_swap) begin
        since_swap_q <= since_swap_q + 1'b1;
      end
    end
  end

  // outputs
  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      issue_valid_q <= 1'b0;
      flush_active_q <= 1'b1;
      held_by_marks_q <= 1'b0;
      read_side_open_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      flush_active_q <= !is_open;
      held_by_marks_q <= candidate && !space_ready;
      read_side_open_q <= is_open;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      issue_addr_q <= read_pointer_q[6:0];
      issue_tag_q <= head_tag;
      issue_first_q <= head_first;
      issue_swap_q <= starts_swap;
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_addr = issue_addr_q;
  assign issue_tag = issue_tag_q;
  assign issue_first = issue_first_q;
  assign issue_swap = issue_swap_q;
  assign flush_active = flush_active_q;
  assign held_by_marks = held_by_marks_q;
  assign read_side_open = read_side_open_q;

endmodule
