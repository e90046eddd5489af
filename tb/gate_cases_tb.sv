`timescale 1ns/1ps

module gate_cases_tb;
  import sde_tb_pkg::*;

  localparam int LANES = 4;
  localparam int PINS = 30;
  localparam int MAX_CONFIG = 256;
  localparam int MAX_BEATS = 1024;
  localparam int MAX_MARKS = 256;
  localparam int RD_RESET_MIN = 8;
  localparam int CORE_RESET_MIN = 8;
  // history entries compared in each lane, newest first
  localparam int HISTORY_NEWEST = 4;

  logic clk_core;
  logic clk_cfg;
  logic clk_rd;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_rd_n;

  logic replay_valid;
  logic [511:0] replay_data;
  logic [5:0] replay_tag;
  logic replay_first;
  logic replay_credit;
  logic replay_active;

  logic mark_valid;
  logic [47:0] mark_time;
  logic [5:0] mark_segment;
  logic [1:0] mark_lane;
  logic [1:0] mark_pattern;
  logic mark_ready;

  logic axi_awvalid;
  logic axi_awready;
  logic [13:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [13:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  seychelles_sde #(.LANES(LANES)) dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_rd(clk_rd),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_rd_n(rst_rd_n),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_tag(replay_tag),
    .replay_first(replay_first),
    .replay_credit(replay_credit),
    .replay_active(replay_active),
    .mark_valid(mark_valid),
    .mark_time(mark_time),
    .mark_segment(mark_segment),
    .mark_lane(mark_lane),
    .mark_pattern(mark_pattern),
    .mark_ready(mark_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // clk_cfg toggles at every clk_core rising edge, so it rises with every other one
  initial begin : core_clock
    real period;
    clk_core = 0;
    clk_cfg = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.90909;
    forever begin
      #(period / 2.0);
      clk_core = 1;
      clk_cfg = ~clk_cfg;
      #(period / 2.0);
      clk_core = 0;
    end
  end

  // clk_rd edges sit on an exact grid from an unrelated start, so rounding to 1 ps never accumulates
  initial begin : read_clock
    real period;
    real next_edge;
    clk_rd = 0;
    if (!$value$plusargs("rd_period_ns=%f", period)) period = 0.83333;
    next_edge = 0.2853;
    forever begin
      #(next_edge - $realtime);
      clk_rd = ~clk_rd;
      next_edge = next_edge + period / 2.0;
    end
  end

  // bench state
  string step = "start";
  int errors;
  logic [31:0] rng = 32'h1F2E_3D4C;

  function automatic int unsigned draw(int unsigned range);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng % range;
  endfunction

  function automatic void check_failed(string what);
    errors++;
    $error("gate cases: check failed at %0.3f ns [%s] %s", $realtime, step, what);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] wanted);
    if (seen !== wanted) check_failed($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  task automatic give_up(string what);
    check_failed(what);
    $display("GATE CASES FAIL: cannot go on: %s", what);
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic rd_cycles(int count);
    repeat (count) @(negedge clk_rd);
  endtask

  // cfg-domain inputs change half a clk_core period after a clk_cfg rising edge
  task automatic cfg_tick();
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  // AXI4-Lite master, one access at a time
  task automatic axi_write(logic [13:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int ticks;
    cfg_tick();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    address_done = 0;
    data_done = 0;
    ticks = 0;
    while (!(address_done && data_done)) begin
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      cfg_tick();
      if (address_fire) begin
        axi_awvalid = 0;
        address_done = 1;
      end
      if (data_fire) begin
        axi_wvalid = 0;
        data_done = 1;
      end
      if (++ticks > 200) give_up($sformatf("AXI write to 0x%0h was never accepted", address));
    end
    axi_bready = 1;
    ticks = 0;
    forever begin
      response_fire = axi_bvalid && axi_bready;
      if (response_fire && axi_bresp !== 2'b00) check_failed($sformatf("write to 0x%0h answered %0d", address, axi_bresp));
      cfg_tick();
      if (response_fire) break;
      if (++ticks > 200) give_up($sformatf("AXI write to 0x%0h got no response", address));
    end
    axi_bready = 0;
  endtask

  task automatic axi_read(logic [13:0] address, output logic [31:0] data);
    bit address_fire;
    bit data_fire;
    int ticks;
    cfg_tick();
    axi_arvalid = 1;
    axi_araddr = address;
    ticks = 0;
    forever begin
      address_fire = axi_arvalid && axi_arready;
      cfg_tick();
      if (address_fire) break;
      if (++ticks > 200) give_up($sformatf("AXI read of 0x%0h was never accepted", address));
    end
    axi_arvalid = 0;
    axi_rready = 1;
    ticks = 0;
    data = 'x;
    forever begin
      data_fire = axi_rvalid && axi_rready;
      if (data_fire) begin
        data = axi_rdata;
        if (axi_rresp !== 2'b00) check_failed($sformatf("read of 0x%0h answered %0d", address, axi_rresp));
      end
      cfg_tick();
      if (data_fire) break;
      if (++ticks > 200) give_up($sformatf("AXI read of 0x%0h got no data", address));
    end
    axi_rready = 0;
  endtask

  task automatic read_lane(int lane, int offset, output logic [31:0] data);
    axi_read(lane_address(lane, offset), data);
  endtask

  // case store
  logic [47:0] config_mem [MAX_CONFIG];
  logic [519:0] beat_mem [MAX_BEATS];
  logic [63:0] mark_mem [MAX_MARKS];
  logic [63:0] history_mem [LANES*HISTORY];
  logic [31:0] meta_mem [28];
  int config_count;
  int beat_count;
  int mark_count;
  logic [31:0] control_value [LANES];

  task automatic load_case(string name);
    string folder;
    int file;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/";
    if (folder.len() > 0 && folder[folder.len() - 1] != "/") folder = {folder, "/"};
    foreach (meta_mem[line]) meta_mem[line] = 'x;
    file = $fopen({folder, name, "/meta.hex"}, "r");
    if (file == 0) give_up($sformatf("case %s not found in %s", name, folder));
    $fclose(file);
    $readmemh({folder, name, "/meta.hex"}, meta_mem);
    $readmemh({folder, name, "/config.hex"}, config_mem);
    $readmemh({folder, name, "/beats.hex"}, beat_mem);
    $readmemh({folder, name, "/marks.hex"}, mark_mem);
    $readmemh({folder, name, "/history.hex"}, history_mem);
    config_count = meta_mem[0];
    beat_count = meta_mem[1];
    mark_count = meta_mem[2];
    if ($isunknown(meta_mem[27]) || meta_mem[23] != LANES) give_up($sformatf("case %s is not made for %0d lanes", name, LANES));
    if (config_count > MAX_CONFIG || beat_count > MAX_BEATS || mark_count > MAX_MARKS) give_up($sformatf("case %s is too long", name));
    $display("gate cases: case %s, %0d config writes, %0d beats, %0d marks", name, config_count, beat_count, mark_count);
  endtask

  // replay driver: credits are counted only while replay_active is high
  logic [519:0] send_queue [$];
  int credits_held;
  int beats_sent;
  bit tag_used [SEGMENTS];

  function automatic logic [519:0] make_beat(int index, int tag, bit first);
    tag_used[tag] = 1;
    return {1'b0, first, 6'(tag), beat_mem[index % beat_count][511:0]};
  endfunction

  function automatic void send(logic [519:0] beat);
    send_queue.push_back(beat);
  endfunction

  // runs of one length that rotate over a few tags; every tag's first run and every third one after it
  // carry replay_first
  function automatic void send_runs(int first_tag, int tags, int runs, int length, int data_start);
    int index;
    index = data_start;
    for (int run = 0; run < runs; run++) begin
      for (int beat = 0; beat < length; beat++) begin
        send(make_beat(index, first_tag + run % tags, beat == 0 && (run / tags) % 3 == 0));
        index++;
      end
    end
  endfunction

  always @(negedge clk_rd) begin
    logic [519:0] beat;
    if (replay_active !== 1'b1) begin
      credits_held = 0;
    end else if (replay_credit === 1'b1) begin
      credits_held++;
      if (credits_held > DEPTH) check_failed($sformatf("%0d credits held, more than the buffer", credits_held));
    end
    replay_valid = 0;
    if (replay_active === 1'b1 && credits_held > 0 && send_queue.size() > 0) begin
      beat = send_queue.pop_front();
      replay_valid = 1;
      replay_data = beat[511:0];
      replay_tag = beat[517:512];
      replay_first = beat[518];
      credits_held--;
      beats_sent++;
    end
  end

  // every beat sent has been read and its credit returned, and the lanes have had time to finish
  task automatic wait_drained(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (send_queue.size() != 0 || credits_held != DEPTH || replay_active !== 1'b1) begin
      core_cycles(1);
      if (++waited > limit_cycles) begin
        give_up($sformatf("no drain after %0d cycles: %0d beats to send, %0d credits held", waited, send_queue.size(), credits_held));
      end
    end
    core_cycles(40);
  endtask

  // mark receiver
  bit marks_on;
  bit compare_marks;
  int ready_percent = 100;
  int marks_taken;
  int marks_compared;
  logic [63:0] expected_marks [LANES][$];
  bit held_pending;
  logic [63:0] held_mark;

  always @(negedge clk_core) begin
    logic [63:0] seen;
    logic [63:0] wanted;
    mark_ready = draw(100) < ready_percent;
    seen = {6'd0, mark_pattern, mark_lane, mark_segment, mark_time};
    if (!marks_on) begin
      held_pending = 0;
    end else if (held_pending) begin
      if (mark_valid !== 1'b1) check_failed("mark_valid fell before the mark was taken");
      else if (seen !== held_mark) check_failed($sformatf("mark changed from 0x%0h to 0x%0h while waiting for mark_ready", held_mark, seen));
    end
    held_pending = marks_on && mark_valid === 1'b1 && !mark_ready;
    held_mark = seen;
    if (marks_on && mark_valid === 1'b1 && mark_ready) begin
      marks_taken++;
      if ($isunknown(seen)) begin
        check_failed($sformatf("mark with unknown bits 0x%0h", seen));
      end else if (compare_marks) begin
        if (expected_marks[seen[55:54]].size() == 0) begin
          check_failed($sformatf("lane %0d gave an extra mark 0x%0h", seen[55:54], seen));
        end else begin
          wanted = expected_marks[seen[55:54]].pop_front();
          if (seen !== wanted) check_failed($sformatf("lane %0d mark 0x%0h, expected 0x%0h", seen[55:54], seen, wanted));
          marks_compared++;
        end
      end else if (!tag_used[seen[53:48]]) begin
        check_failed($sformatf("mark of segment %0d, which was never replayed", seen[53:48]));
      end
    end
  end

  // case conditions, counted on the lanes' own signals
  int flush_in_i0 [LANES];
  int flush_in_flight [LANES];
  int flush_and_i0_flush [LANES];
  int disabled_beat [LANES];
  int disabled_first [LANES];
  int disabled_ahead [LANES];
  int disabled_streaming [LANES];
  int first_then_never [LANES];
  int first_then_cleared [LANES];
  int first_then_valid [LANES];
  int first_then_other_next_cycle [LANES];
  int swaps [LANES];
  int carry_reads [LANES];
  int carry_writes [LANES];
  int skipped_beats [LANES];
  int clear_then_beat [LANES];
  int held_results;
  bit counting;

  for (genvar k = 0; k < LANES; k++) begin : watch
    bit flush_before;
    bit enabled_before;
    bit clear_fire_before;
    bit after_first;
    logic [5:0] first_tag;
    bit seen_valid [SEGMENTS];

    always @(posedge clk_core) begin
      if (counting) begin
        if (dut.lanes[k].u_lane.i0_valid && dut.lanes[k].u_lane.flush_active) flush_in_i0[k]++;
        if (dut.lanes[k].u_lane.i0_valid && dut.lanes[k].u_lane.i0_flush) flush_and_i0_flush[k]++;
        if (dut.lanes[k].u_lane.i0_flush && !flush_before &&
            (dut.lanes[k].u_lane.read_valid || dut.lanes[k].u_lane.c1_valid || dut.lanes[k].u_lane.h2_valid ||
             dut.lanes[k].u_lane.r3_valid || dut.lanes[k].u_lane.g4_valid || dut.lanes[k].u_lane.a5_valid)) begin
          flush_in_flight[k]++;
        end

        if (dut.lanes[k].u_lane.i0_valid && !dut.lanes[k].u_lane.enabled) begin
          disabled_beat[k]++;
          if (dut.lanes[k].u_lane.i0_first) disabled_first[k]++;
          if (dut.lanes[k].u_lane.tag_valid_ahead) disabled_ahead[k]++;
        end
        if (!dut.lanes[k].u_lane.enabled && enabled_before &&
            (dut.lanes[k].u_lane.i0_valid || dut.lanes[k].u_lane.read_valid || dut.lanes[k].u_lane.c1_valid)) begin
          disabled_streaming[k]++;
        end

        // the beat that a lane issues next after a replay_first beat, in whatever cycle it comes
        if (dut.lanes[k].u_lane.i0_issued) begin
          if (after_first && dut.lanes[k].u_lane.i0_tag != first_tag) begin
            if (dut.lanes[k].u_lane.i0_tag_valid) first_then_valid[k]++;
            else if (seen_valid[dut.lanes[k].u_lane.i0_tag]) first_then_cleared[k]++;
            else first_then_never[k]++;
          end
          after_first = dut.lanes[k].u_lane.i0_first;
          first_tag = dut.lanes[k].u_lane.i0_tag;
          if (dut.lanes[k].u_lane.i0_decoded) seen_valid[dut.lanes[k].u_lane.i0_tag] = 1;
        end else if (dut.lanes[k].u_lane.clear) begin
          after_first = 0;
        end
        if (dut.lanes[k].u_lane.i0_issued && dut.lanes[k].u_lane.i0_first && dut.issue_valid &&
            dut.issue_tag != dut.lanes[k].u_lane.i0_tag) begin
          first_then_other_next_cycle[k]++;
        end

        if (dut.lanes[k].u_lane.i0_newseg) swaps[k]++;
        if (dut.lanes[k].u_lane.carry_read) carry_reads[k]++;
        if (dut.lanes[k].u_lane.carry_write) carry_writes[k]++;
        if (dut.lanes[k].u_lane.i0_skipped) skipped_beats[k]++;
        if (clear_fire_before && dut.lanes[k].u_lane.i0_issued) clear_then_beat[k]++;
      end
      clear_fire_before = dut.lanes[k].u_lane.clear_fire;
      flush_before = dut.lanes[k].u_lane.i0_flush;
      enabled_before = dut.lanes[k].u_lane.enabled;
    end
  end

  // the mark queue reads the next result in the last cycle of the one it hands out
  always @(posedge clk_core) begin
    if (counting && dut.u_mark_queue.read_enable && dut.u_mark_queue.result_valid) held_results++;
  end

  // resets
  task automatic pulse_rd_reset();
    rd_cycles(1);
    rst_rd_n = 0;
    for (int cycle = 1; cycle <= RD_RESET_MIN; cycle++) begin
      rd_cycles(1);
      if (cycle >= 3 && (replay_active !== 1'b0 || replay_credit !== 1'b0)) begin
        check_failed($sformatf("replay_active %b, replay_credit %b in clk_rd cycle %0d of rst_rd_n", replay_active, replay_credit, cycle));
      end
    end
    rst_rd_n = 1;
  endtask

  task automatic pulse_core_reset();
    core_cycles(1);
    rst_core_n = 0;
    for (int cycle = 1; cycle <= CORE_RESET_MIN; cycle++) begin
      core_cycles(1);
      if (cycle >= 3 && mark_valid !== 1'b0) check_failed($sformatf("mark_valid %b in clk_core cycle %0d of rst_core_n", mark_valid, cycle));
    end
    rst_core_n = 1;
  endtask

  task automatic wait_open(int limit_cycles = 2000);
    int waited;
    waited = 0;
    while (replay_active !== 1'b1 || credits_held != DEPTH) begin
      core_cycles(1);
      if (++waited > limit_cycles) give_up($sformatf("replay_active %b and %0d credits after %0d cycles", replay_active, credits_held, waited));
    end
  endtask

  task automatic read_skipped(output logic [31:0] counts [LANES]);
    for (int k = 0; k < LANES; k++) read_lane(k, SKIPPED, counts[k]);
  endtask

  // lane history: freeze, compare the pointer and the newest entries, thaw
  task automatic check_history();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int entries;
    int entry;
    int polls;
    for (int k = 0; k < LANES; k++) begin
      axi_write(lane_address(k, CONTROL), control_value[k] | 32'h4);
      polls = 0;
      do begin
        read_lane(k, STATUS, status);
        if (++polls > 20) give_up($sformatf("lane %0d never showed frozen", k));
      end while (status[2] !== 1'b1);
      entries = meta_mem[3 + k];
      expect_equal($sformatf("lane %0d history write pointer", k), status[14:8], entries % HISTORY);
      for (int newest = 1; newest <= HISTORY_NEWEST && newest <= entries; newest++) begin
        entry = (entries - newest) % HISTORY;
        axi_read(history_address(k, entry, 0), low);
        axi_read(history_address(k, entry, 1), high);
        expect_equal($sformatf("lane %0d history entry %0d", k, entry), {high, low}, history_mem[k * HISTORY + entry]);
      end
      axi_write(lane_address(k, CONTROL), control_value[k]);
    end
  endtask

  // coverage of the cases; a zero fails the run
  function automatic void require(string what, int count);
    $display("gate cases: %s %0d", what, count);
    if (count == 0) check_failed($sformatf("case never happened: %s", what));
  endfunction

  task automatic judge_cases();
    int both;
    int mismatches;
    for (int k = 0; k < LANES; k++) begin
      require($sformatf("lane %0d: beats in I0 while the flush reaches the lane", k), flush_in_i0[k]);
      require($sformatf("lane %0d: beats in C1 to A5 as the flush clears them", k), flush_in_flight[k]);
      require($sformatf("lane %0d: replay_first beat, then a beat of a segment never started", k), first_then_never[k]);
      require($sformatf("lane %0d: replay_first beat, then a beat of a valid segment", k), first_then_valid[k]);
      require($sformatf("lane %0d: swaps", k), swaps[k]);
      require($sformatf("lane %0d: carry-state reads", k), carry_reads[k]);
      require($sformatf("lane %0d: carry-state write-backs", k), carry_writes[k]);
      require($sformatf("lane %0d: skipped beats", k), skipped_beats[k]);
    end
    require("lane 1: replay_first beat, then a beat of a cleared segment", first_then_cleared[1]);
    require("lane 1: beat in I0 in the cycle after SEGMENT_CLEAR fires", clear_then_beat[1]);
    require("lane 3: beat in I0 in the cycle after SEGMENT_CLEAR fires", clear_then_beat[3]);
    require("mark queue: a read in the last cycle of the result handed out", held_results);
    require("lane 2: beats in I0 while disabled", disabled_beat[2]);
    require("lane 2: replay_first beats in I0 while disabled", disabled_first[2]);
    require("lane 2: beats in I0 while disabled, with the look-ahead bit still set", disabled_ahead[2]);
    require("lane 2: disabled with beats in I0 or C1", disabled_streaming[2]);
    require("marks compared exactly", marks_compared);
    require("marks taken", marks_taken);

    // the swap spacing keeps these at zero; they are shown, not required
    for (int k = 0; k < LANES; k++) begin
      $display("gate cases: lane %0d: beats in I0 with i0_flush set %0d, replay_first beat with another tag in the next cycle %0d",
               k, flush_and_i0_flush[k], first_then_other_next_cycle[k]);
    end

    both = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      if (gate_exact_monitor.open_cycles[pin] > 0 && gate_exact_monitor.open_cycles[pin] < gate_exact_monitor.cycles[pin]) begin
        both++;
      end else begin
        check_failed($sformatf("%s: %0d cycles, %0d open, so not both open and shut", gate_exact_monitor.pin_name(pin),
                               gate_exact_monitor.cycles[pin], gate_exact_monitor.open_cycles[pin]));
      end
    end
    $display("gate cases: pins seen both open and shut %0d of %0d", both, PINS);

    mismatches = 0;
    for (int pin = 0; pin < PINS; pin++) mismatches += gate_exact_monitor.mismatches[pin];
    if (mismatches != 0) check_failed($sformatf("%0d cycles in which a gate differed from its access", mismatches));
  endtask

  initial begin : main
    logic [31:0] data;
    logic [31:0] skipped_before [LANES];
    logic [31:0] skipped_after [LANES];

    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_rd_n = 0;
    replay_valid = 0;
    replay_data = '0;
    replay_tag = '0;
    replay_first = 0;
    mark_ready = 0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    scan_en = 0;
    scan_in = '0;

    load_case("short_runs");
    for (int index = 0; index < config_count; index++) begin
      if (config_mem[index][47]) give_up("the case flushes inside its configuration");
      if (config_mem[index][45:32] >= 'h400 && config_mem[index][45:32] < 'h800 && config_mem[index][39:32] == 8'(CONTROL)) begin
        control_value[(config_mem[index][45:32] - 'h400) >> 8] = config_mem[index][31:0];
      end
    end

    // power-up, every reset well past its minimum
    step = "power-up";
    core_cycles(4 * CORE_RESET_MIN);
    rst_cfg_n = 1;
    rst_core_n = 1;
    rst_rd_n = 1;
    wait_open();
    counting = 1;
    marks_on = 1;
    axi_read(ADDR_ID, data);
    expect_equal("ID", data, 32'h5DE5_0304);

    step = "configuration";
    for (int index = 0; index < config_count; index++) begin
      axi_write(config_mem[index][45:32], config_mem[index][31:0]);
    end

    // whole short-runs replay, marks against the model, under backpressure at first
    step = "streaming";
    for (int index = 0; index < mark_count; index++) begin
      expected_marks[mark_mem[index][55:54]].push_back(mark_mem[index]);
    end
    for (int index = 0; index < beat_count; index++) begin
      tag_used[beat_mem[index][517:512]] = 1;
      send(beat_mem[index]);
    end
    compare_marks = 1;
    ready_percent = 0;
    core_cycles(1500);
    ready_percent = 70;
    wait_drained();
    for (int waited = 0; marks_taken < mark_count && waited < 4000; waited++) core_cycles(1);
    core_cycles(100);
    compare_marks = 0;
    ready_percent = 90;
    for (int k = 0; k < LANES; k++) begin
      if (expected_marks[k].size() != 0) check_failed($sformatf("lane %0d left %0d marks untaken", k, expected_marks[k].size()));
      read_lane(k, FRAMES, data);
      expect_equal($sformatf("lane %0d FRAMES", k), data, meta_mem[7 + k]);
      read_lane(k, MATCHES, data);
      expect_equal($sformatf("lane %0d MATCHES", k), data, meta_mem[11 + k]);
      read_lane(k, CODE_ERRORS, data);
      expect_equal($sformatf("lane %0d CODE_ERRORS", k), data, meta_mem[15 + k]);
      read_lane(k, SKIPPED, data);
      expect_equal($sformatf("lane %0d SKIPPED", k), data, meta_mem[19 + k]);
    end
    check_history();

    // replay_first beats followed by a segment that never started and by a valid one
    step = "first then other segment";
    read_skipped(skipped_before);
    send(make_beat(0, 10, 1));
    for (int index = 1; index <= 4; index++) send(make_beat(index, 11, 0));
    send(make_beat(5, 12, 1));
    for (int index = 6; index <= 17; index++) send(make_beat(index, 10, 0));
    wait_drained();

    // the same after SEGMENT_CLEAR of lane 1, whose segment 10 is then no longer valid
    step = "first then cleared segment";
    axi_write(lane_address(1, SEGMENT_CLEAR), 32'h1);
    send(make_beat(18, 13, 1));
    for (int index = 19; index <= 22; index++) send(make_beat(index, 10, 0));
    for (int index = 23; index <= 34; index++) send(make_beat(index, 13, 0));
    wait_drained();
    read_skipped(skipped_after);
    for (int k = 0; k < LANES; k++) begin
      expect_equal($sformatf("lane %0d beats skipped", k), skipped_after[k] - skipped_before[k], k == 1 ? 8 : 4);
    end

    // SEGMENT_CLEAR of lanes 1 and 3 while beats of valid segments stream
    step = "segment clear while streaming";
    send_runs(60, 2, 24, 12, 400);
    core_cycles(100);
    axi_write(lane_address(1, SEGMENT_CLEAR), 32'h1);
    core_cycles(60);
    axi_write(lane_address(3, SEGMENT_CLEAR), 32'h1);
    wait_drained();

    // lane 2 disabled twice while beats stream, first beats among them
    step = "lane disabled while streaming";
    send_runs(20, 4, 40, 12, 40);
    core_cycles(60);
    axi_write(lane_address(2, CONTROL), 32'h0);
    read_lane(2, STATUS, data);
    expect_equal("lane 2 STATUS[0] after the disable", data[0], 0);
    core_cycles(80);
    axi_write(lane_address(2, CONTROL), control_value[2]);
    core_cycles(60);
    axi_write(lane_address(2, CONTROL), 32'h0);
    core_cycles(40);
    axi_write(lane_address(2, CONTROL), control_value[2]);
    read_lane(2, STATUS, data);
    expect_equal("lane 2 STATUS[0] after the enable", data[0], 1);
    wait_drained();

    // a flush from each side while beats stream
    step = "rst_rd_n while streaming";
    send_runs(30, 4, 30, 12, 100);
    core_cycles(80);
    pulse_rd_reset();
    wait_open();
    wait_drained();

    step = "rst_core_n while streaming";
    send_runs(40, 4, 30, 12, 200);
    core_cycles(80);
    pulse_core_reset();
    wait_drained();

    // the block streams again after both flushes
    step = "after the flushes";
    send_runs(50, 3, 12, 12, 300);
    wait_drained();
    core_cycles(200);
    axi_read(ADDR_STATUS, data);
    expect_equal("STATUS[0] read side open", data[0], 1);
    expect_equal("STATUS[2] every lane disabled", data[2], 0);
    for (int k = 0; k < LANES; k++) begin
      read_lane(k, STATUS, data);
      expect_equal($sformatf("lane %0d STATUS[0]", k), data[0], 1);
    end

    step = "end";
    counting = 0;
    judge_cases();
    $display("gate cases: %0d beats sent, %0d marks taken, %0d compared, %0.1f ns", beats_sent, marks_taken, marks_compared, $realtime);
    if (errors == 0) begin
      $display("GATE CASES PASS");
    end else begin
      $display("GATE CASES FAIL: %0d failed checks", errors);
    end
    $finish;
  end

  // a run that stops making progress ends here rather than at the tool's limit
  initial begin : watchdog
    #200000;
    give_up("time limit of 200 us reached");
  end

endmodule
