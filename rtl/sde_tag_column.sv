module sde_tag_column (
  input  logic       clk_rd,
  input  logic       write_enable,
  input  logic [6:0] write_addr,
  input  logic [6:0] write_data,
  input  logic [6:0] read_addr,
  output logic [6:0] read_data
);

  logic [6:0] entries_q [128];

  always_ff @(posedge clk_rd) begin
    if (write_enable) begin
      entries_q[write_addr] <= write_data;
    end
  end

  assign read_data = entries_q[read_addr];

endmodule
