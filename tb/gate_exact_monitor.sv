`ifndef GATE_DUT
`define GATE_DUT seychelles_sde_tb.dut
`endif

module gate_exact_monitor;

  localparam int LANES = 4;
  localparam int PINS = 30;
  localparam int READOUT_WRITE = 0;
  localparam int READOUT_READ = 8;
  localparam int CARRY = 16;
  localparam int SYMBOL_WRITE = 20;
  localparam int SYMBOL_READ = 24;
  localparam int QUEUE_WRITE = 28;
  localparam int QUEUE_READ = 29;
  // messages printed for each pin; later mismatches are only counted
  localparam int REPORTED = 3;

  // each pin: its gate's clock, enable and test enable, the macro's access enable, and the unit
  // reset of the logic that drives both enables
  logic [PINS-1:0] clock;
  logic [PINS-1:0] gate;
  logic [PINS-1:0] test_enable;
  logic [PINS-1:0] access;
  logic [PINS-1:0] reset_n;

  for (genvar k = 0; k < LANES; k++) begin : lanes
    assign clock[READOUT_WRITE+2*k] = `GATE_DUT.lanes[k].u_readout_low.u_write_gate.clk;
    assign gate[READOUT_WRITE+2*k] = `GATE_DUT.lanes[k].u_readout_low.u_write_gate.enable;
    assign test_enable[READOUT_WRITE+2*k] = `GATE_DUT.lanes[k].u_readout_low.u_write_gate.test_enable;
    assign access[READOUT_WRITE+2*k] = `GATE_DUT.lanes[k].u_readout_low.u_macro.wen_in;
    assign reset_n[READOUT_WRITE+2*k] = `GATE_DUT.u_ingress.unit_reset_n;

    assign clock[READOUT_WRITE+2*k+1] = `GATE_DUT.lanes[k].u_readout_high.u_write_gate.clk;
    assign gate[READOUT_WRITE+2*k+1] = `GATE_DUT.lanes[k].u_readout_high.u_write_gate.enable;
    assign test_enable[READOUT_WRITE+2*k+1] = `GATE_DUT.lanes[k].u_readout_high.u_write_gate.test_enable;
    assign access[READOUT_WRITE+2*k+1] = `GATE_DUT.lanes[k].u_readout_high.u_macro.wen_in;
    assign reset_n[READOUT_WRITE+2*k+1] = `GATE_DUT.u_ingress.unit_reset_n;

    assign clock[READOUT_READ+2*k] = `GATE_DUT.lanes[k].u_readout_low.u_read_gate.clk;
    assign gate[READOUT_READ+2*k] = `GATE_DUT.lanes[k].u_readout_low.u_read_gate.enable;
    assign test_enable[READOUT_READ+2*k] = `GATE_DUT.lanes[k].u_readout_low.u_read_gate.test_enable;
    assign access[READOUT_READ+2*k] = `GATE_DUT.lanes[k].u_readout_low.u_macro.ren_in;
    assign reset_n[READOUT_READ+2*k] = `GATE_DUT.lanes[k].u_lane.unit_reset_n;

    assign clock[READOUT_READ+2*k+1] = `GATE_DUT.lanes[k].u_readout_high.u_read_gate.clk;
    assign gate[READOUT_READ+2*k+1] = `GATE_DUT.lanes[k].u_readout_high.u_read_gate.enable;
    assign test_enable[READOUT_READ+2*k+1] = `GATE_DUT.lanes[k].u_readout_high.u_read_gate.test_enable;
    assign access[READOUT_READ+2*k+1] = `GATE_DUT.lanes[k].u_readout_high.u_macro.ren_in;
    assign reset_n[READOUT_READ+2*k+1] = `GATE_DUT.lanes[k].u_lane.unit_reset_n;

    assign clock[CARRY+k] = `GATE_DUT.lanes[k].u_lane.u_carry_ram.u_gate.clk;
    assign gate[CARRY+k] = `GATE_DUT.lanes[k].u_lane.u_carry_ram.u_gate.enable;
    assign test_enable[CARRY+k] = `GATE_DUT.lanes[k].u_lane.u_carry_ram.u_gate.test_enable;
    assign access[CARRY+k] = `GATE_DUT.lanes[k].u_lane.u_carry_ram.u_macro.ce_in;
    assign reset_n[CARRY+k] = `GATE_DUT.lanes[k].u_lane.unit_reset_n;

    assign clock[SYMBOL_WRITE+k] = `GATE_DUT.lanes[k].u_lane.u_symbol_ram.u_write_gate.clk;
    assign gate[SYMBOL_WRITE+k] = `GATE_DUT.lanes[k].u_lane.u_symbol_ram.u_write_gate.enable;
    assign test_enable[SYMBOL_WRITE+k] = `GATE_DUT.lanes[k].u_lane.u_symbol_ram.u_write_gate.test_enable;
    assign access[SYMBOL_WRITE+k] = `GATE_DUT.lanes[k].u_lane.u_symbol_ram.u_macro.wen_in;
    assign reset_n[SYMBOL_WRITE+k] = `GATE_DUT.lanes[k].u_lane.unit_reset_n;

    assign clock[SYMBOL_READ+k] = `GATE_DUT.lanes[k].u_lane.u_symbol_ram.u_read_gate.clk;
    assign gate[SYMBOL_READ+k] = `GATE_DUT.lanes[k].u_lane.u_symbol_ram.u_read_gate.enable;
    assign test_enable[SYMBOL_READ+k] = `GATE_DUT.lanes[k].u_lane.u_symbol_ram.u_read_gate.test_enable;
    assign access[SYMBOL_READ+k] = `GATE_DUT.lanes[k].u_lane.u_symbol_ram.u_macro.ren_in;
    assign reset_n[SYMBOL_READ+k] = `GATE_DUT.u_regfile.unit_reset_n;
  end

  assign clock[QUEUE_WRITE] = `GATE_DUT.u_mark_queue.u_queue_ram.u_write_gate.clk;
  assign gate[QUEUE_WRITE] = `GATE_DUT.u_mark_queue.u_queue_ram.u_write_gate.enable;
  assign test_enable[QUEUE_WRITE] = `GATE_DUT.u_mark_queue.u_queue_ram.u_write_gate.test_enable;
  assign access[QUEUE_WRITE] = `GATE_DUT.u_mark_queue.u_queue_ram.u_macro.wen_in;
  assign reset_n[QUEUE_WRITE] = `GATE_DUT.u_mark_queue.unit_reset_n;

  assign clock[QUEUE_READ] = `GATE_DUT.u_mark_queue.u_queue_ram.u_read_gate.clk;
  assign gate[QUEUE_READ] = `GATE_DUT.u_mark_queue.u_queue_ram.u_read_gate.enable;
  assign test_enable[QUEUE_READ] = `GATE_DUT.u_mark_queue.u_queue_ram.u_read_gate.test_enable;
  assign access[QUEUE_READ] = `GATE_DUT.u_mark_queue.u_queue_ram.u_macro.ren_in;
  assign reset_n[QUEUE_READ] = `GATE_DUT.u_mark_queue.unit_reset_n;

  function automatic string pin_name(int pin);
    int k;
    if (pin < READOUT_READ) begin
      k = (pin - READOUT_WRITE) / 2;
      return $sformatf("lanes[%0d].u_readout_%s write", k, pin % 2 ? "high" : "low");
    end
    if (pin < CARRY) begin
      k = (pin - READOUT_READ) / 2;
      return $sformatf("lanes[%0d].u_readout_%s read", k, pin % 2 ? "high" : "low");
    end
    if (pin < SYMBOL_WRITE) return $sformatf("lanes[%0d].u_lane.u_carry_ram", pin - CARRY);
    if (pin < SYMBOL_READ) return $sformatf("lanes[%0d].u_lane.u_symbol_ram write", pin - SYMBOL_WRITE);
    if (pin < QUEUE_WRITE) return $sformatf("lanes[%0d].u_lane.u_symbol_ram read", pin - SYMBOL_READ);
    if (pin == QUEUE_WRITE) return "u_mark_queue.u_queue_ram write";
    return "u_mark_queue.u_queue_ram read";
  endfunction

  function automatic string padded(string text);
    string result;
    result = text;
    while (result.len() < 36) result = {result, " "};
    return result;
  endfunction

  // counts, public so that a testbench can judge its own coverage from them
  int cycles [PINS];
  int open_cycles [PINS];
  int access_cycles [PINS];
  int open_idle [PINS];
  int shut_access [PINS];
  int unknown [PINS];
  int mismatches [PINS];
  bit reset_low [PINS];
  bit armed [PINS];

  // A pin is judged from the first edge at which its unit reset is seen high after it was seen low,
  // because its enables come from registers that hold nothing defined before that reset. Later
  // resets are judged like any other cycle. The gate's enable is taken at its pin, before the
  // test enable is ORed in, and cycles in shift are left out.
  for (genvar pin = 0; pin < PINS; pin++) begin : pins
    always @(posedge clock[pin]) begin
      if (reset_n[pin] === 1'b0) begin
        reset_low[pin] = 1'b1;
      end else if (reset_low[pin] && reset_n[pin] === 1'b1) begin
        armed[pin] = 1'b1;
      end

      if (armed[pin] && test_enable[pin] === 1'b0) begin
        cycles[pin]++;
        if (gate[pin] === 1'b1) open_cycles[pin]++;
        if (access[pin] === 1'b1) access_cycles[pin]++;

        if ($isunknown({gate[pin], access[pin]})) begin
          unknown[pin]++;
          mismatches[pin]++;
          if (mismatches[pin] <= REPORTED) begin
            $error("gate exact: %s gate enable %b, access %b, unknown", pin_name(pin), gate[pin], access[pin]);
          end
        end else if (gate[pin] && !access[pin]) begin
          open_idle[pin]++;
          mismatches[pin]++;
          if (mismatches[pin] <= REPORTED) begin
            $error("gate exact: %s gate open without access", pin_name(pin));
          end
        end else if (!gate[pin] && access[pin]) begin
          shut_access[pin]++;
          mismatches[pin]++;
          if (mismatches[pin] <= REPORTED) begin
            $error("gate exact: %s access at a shut gate", pin_name(pin));
          end
        end
      end
    end
  end

  // summary
  final begin
    int failed_pins;
    int unchecked_pins;
    failed_pins = 0;
    unchecked_pins = 0;
    $display("gate exact: %s %8s %8s %8s %8s %8s %8s", padded("pin"), "cycles", "open", "access", "idle", "shut", "unknown");
    for (int pin = 0; pin < PINS; pin++) begin
      $display("gate exact: %s %8d %8d %8d %8d %8d %8d", padded(pin_name(pin)), cycles[pin], open_cycles[pin],
               access_cycles[pin], open_idle[pin], shut_access[pin], unknown[pin]);
      if (mismatches[pin] != 0) failed_pins++;
      if (cycles[pin] == 0) unchecked_pins++;
    end
    for (int pin = 0; pin < PINS; pin++) begin
      if (cycles[pin] == 0) $error("gate exact: %s never checked", pin_name(pin));
    end
    if (failed_pins != 0 || unchecked_pins != 0) begin
      $error("GATE EXACT FAIL: %0d pins with mismatches, %0d pins never checked", failed_pins, unchecked_pins);
    end else begin
      $display("GATE EXACT PASS: %0d pins, gate enable equal to the access enable in every checked cycle", PINS);
    end
  end

endmodule
