module sde_ingress
  import sde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk_rd,
  input  logic                 reset_n,
  input  logic                 replay_valid,
  input  logic [511:0]         replay_data,
  input  logic [5:0]           replay_tag,
  input  logic                 replay_first,
  output logic                 replay_credit,
  output logic                 replay_active,
  output logic                 readout_write_enable,
  output logic [6:0]           readout_write_addr,
  output logic [LANES*128-1:0] readout_write_data,
  output logic                 tag_write_enable,
  output logic [6:0]           tag_write_addr,
  output logic [6:0]           tag_write_data,
  output logic [7:0]           write_pointer_gray,
  input  logic [7:0]           read_pointer_gray,
  output logic                 write_reset_n,
  output logic                 write_request,
  output logic                 write_acknowledge,
  input  logic                 read_reset_n,
  input  logic                 read_request,
  input  logic                 read_acknowledge
);

  logic unit_reset_n;

  logic [7:0] read_pointer_gray_sync;
  logic read_reset_sync_n;
  logic read_request_sync;
  logic read_acknowledge_sync;

  logic is_open;
  logic clear_pointer;

  logic beat_valid_q;
  logic [LANES*128-1:0] beat_data_q;
  logic [5:0] beat_tag_q;
  logic beat_first_q;

  logic write_beat;
  logic [7:0] write_pointer_q;
  logic [7:0] write_pointer_next;
  logic [7:0] write_pointer_gray_q;

  logic [7:0] read_pointer;
  logic [7:0] credit_limit;
  logic [7:0] credit_pointer_q;
  logic send_credit;
  logic replay_credit_q;
  logic replay_active_q;

  sde_reset_reg u_reset (
    .clk(clk_rd),
    .reset_in_n(reset_n),
    .reset_out_n(unit_reset_n)
  );

  assign write_reset_n = unit_reset_n;

  // crossings from clk_core
  sde_sync2 #(
    .WIDTH(8)
  ) u_read_pointer_sync (
    .clk(clk_rd),
    .async_in(read_pointer_gray),
    .sync_out(read_pointer_gray_sync)
  );

  sde_sync2 #(
    .WIDTH(3)
  ) u_flush_sync (
    .clk(clk_rd),
    .async_in({read_reset_n, read_request, read_acknowledge}),
    .sync_out({read_reset_sync_n, read_request_sync, read_acknowledge_sync})
  );

  sde_flush_side u_flush (
    .clk(clk_rd),
    .reset_n(unit_reset_n),
    .peer_reset(!read_reset_sync_n),
    .peer_request(read_request_sync),
    .peer_acknowledge(read_acknowledge_sync),
    .request(write_request),
    .acknowledge(write_acknowledge),
    .is_open(is_open),
    .clear_pointer(clear_pointer)
  );

  // input registers, which drop a beat presented while replay_active is low;
  // a beat already held is not written once the side has closed
  always_ff @(posedge clk_rd) begin
    if (!unit_reset_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= replay_valid && replay_active_q;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (replay_valid) begin
      beat_data_q <= replay_data[LANES*128-1:0];
      beat_tag_q <= replay_tag;
      beat_first_q <= replay_first;
    end
  end

  assign write_beat = beat_valid_q && is_open;

  // buffer write
  assign readout_write_enable = write_beat;
  assign readout_write_addr = write_pointer_q[6:0];
  assign readout_write_data = beat_data_q;

  assign tag_write_enable = write_beat;
  assign tag_write_addr = write_pointer_q[6:0];
  assign tag_write_data = {beat_first_q, beat_tag_q};

  // write pointer
  always_comb begin
    write_pointer_next = write_pointer_q;
    if (clear_pointer) begin
      write_pointer_next = '0;
    end else if (write_beat) begin
      write_pointer_next = write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk_rd) begin
    write_pointer_q <= write_pointer_next;
    write_pointer_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
  end

  assign write_pointer_gray = write_pointer_gray_q;

  // credits chase the read pointer plus the depth
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      read_pointer[bit_index] = ^(read_pointer_gray_sync >> bit_index);
    end
  end

  assign credit_limit = read_pointer + 8'(DEPTH);
  assign send_credit = is_open && credit_pointer_q != credit_limit;

  always_ff @(posedge clk_rd) begin
    if (clear_pointer) begin
      credit_pointer_q <= '0;
    end else if (send_credit) begin
      credit_pointer_q <= credit_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (!unit_reset_n) begin
      replay_credit_q <= 1'b0;
      replay_active_q <= 1'b0;
    end else begin
      replay_credit_q <= send_credit;
      replay_active_q <= is_open;
    end
  end

  assign replay_credit = replay_credit_q;
  assign replay_active = replay_active_q;

endmodule
