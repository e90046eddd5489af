module sde_r3_recovery
  import sde_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      clear,
  input  logic [PHASE_BITS-1:0]                     phase_advance,
  input  logic [PHASE_BITS:0]                       phase_advance_less_period,
  input  logic [POINTS-1:0][PHASE_BITS-1:0]         edge_offsets,
  input  logic [POINTS-1:0][EDGE_LIMIT_BITS-1:0]    edge_limits,
  input  logic                                      in_valid,
  input  logic                                      in_newseg,
  input  logic [SEG_BITS-1:0]                       in_segment,
  input  logic [15:0]                               in_level,
  input  logic [15:0]                               in_edge,
  input  logic                                      load,
  input  logic [R3_W-1:0]                           load_state,
  output logic [R3_W-1:0]                           state,
  output logic                                      out_valid,
  output logic                                      out_newseg,
  output logic [SEG_BITS-1:0]                       out_segment,
  output logic [15:0]                               out_level,
  output logic [PHASE_BITS-1:0]                     out_phase,
  output logic                                      out_edge_present,
  output logic [3:0]                                out_edge_index,
  output logic [BEAT_BITS-1:0]                      out_beat
);

  logic [PHASE_BITS-1:0]                 phase_q;
  logic [BEAT_BITS-1:0]                  beat_q;
  logic [PHASE_BITS-1:0]                 phase;
  logic [BEAT_BITS-1:0]                  beat;
  logic [BEAT_BITS-1:0]                  next_beat;
  logic                                  edge_present;
  logic [3:0]                            edge_index;
  logic [PHASE_BITS-1:0]                 load_phase;
  logic [PHASE_BITS-1:0]                 state_advanced;
  logic [PHASE_BITS:0]                   state_wrapped;
  logic [PHASE_BITS-1:0]                 load_advanced;
  logic [PHASE_BITS:0]                   load_wrapped;
  logic [POINTS-1:0][PHASE_BITS-1:0]     edge_sum;
  logic [POINTS-1:0]                     edge_reached;
  logic [POINTS-1:0]                     edge_first;
  logic [PHASE_BITS-1:0]                 step_phase;
  logic [PHASE_BITS-1:0]                 edge_phase;
  logic [PHASE_BITS-1:0]                 next_phase;

  assign state = {beat_q, phase_q};
  assign load_phase = load_state[PHASE_BITS-1:0];
  assign phase = load ? load_phase : phase_q;
  assign beat = load ? load_state[R3_W-1:PHASE_BITS] : beat_q;

  // first edge
  assign edge_present = |in_edge;

  always_comb begin
    edge_index = '0;
    for (int s = 15; s >= 0; s--) begin
      if (in_edge[s]) begin
        edge_index = 4'(s);
      end
    end
  end

  // without an edge the next phase is (phase - 256) mod P, a single conditional
  // subtract because the phase always lies below P. both sources are advanced so
  // that the load select comes last in the loop
  assign state_advanced = phase_q + phase_advance;
  assign state_wrapped = {1'b0, phase_q} + phase_advance_less_period;
  assign load_advanced = load_phase + phase_advance;
  assign load_wrapped = {1'b0, load_phase} + phase_advance_less_period;

  always_comb begin
    if (load) begin
      step_phase = load_wrapped[PHASE_BITS] ? load_advanced : load_wrapped[PHASE_BITS-1:0];
    end else begin
      step_phase = state_wrapped[PHASE_BITS] ? state_advanced : state_wrapped[PHASE_BITS-1:0];
    end
  end

  // with an edge, the first new point at 256 or more; edge_limits[k] is the
  // lowest edge index that puts point k there, the points rise with k, and the
  // last one is always there
  always_comb begin
    for (int k = 0; k < POINTS; k++) begin
      edge_reached[k] = edge_index >= edge_limits[k];
      edge_sum[k] = {edge_offsets[k][PHASE_BITS-1:4] + 6'(edge_index), edge_offsets[k][3:0]};
    end
  end

  assign edge_first = edge_reached & ~{edge_reached[POINTS-2:0], 1'b0};

  always_comb begin
    edge_phase = '0;
    for (int k = 0; k < POINTS; k++) begin
      edge_phase = edge_phase | ({PHASE_BITS{edge_first[k]}} & edge_sum[k]);
    end
  end

  assign next_phase = edge_present ? edge_phase : step_phase;

  // increment both sources so that the load select sits after the carry chain
  assign next_beat = load ? load_state[R3_W-1:PHASE_BITS] + 1'b1 : beat_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= '0;
      beat_q <= '0;
    end else if (in_valid) begin
      phase_q <= next_phase;
      beat_q <= next_beat;
    end else begin
      phase_q <= phase;
      beat_q <= beat;
    end
  end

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
    out_level <= in_level;
    out_phase <= phase;
    out_edge_present <= edge_present;
    out_edge_index <= edge_index;
    out_beat <= beat;
  end

endmodule
