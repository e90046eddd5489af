module sde_symbol_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        freeze,
  input  logic [1:0]  entry_count,
  input  logic [63:0] entry0,
  input  logic [63:0] entry1,
  output logic        write_enable,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,
  output logic        frozen,
  output logic [6:0]  write_pointer
);

  // entries of one cycle form whole groups, so dropping them at the input while frozen
  // stops the history at a group boundary
  logic [1:0] accepted;
  logic       take;

  assign accepted = freeze ? 2'd0 : entry_count;

  // holding fifo
  logic [63:0] holding [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  used;

  assign take = (used != 3'd0);

  always_ff @(posedge clk) begin
    if (accepted != 2'd0) begin
      holding[tail] <= entry0;
    end
    if (accepted == 2'd2) begin
      holding[tail + 2'd1] <= entry1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      used <= 3'd0;
    end else begin
      head <= head + 2'(take);
      tail <= tail + accepted;
      used <= used + 3'(accepted) - 3'(take);
    end
  end

  // history write port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_pointer <= 7'd0;
      frozen <= 1'b0;
    end else begin
      write_enable <= take;
      write_pointer <= write_pointer + 7'(take);
      frozen <= freeze && (used == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= write_pointer;
    write_data <= holding[head];
  end

endmodule
