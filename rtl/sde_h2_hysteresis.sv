module sde_h2_hysteresis
  import sde_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                clear,
  input  logic                in_valid,
  input  logic                in_newseg,
  input  logic [SEG_BITS-1:0] in_segment,
  input  logic [15:0]         in_above,
  input  logic [15:0]         in_below,
  input  logic                load,
  input  logic [H2_W-1:0]     load_state,
  output logic [H2_W-1:0]     state,
  output logic                out_valid,
  output logic                out_newseg,
  output logic [SEG_BITS-1:0] out_segment,
  output logic [15:0]         out_level,
  output logic [15:0]         out_edge
);

  logic        level_q;
  logic        current;
  logic [15:0] known [0:4];
  logic [15:0] value [0:4];
  logic [15:0] level;
  logic [15:0] edges;

  assign state = level_q;
  assign current = load ? load_state[0] : level_q;

  // last deciding sample at or before each position, as a parallel prefix
  assign known[0] = in_above | in_below;
  assign value[0] = in_above;

  for (genvar step = 0; step < 4; step++) begin : g_prefix
    localparam int DISTANCE = 1 << step;
    for (genvar s = 0; s < 16; s++) begin : g_sample
      if (s >= DISTANCE) begin : g_combine
        assign known[step+1][s] = known[step][s] | known[step][s-DISTANCE];
        assign value[step+1][s] = known[step][s] ? value[step][s] : value[step][s-DISTANCE];
      end else begin : g_pass
        assign known[step+1][s] = known[step][s];
        assign value[step+1][s] = value[step][s];
      end
    end
  end

  // only this select lies in the loop through the last level
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      level[s] = known[4][s] ? value[4][s] : current;
    end
    edges = level ^ {level[14:0], current};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level_q <= 1'b0;
    end else if (in_valid) begin
      level_q <= level[15];
    end else begin
      level_q <= current;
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
    out_level <= level;
    out_edge <= edges;
  end

endmodule
