`timescale 1ns/1ps

module mark_space_tb #(parameter int LANES = 4);
  import sde_tb_pkg::*;

  localparam int MAX_CONFIG = 256;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_MARKS = 4096;
  // clk_rd cycles without a credit, while the buffer holds beats, that count as issue stopped
  localparam int STALL_WINDOW = 64;
  localparam int STALL_LIMIT = 20000;
  // clk_core cycles that mark_ready stays low after the first stop
  localparam int HOLD_CYCLES = 400;
  // beats issued before the pulses start
  localparam int PULSE_FROM = 600;
  localparam int LONGEST_PULSE = 20;
  localparam int MAX_PULSES = 400;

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

  seychelles_sde #(.LANES(LANES)) dut (.*);

  // clocks, as in the gate cases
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
  string first_failure = "";
  int errors;

  function automatic void check_failed(string what);
    if (errors == 0) first_failure = $sformatf("[%s] %s", step, what);
    errors++;
    $error("mark space: check failed at %0.3f ns [%s] %s", $realtime, step, what);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) check_failed($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  task automatic give_up(string what);
    check_failed(what);
    $display("MARK SPACE FAIL: cannot go on: %s", what);
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic cfg_tick();
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  // AXI4-Lite master, one access at a time
  task automatic axi_write(logic [13:0] address, logic [31:0] data);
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
    ticks = 0;
    while (axi_awvalid || axi_wvalid) begin
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      cfg_tick();
      if (address_fire) axi_awvalid = 0;
      if (data_fire) axi_wvalid = 0;
      if (++ticks > 200) give_up($sformatf("AXI write to 0x%0h was never accepted", address));
    end
    axi_bready = 1;
    ticks = 0;
    do begin
      response_fire = axi_bvalid === 1'b1;
      if (response_fire && axi_bresp !== 2'b00) check_failed($sformatf("write to 0x%0h answered %0d", address, axi_bresp));
      cfg_tick();
      if (++ticks > 200) give_up($sformatf("AXI write to 0x%0h got no response", address));
    end while (!response_fire);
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
    do begin
      address_fire = axi_arready === 1'b1;
      cfg_tick();
      if (++ticks > 200) give_up($sformatf("AXI read of 0x%0h was never accepted", address));
    end while (!address_fire);
    axi_arvalid = 0;
    axi_rready = 1;
    ticks = 0;
    data = 'x;
    do begin
      data_fire = axi_rvalid === 1'b1;
      if (data_fire) begin
        data = axi_rdata;
        if (axi_rresp !== 2'b00) check_failed($sformatf("read of 0x%0h answered %0d", address, axi_rresp));
      end
      cfg_tick();
      if (++ticks > 200) give_up($sformatf("AXI read of 0x%0h got no data", address));
    end while (!data_fire);
    axi_rready = 0;
  endtask

  // case store
  logic [47:0] config_mem [MAX_CONFIG];
  logic [519:0] beat_mem [MAX_BEATS];
  logic [63:0] mark_mem [MAX_MARKS];
  logic [31:0] meta_mem [28];
  int config_count;
  int beat_count;
  int mark_count;

  task automatic load_case(string name);
    string folder;
    int file;
    if (!$value$plusargs("cases=%s", folder)) give_up("no +cases= folder given");
    if (folder.len() > 0 && folder[folder.len() - 1] != "/") folder = {folder, "/"};
    foreach (meta_mem[line]) meta_mem[line] = 'x;
    file = $fopen({folder, name, "/meta.hex"}, "r");
    if (file == 0) give_up($sformatf("case %s not found in %s", name, folder));
    $fclose(file);
    $readmemh({folder, name, "/meta.hex"}, meta_mem);
    $readmemh({folder, name, "/config.hex"}, config_mem);
    $readmemh({folder, name, "/beats.hex"}, beat_mem);
    $readmemh({folder, name, "/marks.hex"}, mark_mem);
    config_count = meta_mem[0];
    beat_count = meta_mem[1];
    mark_count = meta_mem[2];
    if ($isunknown(meta_mem[23]) || meta_mem[23] != LANES) give_up($sformatf("case %s is not made for %0d lanes", name, LANES));
    if (config_count > MAX_CONFIG || beat_count > MAX_BEATS || mark_count > MAX_MARKS) give_up($sformatf("case %s is too long", name));
    if (mark_count == 0) give_up($sformatf("case %s expects no marks", name));
    $display("mark space: case %s, %0d lanes, %0d config writes, %0d beats, %0d marks", name, LANES, config_count, beat_count, mark_count);
  endtask

  // replay driver: credits are counted only while replay_active is high
  logic [519:0] send_queue [$];
  int credits_held;
  int credits_total;
  int beats_sent;
  longint rd_cycle;
  longint last_progress_rd;

  always @(negedge clk_rd) begin
    logic [519:0] beat;
    rd_cycle++;
    if (replay_active !== 1'b1) begin
      credits_held = 0;
    end else if (replay_credit === 1'b1) begin
      credits_held++;
      credits_total++;
      if (credits_held > DEPTH) check_failed($sformatf("%0d credits held, more than the buffer", credits_held));
    end
    if (replay_credit === 1'b1 || credits_held == DEPTH) last_progress_rd = rd_cycle;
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

  function automatic int beats_issued();
    return credits_total - DEPTH;
  endfunction

  // issue stopped: from the call on, the buffer has held beats and no credit
  // came for the window; ended is set instead once every beat has been issued
  task automatic wait_stall(output bit ended);
    int waited;
    longint start;
    waited = 0;
    ended = 0;
    start = rd_cycle;
    forever begin
      if (send_queue.size() == 0 && credits_held == DEPTH) begin
        ended = 1;
        return;
      end
      if (rd_cycle - (last_progress_rd > start ? last_progress_rd : start) >= STALL_WINDOW) return;
      core_cycles(1);
      if (++waited > STALL_LIMIT) give_up($sformatf("issue neither stopped nor finished in %0d cycles, %0d beats issued", waited, beats_issued()));
    end
  endtask

  // a stop must be the mark space's: a mark waits and STATUS[1] is set
  int stalls;

  task automatic judge_stall();
    logic [31:0] data;
    stalls++;
    if (mark_valid !== 1'b1) check_failed($sformatf("issue stopped after %0d beats with no mark waiting", beats_issued()));
    axi_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1) check_failed($sformatf("issue stopped after %0d beats, STATUS 0x%0h without [1]", beats_issued(), data));
  endtask

  // mark receiver: marks are compared in each lane's order, and a mark that
  // arrives ahead of its turn marks the ones before it as lost
  bit marks_on;
  bit ready_high;
  int pulse_left;
  int pulse_marks;
  int marks_taken;
  int marks_compared;
  int extra_marks;
  int skip_events;
  longint last_mark_cycle;
  longint core_cycle;
  logic [63:0] expected_marks [LANES][$];
  logic [63:0] lost_marks [$];
  int result_marks [logic [55:0]];
  int result_seen [logic [55:0]];
  bit held_pending;
  logic [63:0] held_mark;

  function automatic void take_mark(logic [63:0] seen);
    int lane;
    int position;
    lane = seen[55:54];
    if ($isunknown(seen)) begin
      check_failed($sformatf("mark with unknown bits 0x%0h", seen));
      return;
    end
    if (lane >= LANES) begin
      check_failed($sformatf("mark of lane %0d, which the block does not have", lane));
      return;
    end
    position = -1;
    for (int index = 0; index < expected_marks[lane].size(); index++) begin
      if (expected_marks[lane][index] === seen) begin
        position = index;
        break;
      end
    end
    if (position < 0) begin
      extra_marks++;
      check_failed($sformatf("extra or repeated mark: %s", mark_text(seen)));
      return;
    end
    if (position > 0) begin
      skip_events++;
      if (skip_events <= 8) begin
        $display("mark space: lane %0d: %0d marks missing before %s, from %s", lane, position, mark_text(seen),
                 mark_text(expected_marks[lane][0]));
      end
      repeat (position) lost_marks.push_back(expected_marks[lane].pop_front());
    end
    void'(expected_marks[lane].pop_front());
    result_seen[seen[55:0]]++;
    marks_compared++;
    last_mark_cycle = core_cycle;
  endfunction

  always @(negedge clk_core) begin
    logic [63:0] seen;
    bit ready;
    core_cycle++;
    ready = ready_high || pulse_left > 0;
    mark_ready = ready;
    seen = {6'd0, mark_pattern, mark_lane, mark_segment, mark_time};
    if (!marks_on) begin
      held_pending = 0;
    end else if (held_pending) begin
      if (mark_valid !== 1'b1) check_failed("mark_valid fell before the mark was taken");
      else if (seen !== held_mark) check_failed($sformatf("mark changed from 0x%0h to 0x%0h while waiting for mark_ready", held_mark, seen));
    end
    held_pending = marks_on && mark_valid === 1'b1 && !ready;
    held_mark = seen;
    if (marks_on && mark_valid === 1'b1 && ready) begin
      marks_taken++;
      if (pulse_left > 0) pulse_marks++;
      take_mark(seen);
    end
    if (pulse_left > 0) pulse_left--;
  end

  // counters and status against the case
  task automatic check_lanes();
    logic [31:0] data;
    for (int k = 0; k < LANES; k++) begin
      axi_read(lane_address(k, FRAMES), data);
      expect_equal($sformatf("lane %0d FRAMES", k), data, meta_mem[7 + k]);
      axi_read(lane_address(k, MATCHES), data);
      expect_equal($sformatf("lane %0d MATCHES", k), data, meta_mem[11 + k]);
      axi_read(lane_address(k, CODE_ERRORS), data);
      expect_equal($sformatf("lane %0d CODE_ERRORS", k), data, meta_mem[15 + k]);
      axi_read(lane_address(k, SKIPPED), data);
      expect_equal($sformatf("lane %0d SKIPPED", k), data, meta_mem[19 + k]);
      axi_read(lane_address(k, STATUS), data);
      expect_equal($sformatf("lane %0d STATUS[0]", k), data[0], 1);
      expect_equal($sformatf("lane %0d history write pointer", k), data[14:8], meta_mem[3 + k] % HISTORY);
    end
    axi_read(ADDR_STATUS, data);
    expect_equal("STATUS[1] once every mark has left", data[1], 0);
  endtask

  // lost marks by lane and segment, with the times that they span
  task automatic report_lost(output int lanes_hit, output int results_lost);
    int count [LANES][SEGMENTS];
    longint first_time [LANES][SEGMENTS];
    longint last_time [LANES][SEGMENTS];
    int lane;
    int segment;
    bit hit [LANES];
    foreach (lost_marks[index]) begin
      lane = lost_marks[index][55:54];
      segment = lost_marks[index][53:48];
      if (count[lane][segment] == 0) first_time[lane][segment] = lost_marks[index][47:0];
      last_time[lane][segment] = lost_marks[index][47:0];
      count[lane][segment]++;
      hit[lane] = 1;
    end
    lanes_hit = 0;
    for (int k = 0; k < LANES; k++) begin
      if (hit[k]) lanes_hit++;
      for (int s = 0; s < SEGMENTS; s++) begin
        if (count[k][s] > 0) begin
          $display("mark space: lost in lane %0d segment %0d: %0d marks, times %0d to %0d", k, s, count[k][s],
                   first_time[k][s], last_time[k][s]);
        end
      end
    end
    results_lost = 0;
    foreach (result_marks[key]) begin
      if (!result_seen.exists(key) || result_seen[key] != result_marks[key]) results_lost++;
    end
  endtask

  initial begin : main
    logic [31:0] data;
    bit ended;
    int waited;
    int pulses;
    int pulse_cycles;
    int pulse_lengths [LONGEST_PULSE + 1];
    int hold_stop_beats;
    int results_checked;
    int lanes_checked;
    int lanes_hit;
    int results_lost;
    int compared_in_lane [LANES];

    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_rd_n = 0;
    replay_valid = 0;
    replay_data = '0;
    replay_tag = '0;
    replay_first = 0;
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

    load_case("mark_space");
    for (int index = 0; index < mark_count; index++) begin
      expected_marks[mark_mem[index][55:54]].push_back(mark_mem[index]);
      result_marks[mark_mem[index][55:0]]++;
    end

    step = "power-up";
    core_cycles(32);
    rst_cfg_n = 1;
    rst_core_n = 1;
    rst_rd_n = 1;
    waited = 0;
    while (replay_active !== 1'b1 || credits_held != DEPTH) begin
      core_cycles(1);
      if (++waited > 2000) give_up($sformatf("replay_active %b and %0d credits after the resets", replay_active, credits_held));
    end
    marks_on = 1;
    axi_read(ADDR_ID, data);
    expect_equal("ID", data, {16'h5DE5, 8'h03, 8'(LANES)});

    step = "configuration";
    for (int index = 0; index < config_count; index++) begin
      if (config_mem[index][47]) give_up("the case flushes inside its configuration");
      axi_write(config_mem[index][45:32], config_mem[index][31:0]);
    end

    // mark_ready low until issue stops, and held there a while longer
    step = "hold";
    for (int index = 0; index < beat_count; index++) send_queue.push_back(beat_mem[index]);
    wait_stall(ended);
    if (ended) give_up("every beat was issued with mark_ready low, so the queue never filled");
    hold_stop_beats = beats_issued();
    judge_stall();
    data = credits_total;
    core_cycles(HOLD_CYCLES);
    if (credits_total != data) check_failed($sformatf("%0d credits while mark_ready stayed low", credits_total - data));
    $display("mark space: issue stopped after %0d beats with mark_ready low, %0d beats sent", hold_stop_beats, beats_sent);

    step = "released";
    ready_high = 1;
    waited = 0;
    while (beats_issued() < PULSE_FROM) begin
      core_cycles(1);
      if (++waited > 50000) give_up($sformatf("only %0d beats issued after the release", beats_issued()));
    end

    // pulses of 1 to 20 cycles, each once issue has stopped again
    step = "pulses";
    ready_high = 0;
    for (pulses = 0; pulses < MAX_PULSES; pulses++) begin
      wait_stall(ended);
      if (ended) break;
      judge_stall();
      pulse_left = 1 + pulses % LONGEST_PULSE;
      pulse_lengths[pulse_left]++;
      pulse_cycles += pulse_left;
      waited = 0;
      while (pulse_left > 0) begin
        core_cycles(1);
        if (++waited > 100) give_up("a pulse of mark_ready did not end");
      end
    end
    $display("mark space: %0d pulses of mark_ready at a full queue, %0d cycles high, %0d marks taken in them", pulses,
             pulse_cycles, pulse_marks);
    for (int length = 1; length <= LONGEST_PULSE; length++) begin
      if (pulse_lengths[length] == 0) check_failed($sformatf("no pulse of %0d cycles met a full queue", length));
    end

    step = "drain";
    ready_high = 1;
    waited = 0;
    while (send_queue.size() != 0 || credits_held != DEPTH || replay_active !== 1'b1) begin
      core_cycles(1);
      if (++waited > 50000) give_up($sformatf("no drain: %0d beats to send, %0d credits held", send_queue.size(), credits_held));
    end
    last_mark_cycle = core_cycle;
    while (marks_compared + lost_marks.size() < mark_count && core_cycle - last_mark_cycle < 3000) core_cycles(1);
    core_cycles(200);
    if (beats_sent != beat_count || beats_issued() != beat_count) begin
      check_failed($sformatf("%0d beats sent and %0d issued of %0d", beats_sent, beats_issued(), beat_count));
    end
    for (int k = 0; k < LANES; k++) begin
      while (expected_marks[k].size() > 0) lost_marks.push_back(expected_marks[k].pop_front());
    end
    check_lanes();

    step = "end";
    foreach (result_seen[key]) compared_in_lane[key[55:54]] += result_seen[key];
    lanes_checked = 0;
    for (int k = 0; k < LANES; k++) begin
      if (compared_in_lane[k] > 0) lanes_checked++;
      else check_failed($sformatf("no mark of lane %0d was compared", k));
    end
    results_checked = 0;
    foreach (result_marks[key]) begin
      if (result_seen.exists(key) && result_seen[key] == result_marks[key]) results_checked++;
    end
    report_lost(lanes_hit, results_lost);
    if (lost_marks.size() > 0) check_failed($sformatf("%0d marks never left", lost_marks.size()));
    if (stalls < 1 + LONGEST_PULSE) check_failed($sformatf("issue stopped only %0d times", stalls));
    $display("mark space: %0d beats, %0d stops of issue, %0d marks taken, %0d clk_core cycles", beats_sent, stalls, marks_taken,
             core_cycle);
    $display("mark space: %0d of %0d marks checked, %0d of %0d frame results, %0d of %0d lanes", marks_compared, mark_count,
             results_checked, result_marks.num(), lanes_checked, LANES);
    $display("mark space: %0d marks lost (%0d frame results, %0d lanes), %0d extra or repeated", lost_marks.size(),
             results_lost, lanes_hit, extra_marks);
    if (lost_marks.size() > 0) begin
      $display("MARK SPACE FAIL: %0d marks lost (%0d frame results) in %0d lanes, %0d failed checks", lost_marks.size(),
               results_lost, lanes_hit, errors);
    end else if (errors != 0) begin
      $display("MARK SPACE FAIL: %0d failed checks, first %s", errors, first_failure);
    end else begin
      $display("MARK SPACE PASS");
    end
    $finish;
  end

  // a run that stops making progress ends here rather than at the tool's limit
  initial begin : watchdog
    #1000000;
    give_up("time limit of 1 ms reached");
  end

endmodule
