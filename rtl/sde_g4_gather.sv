module sde_g4_gather
  import sde_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  clear,
  input  logic [POINTS-1:0][7:0]                    step_offsets,
  input  logic [POINTS-1:0][STEP_LIMIT_BITS-1:0]    step_limits,
  input  logic [POINTS-1:0][PHASE_BITS-1:0]         edge_offsets,
  input  logic [POINTS-1:0][EDGE_LIMIT_BITS-1:0]    edge_limits,
  input  logic [POINTS-1:0][STEP_START_BITS-1:0]    step_starts,
  input  logic [POINTS-1:0][EDGE_START_BITS-1:0]    edge_starts,
  input  logic                                  in_valid,
  input  logic                                  in_newseg,
  input  logic [SEG_BITS-1:0]                   in_segment,
  input  logic [15:0]                           in_level,
  input  logic [PHASE_BITS-1:0]                 in_phase,
  input  logic                                  in_edge_present,
  input  logic [3:0]                            in_edge_index,
  input  logic [BEAT_BITS-1:0]                  in_beat,
  output logic                                  out_valid,
  output logic                                  out_newseg,
  output logic [SEG_BITS-1:0]                   out_segment,
  output logic [2:0]                            out_count,
  output logic [6:0]                            out_bits,
  output logic [41:0]                           out_offsets,
  output logic [BEAT_BITS-1:0]                  out_beat
);

  // the first new point lies P/2 after the edge, so at most six new points fit
  localparam int NEW_POINTS = POINTS - 1;

  logic [POINTS-1:0][7:0]               old_position;
  logic [POINTS-1:0]                    old_valid;
  logic [POINTS-1:0][3:0]               old_offset;
  logic [POINTS-1:0]                    old_bit;
  logic [POINTS-1:0][STEP_START_BITS-1:0] old_start;
  logic [NEW_POINTS-1:0]                new_valid;
  logic [NEW_POINTS-1:0][3:0]           new_offset;
  logic [NEW_POINTS-1:0]                new_bit;
  logic [NEW_POINTS-1:0][5:0]           new_start;
  logic [POINTS:0]                      old_count;
  logic [POINTS-1:0]                    point_valid;
  logic [POINTS-1:0][5:0]               point_start;
  logic [POINTS-1:0]                    bits;
  logic [2:0]                           count;

  // old points phase + k*P, below 256 and before the first edge; a bit starts half a
  // period before its point, so its sample offset phase + k*P - P/2 may be negative
  always_comb begin
    for (int k = 0; k < POINTS; k++) begin
      old_position[k] = in_phase[7:0] + step_offsets[k];
      old_offset[k] = old_position[k][7:4];
      old_bit[k] = in_level[old_offset[k]];
      old_start[k] = STEP_START_BITS'(in_phase) + step_starts[k];
      old_valid[k] = (in_phase < PHASE_BITS'(step_limits[k])) && (!in_edge_present || old_offset[k] < in_edge_index);
    end
  end

  // new points 16*e + P/2 + k*P below 256, whose bits start at 16*e + k*P
  always_comb begin
    for (int k = 0; k < NEW_POINTS; k++) begin
      new_offset[k] = edge_offsets[k][7:4] + in_edge_index;
      new_bit[k] = in_level[new_offset[k]];
      new_start[k] = 6'(in_edge_index) + edge_starts[k];
      new_valid[k] = in_edge_present && (in_edge_index < edge_limits[k]);
    end
  end

  // number of old points, one-hot; valid points form a prefix in k
  assign old_count = {old_valid, 1'b1} & ~{1'b0, old_valid};

  // compaction: point j is old point j, or new point j - n after n old points;
  // the levels are looked up for every candidate beside the counting
  always_comb begin
    for (int j = 0; j < POINTS; j++) begin
      point_valid[j] = 1'b0;
      point_start[j] = '0;
      bits[j] = 1'b0;
      for (int n = 0; n <= POINTS; n++) begin
        if (j < n) begin
          point_valid[j] = point_valid[j] | old_count[n];
          point_start[j] = point_start[j] | ({6{old_count[n]}} & old_start[j][9:4]);
          bits[j] = bits[j] | (old_count[n] & old_bit[j]);
        end else if (j - n < NEW_POINTS) begin
          point_valid[j] = point_valid[j] | (old_count[n] & new_valid[j-n]);
          point_start[j] = point_start[j] | ({6{old_count[n] & new_valid[j-n]}} & new_start[j-n]);
          bits[j] = bits[j] | (old_count[n] & new_valid[j-n] & new_bit[j-n]);
        end
      end
    end
  end

  // the valid points form a prefix, so the count is the position of its end
  assign count[2] = point_valid[3];
  assign count[1] = (point_valid[1] && !point_valid[3]) || point_valid[5];
  assign count[0] = (point_valid[0] && !point_valid[1]) || (point_valid[2] && !point_valid[3])
                    || (point_valid[4] && !point_valid[5]) || point_valid[6];

  // beat flags
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      out_valid <= 1'b0;
      out_newseg <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_newseg <= in_newseg;
    end
  end

  // beat data
  always_ff @(posedge clk) begin
    out_segment <= in_segment;
    out_count <= count;
    out_bits <= bits;
    out_offsets <= point_start;
    out_beat <= in_beat;
  end

endmodule
