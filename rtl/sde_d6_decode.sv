module sde_d6_decode
  import sde_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clear,
  input  logic                 protocol,
  input  logic                 in_valid,
  input  logic                 in_newseg,
  input  logic [SEG_BITS-1:0]  in_segment,
  input  logic [BEAT_BITS-1:0] in_beat,
  input  logic                 in_pair,
  input  logic [19:0]          in_pair_bits,
  input  logic [AGE_BITS-1:0]  in_age0,
  input  logic [AGE_BITS-1:0]  in_age1,
  input  logic                 in_start_disparity_valid,
  input  logic                 in_start_disparity,
  input  logic                 in_block,
  input  logic [65:0]          in_block_bits,
  input  logic [AGE_BITS-1:0]  in_block_age,
  input  logic                 in_header_valid,
  input  logic                 in_lock_lost,
  /* verilator lint_off UNUSEDSIGNAL */
  // every block reaching this stage was completed while locked
  input  logic                 in_locked,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 load,
  input  logic [D6_W-1:0]      load_state,
  output logic [D6_W-1:0]      state,
  output logic                 out_valid,
  output logic                 out_newseg,
  output logic [SEG_BITS-1:0]  out_segment,
  output logic [BEAT_BITS-1:0] out_beat,
  output logic [3:0]           out_count,
  output logic [71:0]          out_symbols,
  output logic [1:0]           out_errors,
  output logic [AGE_BITS-1:0]  out_age0,
  output logic [AGE_BITS-1:0]  out_age1,
  output logic                 out_block_is_start,
  output logic                 out_lock_lost,
  output logic [1:0]           out_entry_count,
  output logic [63:0]          out_entry0,
  output logic [63:0]          out_entry1,
  output logic [1:0]           out_error_increment
);

  logic [D6_W-1:0] current;

  assign current = load ? load_state : state;

  // 8b/10b pair, symbol 0 first
  logic       disparity_start;
  logic [8:0] symbol0;
  logic [8:0] symbol1;
  logic       error0;
  logic       error1;
  logic       disparity_middle;
  logic       disparity_end;

  assign disparity_start = in_start_disparity_valid ? in_start_disparity : current[0];

  sde_decoder_8b10b u_decoder0 (
    .code          (in_pair_bits[9:0]),
    .disparity_in  (disparity_start),
    .symbol        (symbol0),
    .error         (error0),
    .disparity_out (disparity_middle)
  );

  sde_decoder_8b10b u_decoder1 (
    .code          (in_pair_bits[19:10]),
    .disparity_in  (disparity_middle),
    .symbol        (symbol1),
    .error         (error1),
    .disparity_out (disparity_end)
  );

  // 64b/66b descrambler
  // current[57] is the newest scrambled payload bit and current[0] the oldest, so stream[k]
  // is the scrambled bit 58 - k places before payload bit 0 for k < 58 and payload bit k - 58 after
  logic [121:0] stream;
  logic [63:0]  payload;
  logic         control;

  assign stream = {in_block_bits[65:2], current};
  assign control = in_block_bits[0];

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      payload[n] = stream[58 + n] ^ stream[19 + n] ^ stream[n];
    end
  end

  // state
  logic [D6_W-1:0] next_state;

  always_comb begin
    next_state = current;
    if (protocol == PROTOCOL_64B66B) begin
      if (in_valid && in_block) begin
        next_state = stream[121:64];
      end
    end else begin
      next_state[D6_W-1:1] = '0;
      if (in_valid && in_pair) begin
        next_state[0] = disparity_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= '0;
    end else begin
      state <= next_state;
    end
  end

  // beat flags and counts
  logic pair_taken;
  logic block_taken;
  logic lock_lost_taken;

  assign pair_taken = in_valid && in_pair && (protocol == PROTOCOL_8B10B);
  assign block_taken = in_valid && in_block && (protocol == PROTOCOL_64B66B);
  assign lock_lost_taken = in_valid && in_lock_lost && (protocol == PROTOCOL_64B66B);

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      out_valid <= 1'b0;
      out_newseg <= 1'b0;
      out_count <= 4'd0;
      out_entry_count <= 2'd0;
      out_error_increment <= 2'd0;
      out_lock_lost <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_newseg <= in_newseg;
      out_lock_lost <= lock_lost_taken;
      if (pair_taken) begin
        out_count <= 4'd2;
        out_entry_count <= 2'd1;
        out_error_increment <= 2'(error0) + 2'(error1);
      end else if (block_taken) begin
        out_count <= 4'd8;
        out_entry_count <= 2'd2;
        out_error_increment <= 2'(!in_header_valid) + 2'(lock_lost_taken);
      end else begin
        out_count <= 4'd0;
        out_entry_count <= 2'd0;
        out_error_increment <= 2'(lock_lost_taken);
      end
    end
  end

  // beat data, qualified by the counts above
  always_ff @(posedge clk) begin
    out_segment <= in_segment;
    out_beat <= in_beat;
    if (protocol == PROTOCOL_64B66B) begin
      for (int j = 0; j < 8; j++) begin
        out_symbols[9*j +: 9] <= {control, payload[8*j +: 8]};
      end
      out_errors <= 2'b00;
      out_age0 <= in_block_age;
      out_age1 <= in_block_age;
      out_block_is_start <= control && (payload[7:0] == START_64B66B);
      out_entry0 <= {2'b01, in_segment, 53'd0, !in_header_valid, in_block_bits[1:0]};
      out_entry1 <= payload;
    end else begin
      out_symbols <= {54'd0, symbol1, symbol0};
      out_errors <= {error1, error0};
      out_age0 <= in_age0;
      out_age1 <= in_age1;
      out_block_is_start <= 1'b0;
      out_entry0 <= {2'b00, in_segment, 36'd0, error1, error0, symbol1, symbol0};
      out_entry1 <= '0;
    end
  end

endmodule
