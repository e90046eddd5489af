module sde_a5_align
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
  input  logic [2:0]           in_count,
  input  logic [6:0]           in_bits,
  input  logic [41:0]          in_offsets,
  input  logic                 load,
  input  logic [A5_W-1:0]      load_state,
  output logic [A5_W-1:0]      state,
  output logic                 out_valid,
  output logic                 out_newseg,
  output logic [SEG_BITS-1:0]  out_segment,
  output logic [BEAT_BITS-1:0] out_beat,
  output logic                 out_pair,
  output logic [19:0]          out_pair_bits,
  output logic [AGE_BITS-1:0]  out_age0,
  output logic [AGE_BITS-1:0]  out_age1,
  output logic                 out_start_disparity_valid,
  output logic                 out_start_disparity,
  output logic                 out_block,
  output logic [65:0]          out_block_bits,
  output logic [AGE_BITS-1:0]  out_block_age,
  output logic                 out_header_valid,
  output logic                 out_lock_lost,
  output logic                 out_locked
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;
  localparam logic [AGE_BITS-1:0] BEAT_AGE = AGE_BITS'(16);

  logic [A5_W-1:0] current;

  assign current = load ? load_state : state;

  // bit ages in this beat, from signed sample offsets of -32 to 15
  logic [AGE_BITS-1:0] bit_age [7];

  always_comb begin
    for (int n = 0; n < 7; n++) begin
      bit_age[n] = BEAT_AGE - {{(AGE_BITS-6){in_offsets[6*n+5]}}, in_offsets[6*n +: 6]};
    end
  end

  // 8b/10b comma search and pair assembly
  // the assembly field keeps the last 19 bits received, newest highest, so a pair is the window
  // that ends at its twentieth bit. the count of step n is start + n until a restart in this beat
  // and a small count since the restart after one, so only three bits of count pass between steps
  logic [4:0]          ten_start;
  logic [4:0]          ten_position [8];
  logic [25:0]         ten_recent;
  logic [8:0]          ten_history;
  logic [8:0]          ten_history_next;
  logic [9:0]          ten_window [7];
  logic [6:0]          ten_comma;
  logic [6:0]          ten_comma_negative;

  always_comb begin
    ten_start = current[14:10];
    for (int n = 0; n < 8; n++) begin
      ten_position[n] = ten_start + 5'(n);
    end
  end

  assign ten_recent = {in_bits, current[33:15]};

  always_comb begin
    ten_history = current[9:1];
    ten_history_next = current[9:1];
    for (int n = 0; n < 7; n++) begin
      ten_window[n] = {ten_history, in_bits[n]};
      ten_comma[n] = (ten_window[n] == COMMA_NEGATIVE) || (ten_window[n] == COMMA_POSITIVE);
      ten_comma_negative[n] = (ten_window[n] == COMMA_NEGATIVE);
      ten_history = {ten_history[7:0], in_bits[n]};
      if (3'(n) < in_count) begin
        ten_history_next = ten_history;
      end
    end
  end

  logic                ten_lock;
  logic                ten_restarted;
  logic [2:0]          ten_since;
  logic [4:0]          ten_count;
  logic [AGE_BITS-1:0] ten_age0;
  logic [AGE_BITS-1:0] ten_age1;
  logic                ten_pending;
  logic                ten_pending_value;
  logic                ten_aligned;
  logic                ten_pair;
  logic [2:0]          ten_pair_step;
  logic [AGE_BITS-1:0] ten_pair_age0;
  logic [AGE_BITS-1:0] ten_pair_age1;
  logic                ten_pair_disparity_valid;
  logic                ten_pair_disparity;
  logic [A5_W-1:0]     ten_next;

  always_comb begin
    ten_lock = current[0];
    ten_age0 = current[47:34] + BEAT_AGE;
    ten_age1 = current[61:48] + BEAT_AGE;
    ten_pending = current[62];
    ten_pending_value = current[63];
    ten_restarted = !ten_lock;
    ten_since = 3'd0;
    ten_count = '0;
    ten_aligned = 1'b0;
    ten_pair = 1'b0;
    ten_pair_step = 3'd0;
    ten_pair_age0 = '0;
    ten_pair_age1 = '0;
    ten_pair_disparity_valid = 1'b0;
    ten_pair_disparity = 1'b0;

    for (int n = 0; n < 7; n++) begin
      if (3'(n) < in_count) begin
        ten_count = ten_restarted ? {2'd0, ten_since} : ten_position[n];
        ten_aligned = ten_lock && ((ten_count == 5'd9) || (ten_count == 5'd19));

        if (ten_comma[n] && !ten_aligned) begin
          ten_lock = 1'b1;
          ten_restarted = 1'b1;
          ten_since = 3'd0;
          ten_pending = 1'b1;
          ten_pending_value = ten_comma_negative[n];
        end else if (ten_lock) begin
          if (ten_count == 5'd0) begin
            ten_age0 = bit_age[n];
          end
          if (ten_count == 5'd10) begin
            ten_age1 = bit_age[n];
          end
          if (ten_count == 5'd19) begin
            ten_pair = 1'b1;
            ten_pair_step = 3'(n);
            ten_pair_age0 = ten_age0;
            ten_pair_age1 = ten_age1;
            ten_pair_disparity_valid = ten_pending;
            ten_pair_disparity = ten_pending_value;
            ten_pending = 1'b0;
            ten_restarted = 1'b1;
            ten_since = 3'd0;
          end else if (ten_restarted) begin
            ten_since = ten_since + 3'd1;
          end
        end
      end
    end

    ten_count = ten_restarted ? {2'd0, ten_since} : ten_position[in_count];

    ten_next = '0;
    ten_next[0] = ten_lock;
    ten_next[9:1] = ten_history_next;
    ten_next[14:10] = ten_count;
    ten_next[33:15] = ten_recent[5'(in_count) +: 19];
    ten_next[47:34] = ten_age0;
    ten_next[61:48] = ten_age1;
    ten_next[62] = ten_pending;
    ten_next[63] = ten_pending_value;
  end

  // 64b/66b sync-header search and block assembly
  // the assembly field keeps the last 65 bits received, newest highest, so a block is the window
  // that ends at its 66th bit
  logic [6:0]          six_start;
  logic [6:0]          six_position [8];
  logic [71:0]         six_recent;
  logic [6:0]          six_before;

  always_comb begin
    six_start = current[7:1];
    for (int n = 0; n < 8; n++) begin
      six_position[n] = six_start + 7'(n);
    end
  end

  assign six_recent = {in_bits, current[78:14]};
  assign six_before = {in_bits[5:0], current[8]};

  logic                six_lock;
  logic                six_restarted;
  logic [2:0]          six_since;
  logic [6:0]          six_count;
  logic [2:0]          six_good;
  logic [1:0]          six_bad;
  logic                six_lock_lost;
  logic [AGE_BITS-1:0] six_age;
  logic                six_block;
  logic [2:0]          six_block_step;
  logic [AGE_BITS-1:0] six_block_age;
  logic [A5_W-1:0]     six_next;

  always_comb begin
    six_lock = current[0];
    six_good = current[11:9];
    six_bad = current[13:12];
    six_lock_lost = 1'b0;
    six_age = current[92:79] + BEAT_AGE;
    six_restarted = 1'b0;
    six_since = 3'd0;
    six_count = '0;
    six_block = 1'b0;
    six_block_step = 3'd0;
    six_block_age = '0;

    for (int n = 0; n < 7; n++) begin
      if (3'(n) < in_count) begin
        six_count = six_restarted ? {4'd0, six_since} : six_position[n];

        if ((six_count == 7'd1) && !six_lock && (six_before[n] == in_bits[n])) begin
          // slip, so this bit starts the next candidate
          six_good = 3'd0;
          six_age = bit_age[n];
          six_restarted = 1'b1;
          six_since = 3'd1;
        end else begin
          if (six_count == 7'd0) begin
            six_age = bit_age[n];
          end

          if (six_count == 7'd1) begin
            if (six_before[n] != in_bits[n]) begin
              if (six_lock) begin
                six_bad = 2'd0;
              end else if (six_good == 3'd7) begin
                six_lock = 1'b1;
                six_good = 3'd0;
              end else begin
                six_good = six_good + 3'd1;
              end
            end else if (six_bad == 2'd3) begin
              six_lock = 1'b0;
              six_lock_lost = 1'b1;
              six_good = 3'd0;
              six_bad = 2'd0;
            end else begin
              six_bad = six_bad + 2'd1;
            end
          end

          if (six_count == 7'd65) begin
            six_block = six_lock;
            six_block_step = 3'(n);
            six_block_age = six_age;
            six_restarted = 1'b1;
            six_since = 3'd0;
          end else if (six_restarted) begin
            six_since = six_since + 3'd1;
          end
        end
      end
    end

    six_count = six_restarted ? {4'd0, six_since} : six_position[in_count];

    six_next = '0;
    six_next[0] = six_lock;
    six_next[7:1] = six_count;
    six_next[8] = (in_count == 3'd0) ? current[8] : in_bits[in_count - 3'd1];
    six_next[11:9] = six_good;
    six_next[13:12] = six_bad;
    six_next[78:14] = six_recent[7'(in_count) +: 65];
    six_next[92:79] = six_age;
  end

  // completed pair and block
  logic [19:0] ten_pair_bits;
  logic [65:0] six_block_bits;

  assign ten_pair_bits = ten_recent[5'(ten_pair_step) +: 20];
  assign six_block_bits = six_recent[7'(six_block_step) +: 66];

  // state
  logic [A5_W-1:0] next_state;

  always_comb begin
    if (!in_valid) begin
      next_state = current;
    end else if (protocol == PROTOCOL_64B66B) begin
      next_state = six_next;
    end else begin
      next_state = ten_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= '0;
    end else begin
      state <= next_state;
    end
  end

  // beat flags
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      out_valid <= 1'b0;
      out_newseg <= 1'b0;
      out_pair <= 1'b0;
      out_block <= 1'b0;
      out_lock_lost <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_newseg <= in_newseg;
      out_pair <= in_valid && (protocol == PROTOCOL_8B10B) && ten_pair;
      out_block <= in_valid && (protocol == PROTOCOL_64B66B) && six_block;
      out_lock_lost <= in_valid && (protocol == PROTOCOL_64B66B) && six_lock_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_locked <= 1'b0;
    end else begin
      out_locked <= next_state[0];
    end
  end

  // beat data, qualified by the flags above
  always_ff @(posedge clk) begin
    out_segment <= in_segment;
    out_beat <= in_beat;
    out_pair_bits <= ten_pair_bits;
    out_age0 <= ten_pair_age0;
    out_age1 <= ten_pair_age1;
    out_start_disparity_valid <= ten_pair_disparity_valid;
    out_start_disparity <= ten_pair_disparity;
    out_block_bits <= six_block_bits;
    out_block_age <= six_block_age;
    out_header_valid <= six_block_bits[0] ^ six_block_bits[1];
  end

endmodule
