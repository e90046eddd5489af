module sde_m7_match
  import sde_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clear,
  input  logic                 in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // the state load takes newseg through load, and symbols in error are compared as decoded
  input  logic                 in_newseg,
  input  logic [1:0]           in_errors,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SEG_BITS-1:0]  in_segment,
  input  logic [BEAT_BITS-1:0] in_beat,
  input  logic [3:0]           in_count,
  input  logic [71:0]          in_symbols,
  input  logic [AGE_BITS-1:0]  in_age0,
  input  logic [AGE_BITS-1:0]  in_age1,
  input  logic                 in_block_is_start,
  input  logic                 in_lock_lost,
  input  logic [3:0]           pattern_enable,
  input  logic [287:0]         pattern_value,
  input  logic [287:0]         pattern_mask,
  input  logic                 load,
  input  logic [M7_W-1:0]      load_state,
  output logic [M7_W-1:0]      state,
  output logic                 out_frame_done,
  output logic                 out_frame_valid,
  output logic [TIME_BITS-1:0] out_frame_time,
  output logic [SEG_BITS-1:0]  out_frame_segment,
  output logic [3:0]           out_frame_match
);

  localparam logic [AGE_BITS-1:0] BEAT_AGE = AGE_BITS'(16);

  logic [M7_W-1:0] current;

  assign current = load ? load_state : state;

  function automatic logic symbol_matches(input logic [8:0] symbol, input logic [287:0] value, input logic [287:0] mask, input int index);
    return ((symbol ^ value[9*index +: 9]) & mask[9*index +: 9]) == 9'd0;
  endfunction

  logic                active;
  logic [3:0]          compared;
  logic [3:0]          flags;
  logic [AGE_BITS-1:0] age;
  logic                done;
  logic [3:0]          done_flags;
  logic [8:0]          symbol;
  logic [M7_W-1:0]     next_state;

  always_comb begin
    active = current[0];
    compared = current[4:1];
    flags = current[8:5];
    age = current[22:9];
    done = 1'b0;
    done_flags = '0;
    symbol = '0;

    age = age + BEAT_AGE;

    if (in_count[3]) begin
      if (in_block_is_start) begin
        active = 1'b1;
        compared = 4'd0;
        flags = 4'hF;
        age = in_age0;
      end else if (active) begin
        for (int p = 0; p < 4; p++) begin
          for (int j = 0; j < 8; j++) begin
            if (!symbol_matches(in_symbols[9*j +: 9], pattern_value, pattern_mask, 8*p + j)) begin
              flags[p] = 1'b0;
            end
          end
        end
        active = 1'b0;
        compared = 4'd8;
        done = 1'b1;
        done_flags = flags;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (4'(j) < in_count) begin
          symbol = in_symbols[9*j +: 9];
          if (symbol == START_8B10B) begin
            active = 1'b1;
            compared = 4'd0;
            flags = 4'hF;
            age = (j == 0) ? in_age0 : in_age1;
          end else if (active) begin
            for (int p = 0; p < 4; p++) begin
              if (!symbol_matches(symbol, pattern_value, pattern_mask, 8*p + int'(compared[2:0]))) begin
                flags[p] = 1'b0;
              end
            end
            compared = compared + 4'd1;
            if (compared == 4'd8) begin
              active = 1'b0;
              done = 1'b1;
              done_flags = flags;
            end
          end
        end
      end
    end

    // a block of this beat is always older than a loss of lock in it
    if (in_lock_lost) begin
      active = 1'b0;
    end

    next_state = {age, flags, compared, active};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= '0;
    end else if (in_valid) begin
      state <= next_state;
    end else begin
      state <= current;
    end
  end

  // frame result
  logic [3:0] done_match;

  assign done_match = done_flags & pattern_enable;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      out_frame_done <= 1'b0;
      out_frame_valid <= 1'b0;
    end else begin
      out_frame_done <= in_valid && done;
      out_frame_valid <= in_valid && done && (done_match != 4'd0);
    end
  end

  // a frame completes only in a beat after its start, so its time is 16*(beat+1) less the
  // stored age grown by this beat
  always_ff @(posedge clk) begin
    out_frame_time <= {in_beat, 4'd0} - TIME_BITS'(current[22:9]);
    out_frame_segment <= in_segment;
    out_frame_match <= done_match;
  end

endmodule
