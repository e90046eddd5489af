module sde_frame_fifo
  import sde_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               push,
  input  logic [TIME_BITS+SEG_BITS+3:0]      push_data,
  input  logic                               pop,
  output logic                               head_valid,
  output logic [TIME_BITS+SEG_BITS+3:0]      head_data
);

  logic                          tail_valid;
  logic [TIME_BITS+SEG_BITS+3:0] tail_data;

  // head is always entry 0, so the arbiter reads a fixed register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid || push || (head_valid && !pop);
      if (tail_valid) begin
        tail_valid <= !pop || push;
      end else begin
        tail_valid <= push && head_valid && !pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tail_data <= push_data;
    end
  end

endmodule
