`timescale 1ns/1ps

module sde_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  logic clk_core = 1'b0;
  logic clk_rd = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // stimulus, one row a chain, bit n shifted in at cycle n
  logic [MAX_CYCLES-1:0] stimulus [CHAINS];
  logic [MAX_CYCLES-1:0] response [CHAINS];
  logic [1:0] domain [CHAINS];
  int cycles;
  string stimulus_file;
  string domain_file;
  string response_file;

  // Functional inputs stay low and the resets asserted: with scan_en high
  // every flop loads its scan input whatever its data input holds.
  seychelles_sde dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_rd        (clk_rd),
    .rst_core_n    (1'b0),
    .rst_cfg_n     (1'b0),
    .rst_rd_n      (1'b0),
    .replay_valid  (1'b0),
    .replay_data   ('0),
    .replay_tag    ('0),
    .replay_first  (1'b0),
    .replay_credit (),
    .replay_active (),
    .mark_valid    (),
    .mark_time     (),
    .mark_segment  (),
    .mark_lane     (),
    .mark_pattern  (),
    .mark_ready    (1'b0),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    ('0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     ('0),
    .axi_wstrb     ('0),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    ('0),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // all three clocks at the shift rate, each from its own start
  initial forever #(PERIOD_NS / 2) clk_core = ~clk_core;
  initial #(0.3 * PERIOD_NS) forever #(PERIOD_NS / 2) clk_rd = ~clk_rd;
  initial #(0.6 * PERIOD_NS) forever #(PERIOD_NS / 2) clk_cfg = ~clk_cfg;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("domains=%s", domain_file)
        || !$value$plusargs("response=%s", response_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "shift: +stimulus, +domains, +response and +cycles are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "shift: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus);
    $readmemh(domain_file, domain);
  end

  // Each chain shifts on its own clock. At every falling edge the output
  // left by the last rising edge is recorded and the next input bit is
  // driven, so the bit driven at edge n comes out at edge n + length.
  logic [2:0] clocks;
  assign clocks = {clk_cfg, clk_rd, clk_core};
  int done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : chains
    wire chain_clock = clocks[domain[chain]];
    int edge_count = 0;

    always @(negedge chain_clock) begin
      if (edge_count < cycles) begin
        response[chain][edge_count] = scan_out[chain];
        scan_in[chain] <= stimulus[chain][edge_count];
        edge_count++;
      end
      done[chain] = edge_count;
    end
  end

  initial begin
    int file;
    wait (cycles > 0);
    #((cycles + 3) * PERIOD_NS);
    file = $fopen(response_file, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (done[chain] != cycles) begin
        $fatal(1, "shift: chain %0d saw %0d of %0d falling clock edges", chain, done[chain], cycles);
      end
      $fwrite(file, "%0d %b\n", chain, response[chain]);
    end
    $fclose(file);
    $display("shift: %0d cycles on %0d chains recorded in %s", cycles, CHAINS, response_file);
    $finish;
  end

endmodule
