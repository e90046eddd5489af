module sde_c1_compare
  import sde_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                clear,
  input  logic [7:0]          high,
  input  logic [7:0]          low,
  input  logic                in_valid,
  input  logic                in_newseg,
  input  logic [SEG_BITS-1:0] in_segment,
  input  logic [127:0]        in_samples,
  output logic                out_valid,
  output logic                out_newseg,
  output logic [SEG_BITS-1:0] out_segment,
  output logic [15:0]         out_above,
  output logic [15:0]         out_below
);

  logic [7:0]  high_q;
  logic [7:0]  low_q;
  logic [15:0] above;
  logic [15:0] below;

  // local threshold copies, so the long path from the register file ends here
  always_ff @(posedge clk) begin
    high_q <= high;
    low_q <= low;
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      above[s] = in_samples[s*8 +: 8] > high_q;
      below[s] = in_samples[s*8 +: 8] < low_q;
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
    out_above <= above;
    out_below <= below;
  end

endmodule
