`timescale 1ns/1ps

module seychelles_sde_tb;

  import sde_tb_pkg::*;

  // case store limits
  localparam int MAX_BEATS = 40000;
  localparam int MAX_MARKS = 40000;
  localparam int MAX_CONFIG = 4096;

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

  seychelles_sde dut (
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
  // clk_cfg toggles on every clk_core rising edge, so its rising edges coincide with every other one.
  initial begin : core_clock
    real period;
    clk_core = 0;
    clk_cfg = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever begin
      #(period / 2.0);
      clk_core = 1;
      clk_cfg = ~clk_cfg;
      #(period / 2.0);
      clk_core = 0;
    end
  end

  // clk_rd edges are placed on an exact 833.33 ps grid from an odd start, so the rounding to 1 ps never accumulates
  initial begin : read_clock
    real period;
    real next_edge;
    clk_rd = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    next_edge = period * 0.3137;
    forever begin
      #(next_edge - $realtime);
      clk_rd = ~clk_rd;
      next_edge = next_edge + period * 5.0 / 12.0;
    end
  end

  int cfg_edge;
  always @(posedge clk_cfg) cfg_edge <= cfg_edge + 1;

  // loop bounds held in variables, so that the simulator does not unroll the loops
  int lane_slots;
  int segment_count;
  int reset_kinds;
  int meta_count;

  // bench state
  string test_name;
  string step;
  int errors;
  int lanes;
  real core_period;
  logic [31:0] rng_main;
  logic [31:0] rng_ready;

  // case store
  string case_name;
  logic [47:0] config_mem [MAX_CONFIG];
  logic [519:0] beat_mem [MAX_BEATS];
  logic [63:0] mark_mem [MAX_MARKS];
  logic [63:0] history_mem [4*HISTORY];
  logic [31:0] meta_mem [24];
  int config_count;
  int beat_count;
  int mark_count;
  int case_lanes;
  int history_count [4];
  int case_frames [4];
  int case_matches [4];
  int case_errors [4];
  int case_skipped [4];
  logic [5:0] beat_tag [MAX_BEATS];
  bit beat_first [MAX_BEATS];
  int tag_index [SEGMENTS][$];
  int tag_instances [SEGMENTS];
  int tag_marks [SEGMENTS];
  int tag_mark_lanes [SEGMENTS];
  int spare_tag;
  logic [31:0] shadow_control [4];

  // plan: case beat indices in replay order
  int plan [$];
  int plan_position;
  int position_of [MAX_BEATS];
  int window_low [4][$];
  int window_high [4][$];
  logic [63:0] valid_start [4];
  logic [63:0] valid_final [4];
  int skipped_expected [4];
  logic [31:0] counters_before [4][4];
  int history_base [4];
  int frames_before [4];
  int marks_before [4];

  // mark expectations
  int mark_mode [4][SEGMENTS];
  logic [63:0] exact_queue [4][$];
  logic [63:0] tag_queue [4][SEGMENTS][$];
  int frames_seen [4];
  int marks_seen [4];
  logic [63:0] last_mark [4];
  bit have_last_mark [4];

  // replay driver state
  bit feed_armed;
  bit feed_on;
  bit feed_own;
  int credits_held;
  int credits_total;
  int sent_since_open;
  int pad_beats;
  bit pad_first;
  int credits_kept;
  int feed_limit;
  int plan_credit_base;
  bit measure_on;
  int measure_credits;
  real measure_first;
  real measure_last;

  // mark receiver state
  bit monitor_on;
  bit core_quiet;
  int ready_mode;
  int ready_percent;
  bit held_pending;
  logic [63:0] held_mark;
  bit segment_order;

  // frame results in the order they left, for the lane order between lanes
  bit order_watch_on;
  bit have_stream_mark;
  logic [63:0] last_stream_mark;
  int result_lane [$];
  logic [53:0] result_key [$];
  int order_base_lane;
  int order_batches;
  int order_rotations;

  // AXI watcher state
  bit axi_watch_on;
  bit axi_slow_master;
  int write_address_edge;
  int write_data_edge;
  bit last_awready;
  bit last_wready;
  bit last_arready;
  bit last_bwait;
  bit last_rwait;
  logic [33:0] last_rbeat;
  bit write_response_due;
  bit read_response_due;

  // checks
  function automatic void check_failed(string what);
    errors++;
    $display("check failed at %0.3f ns [%s] %s", $realtime, step, what);
    if (errors >= 25) begin
      $display("BENCH FAIL: %s stopped after %0d failed checks", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] wanted);
    if (seen !== wanted) check_failed($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  task automatic finish_bench();
    core_cycles(4);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s had %0d failed checks", test_name, errors);
    end
    $finish;
  endtask

  task automatic give_up(string what);
    check_failed(what);
    $display("BENCH FAIL: %s cannot go on: %s", test_name, what);
    $finish;
  endtask

  function automatic int unsigned pick(int unsigned range);
    return draw(rng_main, range);
  endfunction

  function automatic bit lane_enabled(int lane);
    return shadow_control[lane][0];
  endfunction

  // waits
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic rd_cycles(int count);
    repeat (count) @(negedge clk_rd);
  endtask

  // cfg-domain inputs change and outputs are read half a clk_core period after a clk_cfg rising edge
  task automatic cfg_tick();
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) cfg_tick();
  endtask

  // AXI4-Lite master
  // Each channel is driven by one process that serves requests in order. Callers queue a request and wait, which
  // keeps every call site small once the simulator has inlined it.
  logic [13:0] write_address_queue [$];
  logic [31:0] write_data_queue [$];
  logic [3:0] write_strobe_queue [$];
  int write_order_queue [$];
  bit write_at_once_queue [$];
  int writes_asked = 0;
  int writes_done = 0;
  logic [13:0] read_address_queue [$];
  bit read_at_once_queue [$];
  int reads_asked = 0;
  int reads_done = 0;
  logic [31:0] read_data_ring [64];
  int read_edge_ring [64];

  task automatic axi_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF, int order = -1,
                           bit at_once = 0);
    int ticket;
    ticket = writes_asked;
    writes_asked++;
    write_address_queue.push_back(address);
    write_data_queue.push_back(data);
    write_strobe_queue.push_back(strobes);
    write_order_queue.push_back(order);
    write_at_once_queue.push_back(at_once);
    wait (writes_done > ticket);
  endtask

  task automatic axi_read_full(logic [13:0] address, output logic [31:0] data, output int taken_edge,
                               input bit at_once = 0);
    int ticket;
    ticket = reads_asked;
    reads_asked++;
    read_address_queue.push_back(address);
    read_at_once_queue.push_back(at_once);
    wait (reads_done > ticket);
    data = read_data_ring[ticket % 64];
    taken_edge = read_edge_ring[ticket % 64];
  endtask

  initial begin : write_channel
    logic [13:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    int order;
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int gap;
    int ticks;
    forever begin
      wait (write_address_queue.size() > 0);
      address = write_address_queue.pop_front();
      data = write_data_queue.pop_front();
      strobes = write_strobe_queue.pop_front();
      order = write_order_queue.pop_front();
      if (order < 0) order = pick(3);
      gap = pick(3);
      if (!write_at_once_queue.pop_front()) cfg_tick();
      address_done = 0;
      data_done = 0;
      ticks = 0;
      if (order != 2) begin
        axi_awvalid = 1;
        axi_awaddr = address;
      end
      if (order != 1) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strobes;
      end
      while (!(address_done && data_done)) begin
        address_fire = axi_awvalid && axi_awready;
        data_fire = axi_wvalid && axi_wready;
        cfg_tick();
        ticks++;
        if (address_fire) begin
          axi_awvalid = 0;
          address_done = 1;
          write_address_edge = cfg_edge;
        end
        if (data_fire) begin
          axi_wvalid = 0;
          data_done = 1;
          write_data_edge = cfg_edge;
        end
        if (order == 1 && address_done && !data_done && !axi_wvalid) begin
          if (gap == 0) begin
            axi_wvalid = 1;
            axi_wdata = data;
            axi_wstrb = strobes;
          end else gap--;
        end
        if (order == 2 && data_done && !address_done && !axi_awvalid) begin
          if (gap == 0) begin
            axi_awvalid = 1;
            axi_awaddr = address;
          end else gap--;
        end
        if (ticks > 200) give_up($sformatf("AXI write to 0x%0h was never accepted", address));
      end
      write_response_due = 1;
      axi_bready = !axi_slow_master || pick(4) != 0;
      ticks = 0;
      forever begin
        response_fire = axi_bvalid && axi_bready;
        if (response_fire && axi_bresp !== 2'b00) check_failed($sformatf("write to 0x%0h answered %0d", address, axi_bresp));
        cfg_tick();
        ticks++;
        if (response_fire) break;
        if (!axi_bready) axi_bready = (pick(2) != 0);
        if (ticks > 200) give_up($sformatf("AXI write to 0x%0h got no response", address));
      end
      axi_bready = 0;
      write_response_due = 0;
      writes_done++;
    end
  end

  initial begin : read_channel
    logic [13:0] address;
    logic [31:0] data;
    bit address_fire;
    bit data_fire;
    int ticks;
    int after;
    forever begin
      wait (read_address_queue.size() > 0);
      address = read_address_queue.pop_front();
      if (!read_at_once_queue.pop_front()) cfg_tick();
      axi_arvalid = 1;
      axi_araddr = address;
      ticks = 0;
      forever begin
        address_fire = axi_arvalid && axi_arready;
        cfg_tick();
        ticks++;
        if (address_fire) break;
        if (ticks > 200) give_up($sformatf("AXI read of 0x%0h was never accepted", address));
      end
      read_edge_ring[reads_done % 64] = cfg_edge;
      axi_arvalid = 0;
      read_response_due = 1;
      axi_rready = !axi_slow_master || pick(3) != 0;
      after = 0;
      data = 0;
      forever begin
        after++;
        if (after <= 2 && axi_rvalid) check_failed($sformatf("read of 0x%0h answered %0d cycles after the address", address, after - 1));
        data_fire = axi_rvalid && axi_rready;
        if (data_fire) begin
          data = axi_rdata;
          if (axi_rresp !== 2'b00) check_failed($sformatf("read of 0x%0h answered %0d", address, axi_rresp));
        end
        cfg_tick();
        if (data_fire) break;
        if (!axi_rready) axi_rready = (pick(2) != 0);
        if (after > 200) give_up($sformatf("AXI read of 0x%0h got no data", address));
      end
      axi_rready = 0;
      read_response_due = 0;
      read_data_ring[reads_done % 64] = data;
      reads_done++;
    end
  end

  task automatic axi_read(logic [13:0] address, output logic [31:0] data);
    int taken;
    axi_read_full(address, data, taken);
  endtask

  task automatic read_lane(int lane, int offset, output logic [31:0] data);
    axi_read(lane_address(lane, offset), data);
  endtask

  task automatic write_lane(int lane, int offset, logic [31:0] data);
    axi_write(lane_address(lane, offset), data);
    if (offset == CONTROL) shadow_control[lane] = data;
  endtask

  task automatic read_valid(int lane, output logic [63:0] bits);
    logic [31:0] low;
    logic [31:0] high;
    read_lane(lane, VALID_LOW, low);
    read_lane(lane, VALID_HIGH, high);
    bits = {high, low};
  endtask

  // AXI watcher: sampled at the clk_cfg edge, where each handshake is decided
  always @(posedge clk_cfg) begin
    if (axi_watch_on && rst_cfg_n === 1'b1) begin
      if (axi_awready && last_awready) check_failed("axi_awready high in two consecutive cycles");
      if (axi_wready && last_wready) check_failed("axi_wready high in two consecutive cycles");
      if (axi_arready && last_arready) check_failed("axi_arready high in two consecutive cycles");
      if (last_bwait && !axi_bvalid) check_failed("axi_bvalid fell before axi_bready");
      if (last_rwait && (!axi_rvalid || {axi_rresp, axi_rdata} !== last_rbeat)) check_failed("axi_rvalid or axi_rdata changed before axi_rready");
      if (axi_bvalid && !write_response_due) check_failed("axi_bvalid with no write waiting for its response");
      if (axi_rvalid && !read_response_due) check_failed("axi_rvalid with no read waiting for its data");
      last_awready = axi_awready;
      last_wready = axi_wready;
      last_arready = axi_arready;
      last_bwait = axi_bvalid && !axi_bready;
      last_rwait = axi_rvalid && !axi_rready;
      last_rbeat = {axi_rresp, axi_rdata};
    end else begin
      last_awready = 0;
      last_wready = 0;
      last_arready = 0;
      last_bwait = 0;
      last_rwait = 0;
    end
  end

  // replay driver: credits are counted only while replay_active is high
  always @(negedge clk_rd) begin
    if (feed_armed) begin
      if (replay_active !== 1'b1) begin
        credits_held = 0;
        sent_since_open = 0;
      end else if (replay_credit === 1'b1) begin
        credits_held++;
        credits_total++;
        if (measure_on) begin
          if (measure_credits == 0) measure_first = $realtime;
          measure_credits++;
          measure_last = $realtime;
        end
        if (credits_held > DEPTH) check_failed($sformatf("%0d credits held, more than the buffer", credits_held));
      end
      if (!feed_own) begin
        replay_valid = 0;
        if (replay_active === 1'b1 && credits_held > credits_kept) begin
          if (pad_beats > 0) begin
            present_zero_beat();
            pad_beats--;
          end else if (feed_on && plan_position < plan.size() && plan_position < feed_limit) begin
            present_beat(plan[plan_position]);
            plan_position++;
          end
          if (replay_valid) begin
            credits_held--;
            sent_since_open++;
          end
        end
      end
    end
  end

  function automatic void present_beat(int index);
    replay_valid = 1;
    replay_data = beat_mem[index][511:0];
    replay_tag = beat_mem[index][517:512];
    replay_first = beat_mem[index][518];
  endfunction

  // zero samples never cross a threshold, so such a beat decodes to nothing; without replay_first it is skipped
  function automatic void present_zero_beat();
    replay_valid = 1;
    replay_data = '0;
    replay_tag = 6'(spare_tag);
    replay_first = pad_first;
  endfunction

  // mark receiver
  always @(negedge clk_core) begin
    logic [63:0] seen;
    case (ready_mode)
      READY_HIGH: mark_ready = 1;
      READY_LOW: mark_ready = 0;
      default: mark_ready = (draw(rng_ready, 100) < ready_percent);
    endcase
    if (monitor_on && !core_quiet) begin
      seen = {6'd0, mark_pattern, mark_lane, mark_segment, mark_time};
      if (held_pending) begin
        if (!mark_valid) check_failed("mark_valid fell before the mark was taken");
        else if (seen !== held_mark) check_failed($sformatf("mark changed from %s to %s while waiting for mark_ready", mark_text(held_mark), mark_text(seen)));
      end
      held_pending = mark_valid && !mark_ready;
      held_mark = seen;
      if (mark_valid && mark_ready) take_mark(seen);
    end else begin
      held_pending = 0;
    end
  end

  function automatic void take_mark(logic [63:0] mark);
    int lane;
    int tag;
    logic [63:0] wanted;
    bit found;
    lane = mark[55:54];
    tag = mark[53:48];
    if (order_watch_on && !(have_stream_mark && mark[55:0] == last_stream_mark[55:0] && mark[57:56] > last_stream_mark[57:56])) begin
      result_lane.push_back(lane);
      result_key.push_back(mark[53:0]);
    end
    last_stream_mark = mark;
    have_stream_mark = 1;
    if (lane >= lanes) begin
      check_failed($sformatf("mark from lane %0d, which does not exist", lane));
      return;
    end
    if (!(have_last_mark[lane] && mark[53:0] == last_mark[lane][53:0] && mark[57:56] > last_mark[lane][57:56])) frames_seen[lane]++;
    last_mark[lane] = mark;
    have_last_mark[lane] = 1;
    marks_seen[lane]++;
    case (mark_mode[lane][tag])
      EXACT: begin
        if (exact_queue[lane].size() == 0) begin
          check_failed($sformatf("mark %s after every expected mark of its lane", mark_text(mark)));
        end else begin
          wanted = exact_queue[lane].pop_front();
          if (wanted !== mark) check_failed($sformatf("mark %s, expected %s", mark_text(mark), mark_text(wanted)));
        end
      end
      IN_SEGMENT: begin
        if (tag_queue[lane][tag].size() == 0) begin
          check_failed($sformatf("mark %s after every expected mark of its segment", mark_text(mark)));
        end else begin
          wanted = tag_queue[lane][tag].pop_front();
          if (wanted !== mark) check_failed($sformatf("mark %s, expected %s", mark_text(mark), mark_text(wanted)));
        end
      end
      PREFIX: begin
        if (tag_queue[lane][tag].size() == 0) begin
          check_failed($sformatf("mark %s beyond the expected marks of its segment", mark_text(mark)));
        end else begin
          wanted = tag_queue[lane][tag].pop_front();
          if (wanted !== mark) check_failed($sformatf("mark %s, expected %s or none", mark_text(mark), mark_text(wanted)));
        end
      end
      MEMBER: begin
        found = 0;
        for (int i = 0; i < tag_queue[lane][tag].size(); i++) begin
          if (tag_queue[lane][tag][i] === mark) begin
            tag_queue[lane][tag].delete(i);
            found = 1;
            break;
          end
        end
        if (!found) check_failed($sformatf("mark %s is not one the segment can give", mark_text(mark)));
      end
      default: check_failed($sformatf("mark %s from a segment that must give none here", mark_text(mark)));
    endcase
  endfunction

  // case loading
  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int lane;
    int tag;
    bit used [SEGMENTS];
    bit lane_has [SEGMENTS][4];
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int t = 0; t < segment_count; t++) used[t] = 0;
    for (int t = 0; t < segment_count; t++)
      for (int k = 0; k < lane_slots; k++) lane_has[t][k] = 0;
    for (int i = 0; i < meta_count; i++) meta_mem[i] = 0;
    if (!file_present({folder, "meta.hex"}) || !file_present({folder, "config.hex"}) || !file_present({folder, "beats.hex"})
        || !file_present({folder, "marks.hex"}) || !file_present({folder, "history.hex"}))
      give_up($sformatf("case %s is missing or incomplete in tests/cases", name));
    $readmemh({folder, "meta.hex"}, meta_mem);
    config_count = meta_mem[0];
    beat_count = meta_mem[1];
    mark_count = meta_mem[2];
    for (int k = 0; k < lane_slots; k++) begin
      history_count[k] = meta_mem[3 + k];
      case_frames[k] = meta_mem[7 + k];
      case_matches[k] = meta_mem[11 + k];
      case_errors[k] = meta_mem[15 + k];
      case_skipped[k] = meta_mem[19 + k];
    end
    case_lanes = meta_mem[23];
    if (config_count > MAX_CONFIG || beat_count > MAX_BEATS || mark_count > MAX_MARKS)
      give_up($sformatf("case %s is larger than the bench holds", name));
    if (case_lanes != lanes) give_up($sformatf("case %s was made for %0d lanes, the design has %0d", name, case_lanes, lanes));
    if (config_count > 0) $readmemh({folder, "config.hex"}, config_mem, 0, config_count - 1);
    if (beat_count > 0) $readmemh({folder, "beats.hex"}, beat_mem, 0, beat_count - 1);
    if (mark_count > 0) $readmemh({folder, "marks.hex"}, mark_mem, 0, mark_count - 1);
    $readmemh({folder, "history.hex"}, history_mem);
    for (int t = 0; t < segment_count; t++) begin
      tag_index[t].delete();
      tag_instances[t] = 0;
      tag_marks[t] = 0;
      tag_mark_lanes[t] = 0;
    end
    for (int i = 0; i < beat_count; i++) begin
      beat_tag[i] = beat_mem[i][517:512];
      beat_first[i] = beat_mem[i][518];
      tag_index[beat_tag[i]].push_back(i);
      if (beat_first[i]) tag_instances[beat_tag[i]]++;
      used[beat_tag[i]] = 1;
    end
    for (int i = 0; i < mark_count; i++) begin
      lane = mark_mem[i][55:54];
      tag = mark_mem[i][53:48];
      if (i > 0 && mark_mem[i][55:54] < mark_mem[i - 1][55:54]) give_up($sformatf("marks of case %s are not sorted by lane", name));
      tag_marks[tag]++;
      lane_has[tag][lane] = 1;
    end
    for (int t = 0; t < segment_count; t++)
      for (int k = 0; k < lane_slots; k++) tag_mark_lanes[t] += lane_has[t][k];
    spare_tag = -1;
    for (int t = SEGMENTS - 1; t >= 0; t--) if (!used[t] && spare_tag < 0) spare_tag = t;
    if (spare_tag < 0) give_up($sformatf("case %s uses every segment tag and leaves none for filler beats", name));
    $display("case %s: %0d config writes, %0d beats, %0d marks", name, config_count, beat_count, mark_count);
  endtask

  task automatic apply_config();
    logic [13:0] address;
    for (int k = 0; k < lane_slots; k++) shadow_control[k] = 0;
    for (int i = 0; i < config_count; i++) begin
      address = config_mem[i][45:32];
      axi_write(address, config_mem[i][31:0]);
      if (address >= 14'h400 && address < 14'h400 + 14'(lanes * 'h100) && address[7:0] == 8'(CONTROL))
        shadow_control[(address - 14'h400) >> 8] = config_mem[i][31:0];
    end
  endtask

  // plans
  function automatic void plan_whole_case();
    plan.delete();
    for (int i = 0; i < beat_count; i++) plan.push_back(i);
  endfunction

  function automatic void plan_tags(bit chosen [SEGMENTS]);
    plan.delete();
    for (int i = 0; i < beat_count; i++) if (chosen[beat_tag[i]]) plan.push_back(i);
  endfunction

  function automatic int next_first(int from);
    for (int i = from; i < beat_count; i++) if (beat_first[i]) return i;
    return beat_count;
  endfunction

  // one segment with marks in the most lanes within the beat budget, else the shortest with marks
  function automatic void plan_short(int beat_budget);
    bit chosen [SEGMENTS];
    int best;
    int score;
    int best_score;
    best = -1;
    best_score = 0;
    for (int t = 0; t < segment_count; t++) begin
      chosen[t] = 0;
      if (tag_index[t].size() == 0 || tag_marks[t] == 0 || tag_instances[t] == 0) continue;
      if (tag_index[t].size() <= beat_budget) score = 1000000 + tag_mark_lanes[t] * 10000 - tag_index[t].size();
      else score = 100000 - tag_index[t].size();
      if (score > best_score) begin
        best_score = score;
        best = t;
      end
    end
    if (best >= 0) chosen[best] = 1;
    plan_tags(chosen);
  endfunction

  function automatic void clear_windows();
    for (int k = 0; k < lane_slots; k++) begin
      window_low[k].delete();
      window_high[k].delete();
    end
  endfunction

  function automatic void add_window(int lane, int low, int high);
    window_low[lane].push_back(low);
    window_high[lane].push_back(high);
  endfunction

  function automatic bit window_hits(int lane, int first, int last);
    foreach (window_low[lane][w]) if (window_low[lane][w] <= last && window_high[lane][w] > first) return 1;
    return 0;
  endfunction

  // How one lane's marks of one segment are judged. An instance runs from a replay_first beat to the next one
  // of its tag. It is damaged where a window or a left-out beat may cut it, and then gives a prefix of its marks.
  function automatic int segment_mode(int lane, int tag);
    int beat;
    int position;
    int instances;
    int present_instances;
    bit in_instance;
    bit present;
    bit damaged;
    bit pending_damage;
    bit earlier_damage;
    bit live_orphans;
    int first;
    int last;
    instances = 0;
    present_instances = 0;
    in_instance = 0;
    present = 0;
    damaged = 0;
    pending_damage = 0;
    earlier_damage = 0;
    live_orphans = 0;
    first = -1;
    last = -1;
    for (int j = 0; j <= tag_index[tag].size(); j++) begin
      if (j == tag_index[tag].size() || beat_first[tag_index[tag][j]]) begin
        if (in_instance) begin
          instances++;
          if (present) present_instances++;
          if (pending_damage) earlier_damage = 1;
          pending_damage = !present || damaged || window_hits(lane, first, last);
        end
        if (j == tag_index[tag].size()) break;
        in_instance = 1;
        present = 0;
        damaged = 0;
        first = -1;
        last = -1;
      end
      beat = tag_index[tag][j];
      position = position_of[beat];
      if (!in_instance) begin
        if (position >= 0 && valid_start[lane][tag]) live_orphans = 1;
      end else if (position < 0) begin
        damaged = 1;
      end else begin
        present = 1;
        if (first < 0) first = position;
        last = position;
      end
    end
    if (live_orphans) return MEMBER;
    if (instances == 0 || present_instances == 0) return NONE;
    if (earlier_damage) return MEMBER;
    if (pending_damage) return PREFIX;
    return EXACT;
  endfunction

  function automatic void build_expectations();
    int lane;
    int tag;
    for (int i = 0; i < beat_count; i++) position_of[i] = -1;
    foreach (plan[p]) position_of[plan[p]] = p;
    for (int k = 0; k < lane_slots; k++) begin
      exact_queue[k].delete();
      for (int t = 0; t < segment_count; t++) begin
        tag_queue[k][t].delete();
        mark_mode[k][t] = NONE;
        if (k < lanes && lane_enabled(k) && tag_index[t].size() > 0) mark_mode[k][t] = segment_mode(k, t);
        if (segment_order && mark_mode[k][t] == EXACT) mark_mode[k][t] = IN_SEGMENT;
      end
    end
    for (int i = 0; i < mark_count; i++) begin
      lane = mark_mem[i][55:54];
      tag = mark_mem[i][53:48];
      // a pattern that the lane's CONTROL leaves disabled gives no mark
      if (!shadow_control[lane][4 + mark_mem[i][57:56]]) continue;
      case (mark_mode[lane][tag])
        EXACT: exact_queue[lane].push_back(mark_mem[i]);
        PREFIX, MEMBER, IN_SEGMENT: tag_queue[lane][tag].push_back(mark_mem[i]);
        default: ;
      endcase
    end
  endfunction

  function automatic void predict_valid();
    logic [63:0] valid;
    int tag;
    for (int k = 0; k < lane_slots; k++) begin
      valid = valid_start[k];
      skipped_expected[k] = 0;
      foreach (plan[p]) begin
        tag = beat_tag[plan[p]];
        if (beat_first[plan[p]]) valid[tag] = 1;
        else if (!valid[tag]) skipped_expected[k]++;
      end
      valid_final[k] = valid;
    end
  endfunction

  // beats of the current plan that the issue unit has read, as told by their credits
  function automatic int issued_in_plan();
    return credits_total - plan_credit_base;
  endfunction

  task automatic wait_issued_in_plan(int count);
    while (issued_in_plan() < count) @(negedge clk_rd);
  endtask

  task automatic wait_sent_in_plan(int count);
    while (plan_position < count) @(negedge clk_rd);
  endtask

  function automatic bit expectations_met();
    for (int k = 0; k < lane_slots; k++) begin
      if (exact_queue[k].size() != 0) return 0;
      for (int t = 0; t < segment_count; t++) if (mark_mode[k][t] == IN_SEGMENT && tag_queue[k][t].size() != 0) return 0;
    end
    return 1;
  endfunction

  // starts the replay of the plan; the feeder takes beats as credits come
  // with read_state clear the lanes are known to hold no valid segment, and only marks are judged
  task automatic begin_plan(bit read_state = 1);
    logic [31:0] status;
    for (int k = 0; k < lane_slots; k++) begin
      valid_start[k] = 0;
      history_base[k] = 0;
      if (read_state && k < lanes) begin
        read_valid(k, valid_start[k]);
        for (int counter = 0; counter < lane_slots; counter++) read_lane(k, FRAMES + 4 * counter, counters_before[k][counter]);
        read_lane(k, STATUS, status);
        history_base[k] = status[14:8];
      end
      frames_before[k] = frames_seen[k];
      marks_before[k] = marks_seen[k];
    end
    build_expectations();
    predict_valid();
    plan_position = 0;
    plan_credit_base = credits_total;
    feed_on = 1;
  endtask

  task automatic wait_sent(int limit_cycles = 20000);
    int idle;
    int last;
    idle = 0;
    last = plan_position;
    while (plan_position < plan.size()) begin
      @(negedge clk_rd);
      if (plan_position != last) begin
        idle = 0;
        last = plan_position;
      end else idle++;
      if (idle > limit_cycles) give_up($sformatf("replay stalled at beat %0d of %0d with %0d credits held", plan_position, plan.size(), credits_held));
    end
  endtask

  task automatic wait_issued(int limit_cycles = 20000);
    int idle;
    int last;
    idle = 0;
    last = credits_total;
    while (!(pad_beats == 0 && replay_active === 1'b1 && credits_held == DEPTH)) begin
      @(negedge clk_rd);
      if (credits_total != last) begin
        idle = 0;
        last = credits_total;
      end else idle++;
      if (idle > limit_cycles) give_up($sformatf("beats were not all taken: %0d credits of %0d came back", credits_held, DEPTH));
    end
  endtask

  task automatic wait_marks();
    int quiet;
    quiet = 0;
    forever begin
      @(negedge clk_core);
      if (mark_valid) quiet = 0;
      else quiet++;
      if (quiet >= 64 && expectations_met()) break;
      if (quiet >= 3000) break;
    end
    core_cycles(64);
  endtask

  task automatic wait_drained();
    wait_sent();
    wait_issued();
    wait_marks();
  endtask

  function automatic bit lane_has_windows(int lane);
    return window_low[lane].size() != 0;
  endfunction

  // checks at the end of a plan; whole says the plan was the whole case, started with no valid segment
  task automatic end_plan(bit whole, bit read_state = 1);
    logic [31:0] value;
    logic [63:0] valid;
    logic [31:0] rise;
    logic [31:0] wanted [4];
    string names [4];
    names[0] = "FRAMES";
    names[1] = "MATCHES";
    names[2] = "CODE_ERRORS";
    names[3] = "SKIPPED";
    wait_drained();
    feed_on = 0;
    for (int k = 0; k < lanes; k++) begin
      if (exact_queue[k].size() != 0)
        check_failed($sformatf("lane %0d: %0d marks missing in case %s, the first %s", k, exact_queue[k].size(), case_name, mark_text(exact_queue[k][0])));
      for (int t = 0; t < segment_count; t++)
        if (mark_mode[k][t] == IN_SEGMENT && tag_queue[k][t].size() != 0)
          check_failed($sformatf("lane %0d: %0d marks of segment %0d missing in case %s, the first %s", k, tag_queue[k][t].size(), t, case_name, mark_text(tag_queue[k][t][0])));
      if (!lane_enabled(k) && marks_seen[k] != marks_before[k]) check_failed($sformatf("lane %0d is disabled but gave marks", k));
      if (!read_state) continue;
      wanted[0] = case_frames[k];
      wanted[1] = case_matches[k];
      wanted[2] = case_errors[k];
      wanted[3] = case_skipped[k];
      for (int counter = 0; counter < lane_slots; counter++) begin
        read_lane(k, FRAMES + 4 * counter, value);
        rise = value - counters_before[k][counter];
        if (counter == 1 && rise != 32'(frames_seen[k] - frames_before[k]))
          check_failed($sformatf("lane %0d: MATCHES rose by %0d but %0d matching frames left as marks", k, rise, frames_seen[k] - frames_before[k]));
        if (counter == 3 && !lane_has_windows(k) && lane_enabled(k) && rise != 32'(skipped_expected[k]))
          check_failed($sformatf("lane %0d: SKIPPED rose by %0d, expected %0d", k, rise, skipped_expected[k]));
        if (whole && !lane_has_windows(k) && rise != wanted[counter])
          check_failed($sformatf("lane %0d: %s rose by %0d in case %s, expected %0d", k, names[counter], rise, case_name, wanted[counter]));
      end
      if (!lane_has_windows(k) && lane_enabled(k)) begin
        read_valid(k, valid);
        expect_equal($sformatf("lane %0d segment valid bits", k), valid, valid_final[k]);
      end
    end
  endtask

  task automatic wait_frozen(int lane, bit frozen, output logic [31:0] status);
    int tries;
    tries = 0;
    forever begin
      read_lane(lane, STATUS, status);
      if (status[2] == frozen) break;
      tries++;
      if (tries > 200) begin
        check_failed($sformatf("lane %0d STATUS[2] did not become %0d", lane, frozen));
        break;
      end
    end
  endtask

  // lane order between lanes
  function automatic void forget_lane_order();
    result_lane.delete();
    result_key.delete();
    order_base_lane = -1;
  endfunction

  function automatic int lane_distance(int lane, int from);
    return (lane - from - 1 + 2 * lanes) % lanes;
  endfunction

  // Results of one segment and time in several lanes are one frame of the twin case, which completes in the same
  // cycle in every lane. They must leave in round-robin order, from the lane after the one whose result entered
  // the queue just before them. A lane whose earlier result leaves between them is not judged, because that
  // result took the lane's turn.
  function automatic void check_lane_order();
    bit done [logic [53:0]];
    logic [53:0] key;
    int previous;
    int judged [$];
    bit blocked;
    bit ascending;
    int lane;
    int earlier;
    for (int i = 0; i < result_key.size(); i++) begin
      key = result_key[i];
      if (done.exists(key)) continue;
      done[key] = 1;
      previous = (i == 0) ? order_base_lane : result_lane[i - 1];
      if (previous < 0) continue;
      judged.delete();
      judged.push_back(i);
      for (int j = i + 1; j < result_key.size(); j++) begin
        if (result_key[j] != key) continue;
        blocked = 0;
        for (int m = i + 1; m < j; m++) if (result_lane[m] == result_lane[j] && result_key[m] != key) blocked = 1;
        if (!blocked) judged.push_back(j);
      end
      if (judged.size() < 2) continue;
      order_batches++;
      ascending = 1;
      for (int n = 1; n < judged.size(); n++) begin
        lane = result_lane[judged[n]];
        earlier = result_lane[judged[n - 1]];
        if (lane_distance(lane, previous) <= lane_distance(earlier, previous))
          check_failed($sformatf("frame of segment %0d at time %0d: lane %0d left after lane %0d, against round-robin order after lane %0d",
                                 key[53:48], key[47:0], lane, earlier, previous));
        if (lane < earlier) ascending = 0;
      end
      if (!ascending) order_rotations++;
    end
    if (result_lane.size() > 0) order_base_lane = result_lane[result_lane.size() - 1];
    result_lane.delete();
    result_key.delete();
  endfunction

  // freeze every enabled lane and compare the defined history entries and the write pointer; the case's
  // entries start at the pointer that the plan started from
  task automatic check_history();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int defined;
    int slot;
    for (int k = 0; k < lanes; k++) begin
      if (!lane_enabled(k)) continue;
      write_lane(k, CONTROL, shadow_control[k] | 32'h4);
      wait_frozen(k, 1, status);
      expect_equal($sformatf("lane %0d history write pointer", k), status[14:8], 64'((history_base[k] + history_count[k]) % HISTORY));
      defined = (history_count[k] < HISTORY) ? history_count[k] : HISTORY;
      for (int e = 0; e < defined; e++) begin
        slot = (history_base[k] + e) % HISTORY;
        axi_read(history_address(k, slot, 0), low);
        axi_read(history_address(k, slot, 1), high);
        expect_equal($sformatf("lane %0d history entry %0d of case %s", k, e, case_name), {high, low}, history_mem[k * HISTORY + e]);
      end
      write_lane(k, CONTROL, shadow_control[k] & ~32'h4);
      wait_frozen(k, 0, status);
    end
  endtask

  // resets
  task automatic wait_recovery(string after);
    int cycles;
    cycles = 0;
    while (!(replay_active === 1'b1 && credits_held == DEPTH)) begin
      @(negedge clk_rd);
      cycles++;
      if (cycles > 5000) give_up($sformatf("no recovery after %s: replay_active %b, %0d credits", after, replay_active, credits_held));
    end
    rd_cycles(40);
    if (credits_held != DEPTH || replay_active !== 1'b1) check_failed($sformatf("after %s: %0d credits, replay_active %b", after, credits_held, replay_active));
  endtask

  task automatic pulse_rd_reset(int cycles, bit alone);
    @(negedge clk_rd);
    rst_rd_n = 0;
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk_rd);
      if (alone && edges >= 3 && (replay_active !== 1'b0 || replay_credit !== 1'b0))
        check_failed($sformatf("rst_rd_n low for %0d edges: replay_active %b replay_credit %b", edges, replay_active, replay_credit));
    end
    rst_rd_n = 1;
  endtask

  task automatic pulse_core_reset(int cycles, bit alone);
    @(negedge clk_core);
    core_quiet = 1;
    forget_lane_order();
    core_reset_seen = 1;
    rst_core_n = 0;
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk_core);
      if (alone && edges >= 3 && mark_valid !== 1'b0) check_failed($sformatf("rst_core_n low for %0d edges: mark_valid %b", edges, mark_valid));
    end
    rst_core_n = 1;
    // the first cycles after the reset: mark_ready meets mark_valid at 0
    for (int edges = 1; edges <= 2; edges++) begin
      @(negedge clk_core);
      if (alone && mark_valid !== 1'b0) check_failed($sformatf("mark_valid %b in cycle %0d after rst_core_n", mark_valid, edges));
    end
    core_quiet = 0;
  endtask

  task automatic pulse_cfg_reset(int cycles, bit alone);
    cfg_tick();
    rst_cfg_n = 0;
    for (int edges = 1; edges <= cycles; edges++) begin
      cfg_tick();
      if (alone && edges >= 3 && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0)
        check_failed($sformatf("rst_cfg_n low for %0d edges: AXI ready and valid outputs %b", edges,
                               {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}));
    end
    rst_cfg_n = 1;
    for (int k = 0; k < lane_slots; k++) shadow_control[k] = 0;
  endtask

  // every reset together, long enough for each domain
  task automatic reset_all();
    feed_on = 0;
    core_quiet = 1;
    forget_lane_order();
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_rd_n = 0;
    core_cycles(10);
    rst_rd_n = 1;
    cfg_tick();
    rst_cfg_n = 1;
    rst_core_n = 1;
    for (int k = 0; k < lane_slots; k++) shadow_control[k] = 0;
    core_cycles(3);
    core_quiet = 0;
    wait_recovery("the resets");
  endtask

  // the bench drives the replay pins itself; the driver's last beat has been sampled once
  task automatic take_replay();
    @(posedge clk_rd);
    feed_own = 1;
    @(negedge clk_rd);
    replay_valid = 0;
  endtask

  // a beat presented in the first clk_rd cycles after a reset must be discarded
  task automatic junk_beats(int count, bit at_once);
    if (!at_once) @(negedge clk_rd);
    for (int i = 0; i < count; i++) begin
      if (replay_active !== 1'b0) check_failed("replay_active high in the first cycles after a reset");
      replay_valid = 1;
      replay_data = {16{32'hA5C3_3CA5}};
      replay_tag = 6'(spare_tag);
      replay_first = 1;
      @(negedge clk_rd);
    end
    replay_valid = 0;
  endtask

  task automatic expect_all_invalid(string after);
    logic [63:0] valid;
    for (int k = 0; k < lanes; k++) begin
      read_valid(k, valid);
      expect_equal($sformatf("lane %0d segment valid bits after %s", k, after), valid, 0);
    end
  endtask

  // short case: marks, MATCHES, SKIPPED and valid bits
  task automatic short_decode(string after, bit read_state = 1);
    step = {"short case after ", after};
    clear_windows();
    plan_short(100);
    begin_plan(read_state);
    end_plan(0, read_state);
  endtask

  // filler beats until the pointer reaches the given value modulo 256, then wait until all are taken
  task automatic pad_pointer(int target);
    int count;
    count = (target - sent_since_open) & 255;
    if (count == 0 && target == 0 && sent_since_open == 0) count = 256;
    pad_beats = count;
    wait_issued();
    if ((sent_since_open & 255) != target) check_failed($sformatf("bench: pointer at %0d, not %0d", sent_since_open & 255, target));
  endtask

  // start and common set-up
  task automatic start_bench(bit from_random_state);
    errors = 0;
    lanes = 4;
    credits_held = 0;
    credits_total = 0;
    sent_since_open = 0;
    pad_beats = 0;
    pad_first = 1;
    credits_kept = 0;
    feed_limit = MAX_BEATS;
    segment_order = 0;
    order_watch_on = 0;
    have_stream_mark = 0;
    result_lane.delete();
    result_key.delete();
    order_base_lane = -1;
    order_batches = 0;
    order_rotations = 0;
    write_response_due = 0;
    read_response_due = 0;
    feed_armed = 0;
    feed_on = 0;
    feed_own = 0;
    measure_on = 0;
    measure_credits = 0;
    monitor_on = 0;
    core_quiet = 0;
    held_pending = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    axi_watch_on = 0;
    axi_slow_master = 0;
    plan.delete();
    plan_position = 0;
    config_count = 0;
    beat_count = 0;
    mark_count = 0;
    spare_tag = 63;
    for (int k = 0; k < lane_slots; k++) begin
      shadow_control[k] = 0;
      frames_seen[k] = 0;
      marks_seen[k] = 0;
      have_last_mark[k] = 0;
      last_mark[k] = 0;
      exact_queue[k].delete();
      for (int t = 0; t < segment_count; t++) begin
        mark_mode[k][t] = NONE;
        tag_queue[k][t].delete();
      end
    end
    clear_windows();
    scan_en = 0;
    scan_in = 0;
    replay_valid = 0;
    replay_data = 0;
    replay_tag = 0;
    replay_first = 0;
    mark_ready = 1;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_rd_n = 0;
    if (!from_random_state) begin
      core_cycles(2);
      feed_armed = 1;
      monitor_on = 1;
      axi_watch_on = 1;
      reset_all();
      read_id();
    end
  endtask

  task automatic read_id();
    logic [31:0] id;
    axi_read(ADDR_ID, id);
    lanes = id[3:0];
    if (id[31:16] !== 16'h5DE5 || id[15:8] !== 8'h01 || id[7:4] !== 4'h0 || lanes < 2 || lanes > 4)
      give_up($sformatf("ID reads 0x%08h", id));
  endtask

  // run 1: sustained workload
  task automatic run_workload(string case_name);
    real window;
    real figure;
    load_case(case_name);
    apply_config();
    step = case_name;
    plan_whole_case();
    begin_plan();
    // the window opens once the buffer has filled and turned over twice
    while (issued_in_plan() < 2 * DEPTH + 128 && plan_position < plan.size()) @(negedge clk_rd);
    measure_credits = 0;
    measure_on = 1;
    wait_sent();
    measure_on = 0;
    if (measure_credits < 512) give_up($sformatf("workload too short to measure: %0d beats in the window", measure_credits));
    window = (measure_last - measure_first) / core_period;
    figure = 16.0 * (measure_credits - 1) / window;
    $display("FIGURE lane_samples_per_cycle %0.2f", figure);
    $display("measured over %0d beats in %0.0f clk_core cycles", measure_credits - 1, window);
    end_plan(1);
    step = "workload history";
    check_history();
  endtask

  // runs 2 to 4: one reset alone in mid-traffic, then traffic again from a replay_first beat
  task automatic rd_reset_in_traffic();
    logic [31:0] value;
    take_replay();
    fork
      begin
        pulse_rd_reset(6 + pick(8), 1);
        fork
          junk_beats(2, 1);
          axi_read(ADDR_STATUS, value);
        join
      end
      begin
        core_cycles(3);
        read_lane(0, CONTROL, value);
        expect_equal("lane 0 CONTROL during rst_rd_n", value, shadow_control[0]);
      end
    join
    feed_on = 0;
    feed_own = 0;
    wait_recovery("rst_rd_n");
  endtask

  task automatic core_reset_in_traffic();
    logic [31:0] value;
    int cycles;
    fork
      begin
        pulse_core_reset(6 + pick(8), 1);
        fork
          begin
            take_replay();
            junk_beats(2, 1);
          end
          begin
            read_lane(0, FRAMES, value);
            expect_equal("lane 0 FRAMES right after rst_core_n", value, 0);
          end
        join
      end
      begin
        // replay_active falls within the synchronizer latency
        cycles = 0;
        while (replay_active !== 1'b0 && cycles < 16) begin
          @(negedge clk_rd);
          cycles++;
        end
        if (replay_active !== 1'b0) check_failed("replay_active still high 16 clk_rd cycles into rst_core_n");
      end
      begin
        core_cycles(4);
        read_lane(0, CONTROL, value);
        expect_equal("lane 0 CONTROL during rst_core_n", value, shadow_control[0]);
      end
    join
    feed_on = 0;
    feed_own = 0;
    wait_recovery("rst_core_n");
    for (int k = 0; k < lanes; k++) begin
      read_lane(k, STATUS, value);
      expect_equal($sformatf("lane %0d history pointer after rst_core_n", k), value[14:8], 0);
      read_lane(k, CONTROL, value);
      expect_equal($sformatf("lane %0d CONTROL kept through rst_core_n", k), value, shadow_control[k]);
      for (int offset = FRAMES; offset <= SKIPPED; offset += 4) begin
        read_lane(k, offset, value);
        expect_equal($sformatf("lane %0d counter at 0x%0h after rst_core_n", k, offset), value, 0);
      end
      // the counters restart from zero
      frames_before[k] = frames_seen[k];
      counters_before[k][1] = 0;
    end
  endtask

  task automatic cfg_reset_in_traffic();
    logic [31:0] value;
    logic [31:0] first_read;
    int taken;
    int credits_then;
    // one credit is kept back for a beat in the first clk_rd cycle after the reset
    credits_kept = 1;
    fork
      begin
        pulse_cfg_reset(4 + pick(6), 1);
        if (credits_held == 0) check_failed("bench: no credit kept for the beat after rst_cfg_n");
        credits_kept = 0;
        // an AXI read presented with the release waits for the slave
        fork
          axi_read_full(lane_address(0, THRESHOLD), first_read, taken, 1);
          begin
            for (int edges = 1; edges <= 3; edges++) begin
              cfg_tick();
              if (axi_arready !== 1'b0) check_failed($sformatf("axi_arready high at clk_cfg edge %0d after rst_cfg_n", edges));
            end
          end
        join
        expect_equal("THRESHOLD read in the first cycle after rst_cfg_n", first_read, 32'h60A0);
      end
      begin
        // credits stop once every lane is disabled, and replay_active stays high
        core_cycles(40);
        credits_then = credits_total;
        core_cycles(60);
        if (credits_total != credits_then) check_failed($sformatf("%0d credits while every lane was disabled", credits_total - credits_then));
      end
      begin
        for (int cycles = 0; cycles < 200; cycles++) begin
          @(negedge clk_rd);
          if (replay_active !== 1'b1) check_failed("replay_active fell during rst_cfg_n");
        end
      end
    join
    axi_read(ADDR_STATUS, value);
    if (value[2] !== 1'b1) check_failed($sformatf("STATUS 0x%0h after rst_cfg_n, every lane should be disabled", value));
    for (int k = 0; k < lanes; k++) begin
      read_lane(k, CONTROL, value);
      expect_equal($sformatf("lane %0d CONTROL after rst_cfg_n", k), value, 0);
      read_lane(k, PERIOD, value);
      expect_equal($sformatf("lane %0d PERIOD after rst_cfg_n", k), value, 32'h28);
      read_lane(k, PATTERN + 4, value);
      expect_equal($sformatf("lane %0d PATTERN after rst_cfg_n", k), value, 0);
    end
    expect_all_invalid("rst_cfg_n");
    // the case's own enables come back, and the beats still in the buffer are taken
    apply_config();
    wait_sent();
    wait_issued();
    feed_on = 0;
  endtask

  task automatic run_reset_alone(string which);
    int stop;
    int trigger;
    int restart;
    logic [31:0] value;
    load_case("workload");
    apply_config();
    if (beat_count < 800) give_up("workload too short for a reset in mid-traffic");

    // traffic, cut by the reset
    step = {which, " in mid-traffic"};
    stop = beat_count / 3 + pick(beat_count / 6);
    trigger = stop - 32;
    plan.delete();
    for (int i = 0; i < stop; i++) plan.push_back(i);
    clear_windows();
    for (int k = 0; k < lanes; k++) add_window(k, (which == "rst_core_n") ? 0 : trigger - 192, stop);
    begin_plan();
    wait_sent_in_plan(trigger);
    if (issued_in_plan() - 24 < trigger - 192) check_failed("bench: reset later than its window");
    case (which)
      "rst_rd_n": rd_reset_in_traffic();
      "rst_core_n": core_reset_in_traffic();
      default: cfg_reset_in_traffic();
    endcase
    wait_marks();
    for (int k = 0; k < lanes; k++) begin
      if (exact_queue[k].size() != 0)
        check_failed($sformatf("lane %0d: %0d marks of segments finished before %s missing, the first %s", k, exact_queue[k].size(), which, mark_text(exact_queue[k][0])));
      read_lane(k, MATCHES, value);
      if (value - counters_before[k][1] != 32'(frames_seen[k] - frames_before[k]))
        check_failed($sformatf("lane %0d: MATCHES rose by %0d, %0d frames left as marks", k, value - counters_before[k][1], frames_seen[k] - frames_before[k]));
    end
    if (which != "rst_cfg_n") expect_all_invalid(which);

    // the segments cut by the reset are skipped until their next replay_first beat
    step = {"unfinished segments after ", which};
    restart = next_first(stop);
    plan.delete();
    for (int i = stop; i < restart && i < stop + 2 * DEPTH; i++) plan.push_back(i);
    clear_windows();
    if (plan.size() > 0) begin
      begin_plan();
      end_plan(0);
    end

    // then the whole case again, from its first replay_first beat
    step = {"the case again after ", which};
    plan_whole_case();
    begin_plan();
    end_plan(1);
    check_history();
    if (which == "rst_cfg_n") return;

    // the pointers at wrap, at zero and at a full turn
    step = {which, " with the pointers at 128"};
    pad_pointer(128);
    pointer_reset(which);
    step = {which, " with the pointers at zero"};
    pointer_reset(which);
    short_decode(step);
    step = {which, " with the pointers at 256"};
    pad_pointer(0);
    pointer_reset(which);
    short_decode(step);
  endtask

  task automatic pointer_reset(string which);
    if (which == "rst_rd_n") pulse_rd_reset(4 + pick(6), 1);
    else pulse_core_reset(5 + pick(6), 1);
    wait_recovery(step);
    expect_all_invalid(step);
  endtask

  // run 5: resets at their minimum length, from a random state, alone, together and across each crossing
  task automatic min_reset(int which);
    case (which)
      0: pulse_rd_reset(3, 0);
      1: pulse_core_reset(4, 0);
      default: pulse_cfg_reset(3, 0);
    endcase
  endtask

  // marks of the short case after every reset, and the counters and valid bits after every fourth
  int decodes;

  // Every beat has been taken before these resets, so the flush must issue none again: lane 0's history pointer
  // and SKIPPED keep their values, or read 0 after rst_core_n. Every lane sees the same beats, so one lane is
  // enough. The first beats after each recovery are skipped ones, so that a beat issued twice shows in SKIPPED.
  bit pointers_known;
  bit core_reset_seen;
  logic [31:0] pointer_before;
  logic [31:0] skipped_before;

  task automatic note_pointers();
    read_lane(0, STATUS, pointer_before);
    read_lane(0, SKIPPED, skipped_before);
    pointers_known = 1;
    core_reset_seen = 0;
  endtask

  task automatic recover_and_decode(string after, bit configure);
    logic [31:0] value;
    if (configure) apply_config();
    wait_recovery(after);
    if (pointers_known) begin
      read_lane(0, STATUS, value);
      expect_equal($sformatf("lane 0 history pointer after %s, before any new beat", after), value[14:8],
                   core_reset_seen ? 0 : pointer_before[14:8]);
      read_lane(0, SKIPPED, value);
      expect_equal($sformatf("lane 0 SKIPPED after %s, before any new beat", after), value, core_reset_seen ? 0 : skipped_before);
    end
    pad_first = 0;
    pad_beats = 16;
    wait_issued();
    pad_first = 1;
    short_decode(after, decodes % 4 == 0);
    decodes++;
    note_pointers();
  endtask

  // a write presented with the release of rst_cfg_n waits for the slave and gets one response
  task automatic write_at_release(string after);
    logic [31:0] value;
    fork
      axi_write(lane_address(0, THRESHOLD), 32'h0000_3C5A, 4'hF, 0, 1);
      begin
        for (int edges = 1; edges <= 3; edges++) begin
          cfg_tick();
          if (axi_awready !== 1'b0 || axi_wready !== 1'b0)
            check_failed($sformatf("axi_awready or axi_wready high at clk_cfg edge %0d after %s", edges, after));
        end
      end
    join
    read_lane(0, THRESHOLD, value);
    expect_equal($sformatf("THRESHOLD written in the first cycle after %s", after), value, 32'h3C5A);
  endtask

  task automatic run_reset_min();
    logic [31:0] value;
    int flush_cycles;
    int credit_cycles;
    int start;
    string names [3];
    names[0] = "rst_rd_n";
    names[1] = "rst_core_n";
    names[2] = "rst_cfg_n";
    decodes = 0;
    pointers_known = 0;

    // the resets start at time 0 from the random state and last their minimum; nothing is judged until they have acted
    step = "random start";
    fork
      begin
        repeat (4) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1;
        monitor_on = 1;
      end
      begin
        repeat (3) @(posedge clk_cfg);
        cfg_tick();
        rst_cfg_n = 1;
        axi_watch_on = 1;
        write_at_release("the random start");
      end
      begin
        repeat (3) @(posedge clk_rd);
        @(negedge clk_rd);
        rst_rd_n = 1;
        feed_armed = 1;
      end
    join
    wait_recovery("the resets together");
    read_id();
    axi_read(ADDR_STATUS, value);
    if (value[2:0] !== 3'b101) check_failed($sformatf("STATUS 0x%0h after the resets together", value));
    for (int k = 0; k < lanes; k++) begin
      read_lane(k, CONTROL, value);
      expect_equal($sformatf("lane %0d CONTROL after the resets together", k), value, 0);
    end
    load_case("short_runs");
    apply_config();
    short_decode("the resets together");
    note_pointers();

    // each alone
    for (int which = 0; which < reset_kinds; which++) begin
      step = {names[which], " alone at its minimum"};
      min_reset(which);
      if (which == 2) write_at_release(step);
      recover_and_decode(step, which == 2);
    end

    // together again, in every order
    for (int order = 0; order < reset_kinds; order++) begin
      step = $sformatf("resets together at their minimum, order %0d", order);
      fork
        begin
          rd_cycles(order == 0 ? 0 : 2 + pick(3));
          min_reset(0);
        end
        begin
          core_cycles(order == 1 ? 0 : 2 + pick(3));
          min_reset(1);
        end
        begin
          cfg_cycles(order == 2 ? 0 : 1 + pick(2));
          min_reset(2);
        end
      join
      recover_and_decode(step, 1);
    end

    // the length of a flush exchange, from the end of rst_rd_n to replay_active
    step = "flush length";
    pulse_rd_reset(3, 0);
    flush_cycles = 0;
    while (replay_active !== 1'b1) begin
      @(negedge clk_rd);
      flush_cycles++;
      if (flush_cycles > 2000) give_up("replay_active never rose after rst_rd_n");
    end
    wait_recovery(step);
    $display("flush exchange: %0d clk_rd cycles from the end of rst_rd_n to replay_active", flush_cycles);

    // a second reset started in each cycle of a flush exchange, counted from the start of the first
    for (int first = 0; first < reset_kinds - 1; first++) begin
      for (int second = 0; second < reset_kinds - 1; second++) begin
        for (int offset = 0; offset <= flush_cycles + 6; offset++) begin
          step = $sformatf("%s in clk_rd cycle %0d of the flush started by %s", names[second], offset, names[first]);
          fork
            min_reset(first);
            begin
              rd_cycles(offset);
              min_reset(second);
            end
          join
          recover_and_decode(step, 0);
        end
      end
    end

    // a reset started in each cycle of a credit return
    step = "credit return length";
    pad_beats = 1;
    wait (pad_beats == 0);
    start = credits_total;
    credit_cycles = 0;
    while (credits_total == start) begin
      @(negedge clk_rd);
      credit_cycles++;
      if (credit_cycles > 200) give_up("no credit came back for a beat");
    end
    $display("credit return: %0d clk_rd cycles from a beat to its credit", credit_cycles);
    for (int which = 0; which < reset_kinds; which++) begin
      for (int offset = 0; offset <= credit_cycles + 1; offset++) begin
        // rst_cfg_n takes no part in the crossing, and every third cycle is enough for it
        if (which == 2 && offset % 3 != 0) continue;
        step = $sformatf("%s in clk_rd cycle %0d of a credit return", names[which], offset);
        pad_beats = 1;
        wait (pad_beats == 0);
        rd_cycles(offset);
        min_reset(which);
        recover_and_decode(step, which == 2);
      end
    end
  endtask

  // run 6: mark backpressure
  task automatic run_backpressure();
    int stretch;
    int last;
    int idle;
    int stretch_start;
    int needed;
    logic [31:0] value;
    load_case("workload");
    apply_config();
    step = "backpressure";
    plan_whole_case();
    begin_plan();
    needed = 0;
    for (stretch = 0; stretch < reset_kinds; stretch++) begin
      step = $sformatf("mark_ready low, stretch %0d", stretch);
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      core_cycles(100 + pick(200));
      // a later stretch only where the beats left can fill the queue again
      if (stretch > 0 && plan.size() - plan_position < needed + needed / 4) break;
      stretch_start = plan_position;
      ready_mode = READY_LOW;
      last = credits_total;
      idle = 0;
      while (idle < 400) begin
        @(negedge clk_core);
        if (credits_total != last) begin
          last = credits_total;
          idle = 0;
        end else idle++;
        if (plan_position >= plan.size()) break;
      end
      if (idle < 400) begin
        check_failed("the case ran out before mark_ready low stopped the credits");
        break;
      end
      needed = plan_position - stretch_start;
      $display("mark_ready low from beat %0d: credits stopped at beat %0d", stretch_start, plan_position);
      if (!mark_valid) check_failed("credits stopped with no mark waiting");
      axi_read(ADDR_STATUS, value);
      if (value[1] !== 1'b1) check_failed($sformatf("STATUS 0x%0h while the mark queue is full, [1] should be set", value));
      core_cycles(300);
      if (credits_total != last) check_failed("credits came back while mark_ready was low");
    end
    step = "mark_ready random";
    ready_mode = READY_RANDOM;
    ready_percent = 35;
    wait_sent();
    ready_mode = READY_HIGH;
    end_plan(1);
    check_history();
  endtask

  // run 7: short runs, segments replayed twice, swaps between blocks, a swap at the widest state, skipped beats
  task automatic whole_case(string name);
    load_case(name);
    apply_config();
    step = name;
    plan_whole_case();
    clear_windows();
    begin_plan();
    end_plan(1);
    check_history();
  endtask

  task automatic run_short_runs();
    whole_case("short_runs");
    reset_all();
    whole_case("swap_blocks");
    reset_all();
    whole_case("swap_worst");
    reset_all();
    whole_case("skip");
    reset_all();
    whole_case("twin");
  endtask

  // run 8: a lane disabled during a swap and mid-run
  task automatic lane_off_and_on(int lane, int disable_at_issued, int enable_at_sent, int enable_limit);
    logic [31:0] value;
    logic [63:0] valid;
    wait_issued_in_plan(disable_at_issued);
    write_lane(lane, CONTROL, shadow_control[lane] & ~32'h1);
    read_lane(lane, STATUS, value);
    if (value[0] !== 1'b0) check_failed($sformatf("lane %0d STATUS 0x%0h after disable", lane, value));
    read_valid(lane, valid);
    expect_equal($sformatf("lane %0d segment valid bits while disabled", lane), valid, 0);
    wait_sent_in_plan(enable_at_sent);
    write_lane(lane, CONTROL, shadow_control[lane] | 32'h1);
    if (plan_position >= enable_limit) check_failed("bench: lane enabled later than its window");
    read_lane(lane, STATUS, value);
    if (value[0] !== 1'b1) check_failed($sformatf("lane %0d STATUS 0x%0h after enable", lane, value));
  endtask

  task automatic run_disable();
    int swaps [$];
    int events;
    int position;
    int lane;
    int offset;
    int disable_issued [$];
    int enable_sent [$];
    int event_lane [$];
    int gap;
    int cursor;
    int next;
    int last_first;
    int restarts;
    logic [31:0] value;
    int credits_then;
    load_case("workload");
    apply_config();
    step = "disable";
    plan_whole_case();

    // swap beats far enough apart for one event each; a window never takes in a replay_first beat, so the
    // segment that starts next is decoded again by the lane that was off
    for (int p = 1; p < plan.size(); p++)
      if (beat_tag[plan[p]] != beat_tag[plan[p - 1]] || beat_first[plan[p]]) swaps.push_back(p);
    clear_windows();
    cursor = 300;
    events = 0;
    last_first = 0;
    for (int p = 0; p < plan.size(); p++) if (beat_first[plan[p]]) last_first = p;
    for (int i = 0; i < swaps.size() && events < 8; i++) begin
      if (swaps[i] < cursor || swaps[i] + DEPTH + 128 > last_first) continue;
      lane = events % (lanes - 1);
      offset = (events * 3) % 13;
      // every third event lands inside a run instead of at its swap
      position = (events % 3 == 2) ? swaps[i] + 5 : swaps[i];
      gap = 40 + pick(160);
      next = next_first(position - offset - 16);
      if (position + DEPTH + 16 + gap + 64 >= next) gap = next - 8 - 64 - 16 - DEPTH - position;
      if (gap < 8) continue;
      event_lane.push_back(lane);
      disable_issued.push_back(position - offset);
      enable_sent.push_back(position + DEPTH + 16 + gap);
      add_window(lane, position - offset - 16, position + DEPTH + 16 + gap + 64);
      cursor = position + DEPTH + 16 + gap + 200;
      events++;
    end
    if (events < 3) give_up("workload too short for the disable events");
    $display("%0d lane disable events; lane %0d runs throughout", events, lanes - 1);
    begin_plan();
    // at least one segment must start after an enable, so that the lane is seen to decode again
    restarts = 0;
    for (int t = 0; t < segment_count; t++)
      if (tag_index[t].size() > 0 && mark_mode[0][t] == EXACT && position_of[tag_index[t][0]] > window_low[0][0]) restarts++;
    $display("lane 0: %0d segments start after its first disable and are compared exactly", restarts);
    if (restarts == 0) check_failed("bench: no segment starts after a lane was enabled again");
    for (int e = 0; e < events; e++) begin
      step = $sformatf("disable event %0d, lane %0d", e, event_lane[e]);
      lane_off_and_on(event_lane[e], disable_issued[e], enable_sent[e], enable_sent[e] + 64);
    end
    step = "disable, end of the case";
    end_plan(1);

    // the whole case again with every lane on: the lanes that were off decode every segment anew
    step = "disable, the case again";
    plan_whole_case();
    clear_windows();
    begin_plan();
    end_plan(1);
    check_history();

    // every lane disabled: the issue unit stops and credits stop
    step = "every lane disabled";
    plan_short(600);
    if (plan.size() < 300) plan_whole_case();
    clear_windows();
    position = plan.size() / 3;
    for (int k = 0; k < lanes; k++) add_window(k, position - DEPTH - 48, position + 2 * DEPTH + 64);
    begin_plan();
    wait_sent_in_plan(position);
    for (int k = 0; k < lanes; k++) write_lane(k, CONTROL, shadow_control[k] & ~32'h1);
    core_cycles(200);
    credits_then = credits_total;
    core_cycles(200);
    if (credits_total != credits_then) check_failed($sformatf("%0d credits with every lane disabled", credits_total - credits_then));
    axi_read(ADDR_STATUS, value);
    if (value[2] !== 1'b1) check_failed($sformatf("STATUS 0x%0h with every lane disabled", value));
    for (int k = 0; k < lanes; k++) write_lane(k, CONTROL, shadow_control[k] | 32'h1);
    if (plan_position >= position + 2 * DEPTH + 64)
      check_failed($sformatf("bench: lanes enabled at beat %0d, later than their window", plan_position));
    end_plan(0);
  endtask

  // run 9: SEGMENT_CLEAR toggles at 1 through rst_cfg_n and rst_core_n alone
  task automatic clear_segments(string after);
    logic [63:0] valid;
    for (int k = 0; k < lanes; k++) begin
      if (!lane_enabled(k)) continue;
      write_lane(k, SEGMENT_CLEAR, 1);
      read_valid(k, valid);
      expect_equal($sformatf("lane %0d segment valid bits right after SEGMENT_CLEAR (%s)", k, after), valid, 0);
    end
  endtask

  task automatic expect_valid_kept(string after);
    logic [63:0] valid;
    core_cycles(400);
    for (int k = 0; k < lanes; k++) begin
      if (!lane_enabled(k)) continue;
      read_valid(k, valid);
      expect_equal($sformatf("lane %0d segment valid bits long after %s", k, after), valid, valid_final[k]);
    end
  endtask

  task automatic run_toggles();
    int position;
    logic [31:0] value;
    load_case("workload");
    apply_config();

    step = "segment valid bits set";
    short_decode("start");
    expect_valid_kept("a replay");
    step = "SEGMENT_CLEAR";
    clear_segments("first");

    // a clear in mid-record in each lane, one after another
    step = "SEGMENT_CLEAR in mid-record";
    plan_whole_case();
    if (plan.size() > 3000) plan_short(1500);
    clear_windows();
    for (int k = 0; k < lanes; k++) begin
      position = (k + 1) * plan.size() / (lanes + 2);
      add_window(k, position - DEPTH - 48, position + 64);
    end
    begin_plan();
    for (int k = 0; k < lanes; k++) begin
      wait_sent_in_plan((k + 1) * plan.size() / (lanes + 2));
      write_lane(k, SEGMENT_CLEAR, 1);
      if (plan_position >= (k + 1) * plan.size() / (lanes + 2) + 64) check_failed("bench: clear later than its window");
    end
    end_plan(0);
    // every toggle back at 1
    clear_segments("second");

    // rst_cfg_n alone with the toggles at 1
    step = "rst_cfg_n with the toggles at 1";
    short_decode("the toggles at 1");
    pulse_cfg_reset(3 + pick(4), 1);
    cfg_cycles(4);
    expect_all_invalid("rst_cfg_n");
    apply_config();
    short_decode("rst_cfg_n");
    expect_valid_kept("rst_cfg_n");
    clear_segments("after rst_cfg_n");

    // rst_core_n alone with the toggles at 1
    step = "rst_core_n with the toggles at 1";
    short_decode("the toggles at 1");
    pulse_core_reset(4 + pick(4), 1);
    wait_recovery(step);
    expect_all_invalid("rst_core_n");
    short_decode("rst_core_n");
    expect_valid_kept("rst_core_n");
    clear_segments("after rst_core_n");
    short_decode("the last clear");
    read_lane(0, SEGMENT_CLEAR, value);
    expect_equal("SEGMENT_CLEAR read", value, 0);
  endtask

  // run 10: every register over AXI4-Lite, and the history freeze
  task automatic register_test(int lane, int offset, logic [31:0] reset_value, logic [31:0] mask);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] held;
    logic [3:0] strobes;
    logic [13:0] address;
    address = lane_address(lane, offset);
    read_lane(lane, offset, value);
    expect_equal($sformatf("reset value at 0x%0h", address), value, reset_value);
    axi_write(address, 32'hFFFF_FFFF);
    read_lane(lane, offset, value);
    expect_equal($sformatf("all ones at 0x%0h", address), value, mask);
    axi_write(address, 32'h0);
    read_lane(lane, offset, value);
    expect_equal($sformatf("zero at 0x%0h", address), value, 0);
    held = 0;
    for (int i = 0; i < reset_kinds; i++) begin
      written = (pick(65536) << 16) | pick(65536);
      strobes = 4'(pick(16));
      axi_write(address | 14'(pick(4)), written, strobes);
      held = (held & ~strobe_mask(strobes)) | (written & strobe_mask(strobes) & mask);
      read_lane(lane, offset, value);
      expect_equal($sformatf("0x%0h after a write of 0x%0h with strobes %b", address, written, strobes), value, held);
    end
    axi_write(address, reset_value);
  endtask

  task automatic read_only_test(logic [13:0] address, logic [31:0] wanted, logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & care) !== (wanted & care)) check_failed($sformatf("0x%0h reads 0x%0h, expected 0x%0h", address, value, wanted));
    axi_write(address, 32'hFFFF_FFFF);
    axi_read(address, value);
    if ((value & care) !== (wanted & care)) check_failed($sformatf("0x%0h reads 0x%0h after a write, expected 0x%0h", address, value, wanted));
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] status;
    logic [31:0] pointer [4];
    logic [31:0] low;
    logic [31:0] high;
    logic [13:0] address;
    int taken;
    int entry;

    axi_slow_master = 1;
    step = "global registers";
    for (int byte_offset = 0; byte_offset < lane_slots; byte_offset++) begin
      axi_read(ADDR_ID + 14'(byte_offset), value);
      expect_equal($sformatf("ID at byte offset %0d", byte_offset), value, {16'h5DE5, 8'h01, 4'h0, 4'(lanes)});
    end
    read_only_test(ADDR_ID, {16'h5DE5, 8'h01, 4'h0, 4'(lanes)});
    read_only_test(ADDR_STATUS, 32'h5);

    step = "lane registers";
    for (int k = 0; k < lanes; k++) begin
      register_test(k, CONTROL, 0, 32'hF7);
      register_test(k, THRESHOLD, 32'h60A0, 32'hFFFF);
      register_test(k, PERIOD, 32'h28, 32'h7FF);
      for (int p = 0; p < lane_slots; p++)
        for (int j = 0; j < 2 * lane_slots; j++) register_test(k, PATTERN + 32 * p + 4 * j, 0, 32'h01FF_01FF);
      read_only_test(lane_address(k, SEGMENT_CLEAR), 0);
      read_only_test(lane_address(k, STATUS), 0);
      for (int offset = FRAMES; offset <= VALID_HIGH; offset += 4) read_only_test(lane_address(k, offset), 0);
      for (int offset = VALID_HIGH + 4; offset < PATTERN; offset += 4) read_only_test(lane_address(k, offset), 0);
      // no write above reached another register
      read_lane(k, CONTROL, value);
      expect_equal($sformatf("lane %0d CONTROL after the register test", k), value, 0);
      read_lane(k, THRESHOLD, value);
      expect_equal($sformatf("lane %0d THRESHOLD after the register test", k), value, 32'h60A0);
      read_lane(k, PERIOD, value);
      expect_equal($sformatf("lane %0d PERIOD after the register test", k), value, 32'h28);
    end

    step = "unmapped addresses";
    read_only_test(14'h008, 0);
    read_only_test(14'h100, 0);
    read_only_test(14'h3FC, 0);
    for (int k = lanes; k < lane_slots; k++) begin
      read_only_test(lane_address(k, CONTROL), 0);
      read_only_test(lane_address(k, THRESHOLD), 0);
      read_only_test(history_address(k, 0, 0), 0);
    end
    read_only_test(14'h0800, 0);
    read_only_test(14'h1FFC, 0);
    read_only_test(14'h3000, 0);
    read_only_test(14'h3FFC, 0);
    for (int k = 0; k < lanes; k++) begin
      read_lane(k, THRESHOLD, value);
      expect_equal($sformatf("lane %0d THRESHOLD after unmapped writes", k), value, 32'h60A0);
    end

    // a read and a write of one register in the same cycle: the read gives the old value
    step = "read and write together";
    for (int i = 0; i < lane_slots; i++) begin
      address = lane_address(i % lanes, THRESHOLD);
      axi_read(address, old_value);
      cfg_cycles(i);
      fork
        axi_write(address, old_value ^ 32'h0000_5A5A, 4'hF, i % 3, 1);
        axi_read_full(address, value, taken, 1);
      join
      if (taken <= write_address_edge && taken <= write_data_edge) expect_equal("read taken with the write", value, old_value);
      else if (value !== old_value && value !== (old_value ^ 32'h5A5A)) check_failed("read beside a write returned neither value");
      axi_read(address, value);
      expect_equal("THRESHOLD after the write", value, old_value ^ 32'h5A5A);
      axi_write(address, old_value);
    end

    // history freeze with traffic running
    step = "history freeze";
    load_case("workload");
    apply_config();
    plan_whole_case();
    clear_windows();
    begin_plan();
    wait_sent_in_plan(plan.size() / 4);
    for (int k = 0; k < lanes; k++) if (lane_enabled(k)) write_lane(k, CONTROL, shadow_control[k] | 32'h4);
    for (int k = 0; k < lanes; k++) if (lane_enabled(k)) wait_frozen(k, 1, status);
    feed_on = 0;
    for (int k = 0; k < lanes; k++) begin
      if (!lane_enabled(k)) continue;
      read_lane(k, STATUS, status);
      pointer[k] = status[14:8];
      if (shadow_control[k][1] && pointer[k][0]) check_failed($sformatf("lane %0d froze between the two entries of a block", k));
      for (int back = 1; back <= 4 && back <= pointer[k]; back++) begin
        entry = pointer[k] - back;
        axi_read(history_address(k, entry, 0), low);
        axi_read(history_address(k, entry, 1), high);
        if (!shadow_control[k][1] && (high[31:30] !== 2'b00 || high[23:0] !== 0 || low[31:20] !== 0))
          check_failed($sformatf("lane %0d entry %0d 0x%08h%08h is no 8b/10b entry", k, entry, high, low));
        if (shadow_control[k][1] && entry % 2 == 0 && (high[31:30] !== 2'b01 || high[23:0] !== 0 || low[31:3] !== 0))
          check_failed($sformatf("lane %0d entry %0d 0x%08h%08h is no header entry", k, entry, high, low));
        axi_write(history_address(k, entry, 0), ~low);
        axi_read(history_address(k, entry, 0), value);
        expect_equal($sformatf("lane %0d history entry %0d after a write", k, entry), value, low);
      end
    end
    // symbols keep coming while the lanes are frozen
    feed_on = 1;
    core_cycles(500);
    feed_on = 0;
    if (plan_position >= plan.size()) check_failed("bench: the replay ended before the frozen history was watched");
    for (int k = 0; k < lanes; k++) begin
      if (!lane_enabled(k)) continue;
      read_lane(k, STATUS, status);
      if (status[2] !== 1'b1 || status[14:8] !== pointer[k][6:0]) check_failed($sformatf("lane %0d history moved while frozen: STATUS 0x%0h", k, status));
    end
    for (int k = 0; k < lanes; k++) if (lane_enabled(k)) write_lane(k, CONTROL, shadow_control[k] & ~32'h4);
    for (int k = 0; k < lanes; k++) if (lane_enabled(k)) wait_frozen(k, 0, status);
    // a few hundred cycles write far fewer than 128 entries, so the pointer
    // cannot wrap back onto its frozen value
    feed_on = 1;
    core_cycles(300);
    for (int k = 0; k < lanes; k++) begin
      if (!lane_enabled(k)) continue;
      read_lane(k, STATUS, status);
      if (status[14:8] === pointer[k][6:0]) check_failed($sformatf("lane %0d history did not resume after freeze: STATUS 0x%0h", k, status));
    end
    end_plan(1);
  endtask

  // run 11: lane order between lanes, and frames of one lane in consecutive cycles
  int completion_beats [SEGMENTS][$];

  function automatic int marks_total();
    int total;
    total = 0;
    for (int k = 0; k < lane_slots; k++) total += marks_seen[k];
    return total;
  endfunction

  // Beats near an expected frame end are sent one at a time, and the marks that follow one before the next is sent
  // are its own. Beats are numbered from the segment's replay_first beat.
  task automatic find_completions(int tag);
    bit probe [$];
    logic [47:0] times [$];
    int start;
    int marks_then;
    int settled;
    int settle;
    settle = 48;
    if (tag_instances[tag] != 1 || !beat_first[tag_index[tag][0]]) give_up($sformatf("bench: segment %0d is not one replay from its first beat", tag));
    for (int b = 0; b < tag_index[tag].size(); b++) probe.push_back(0);
    for (int i = 0; i < mark_count; i++) begin
      if (mark_mem[i][55:54] != 0 || mark_mem[i][53:48] != 6'(tag)) continue;
      if (times.size() > 0 && times[times.size() - 1] == mark_mem[i][47:0]) continue;
      times.push_back(mark_mem[i][47:0]);
      start = int'(mark_mem[i][47:0] / 16);
      for (int b = start + 12; b <= start + 28 && b < probe.size(); b++) probe[b] = 1;
    end

    step = $sformatf("frame ends of segment %0d", tag);
    plan.delete();
    foreach (tag_index[tag][b]) plan.push_back(tag_index[tag][b]);
    clear_windows();
    completion_beats[tag].delete();
    feed_limit = 0;
    begin_plan();
    settled = -1;
    for (int b = 0; b < plan.size(); b++) begin
      if (!probe[b]) continue;
      if (settled != b) begin
        feed_limit = b;
        wait_sent_in_plan(b);
        wait_issued_in_plan(b);
        core_cycles(settle);
      end
      marks_then = marks_total();
      feed_limit = b + 1;
      wait_sent_in_plan(b + 1);
      wait_issued_in_plan(b + 1);
      core_cycles(settle);
      settled = b + 1;
      if (marks_total() != marks_then) completion_beats[tag].push_back(b);
    end
    feed_limit = MAX_BEATS;
    end_plan(0);
    if (completion_beats[tag].size() != times.size())
      give_up($sformatf("bench: %0d frame ends found in segment %0d, which has %0d matching frames", completion_beats[tag].size(), tag, times.size()));
    foreach (completion_beats[tag][f]) $display("segment %0d: the frame at time %0d completes in beat %0d", tag, times[f], completion_beats[tag][f]);
  endtask

  // The runs of the first segment end on a beat that completes a frame, and the runs of the second start on one,
  // so every lane completes frames in two consecutive cycles at those swaps. No run is shorter than twelve beats,
  // so no swap is held.
  function automatic int plan_frame_pairs(int first_tag, int second_tag);
    int pairs;
    int first_next;
    int second_next;
    int first_end;
    int second_start;
    int first_size;
    int second_size;
    int minimum;
    minimum = 12;
    pairs = 0;
    first_next = 0;
    second_next = 0;
    first_size = tag_index[first_tag].size();
    second_size = tag_index[second_tag].size();
    plan.delete();
    forever begin
      first_end = -1;
      second_start = -1;
      foreach (completion_beats[first_tag][f])
        if (first_end < 0 && completion_beats[first_tag][f] >= first_next + minimum - 1) first_end = completion_beats[first_tag][f];
      foreach (completion_beats[second_tag][f])
        if (second_start < 0 && completion_beats[second_tag][f] >= second_next + minimum) second_start = completion_beats[second_tag][f];
      if (first_end < 0 || second_start < 0) break;
      for (int b = second_next; b < second_start; b++) plan.push_back(tag_index[second_tag][b]);
      for (int b = first_next; b <= first_end; b++) plan.push_back(tag_index[first_tag][b]);
      second_next = second_start;
      first_next = first_end + 1;
      pairs++;
    end
    for (int b = second_next; b < second_size; b++) plan.push_back(tag_index[second_tag][b]);
    for (int b = first_next; b < first_size; b++) plan.push_back(tag_index[first_tag][b]);
    return pairs;
  endfunction

  // pattern enables of lane k in bits 4k+3:4k
  task automatic set_pattern_enables(logic [15:0] enables);
    for (int k = 0; k < lanes; k++) write_lane(k, CONTROL, (shadow_control[k] & ~32'hF0) | (32'(enables[4 * k +: 4]) << 4));
  endtask

  task automatic run_arbiter();
    int tags [$];
    int pairs;
    int other;
    load_case("twin");
    apply_config();
    for (int t = 0; t < segment_count; t++) if (tag_index[t].size() > 0) tags.push_back(t);
    if (tags.size() != 2) give_up("bench: the twin case must hold two segments");
    order_watch_on = 1;

    // where each frame ends, every pattern enabled, so all lanes give a result for every frame
    foreach (tags[i]) find_completions(tags[i]);
    check_lane_order();

    // frames at both sides of a swap
    step = "frames completing in consecutive cycles at swaps";
    other = plan_frame_pairs(tags[1], tags[0]);
    pairs = plan_frame_pairs(tags[0], tags[1]);
    if (other > pairs) pairs = plan_frame_pairs(tags[1], tags[0]);
    $display("%0d swaps between frames that complete in consecutive cycles", pairs);
    if (pairs < 2) give_up("bench: the twin case gives fewer than two swaps between frame ends");
    clear_windows();
    segment_order = 1;
    begin_plan();
    end_plan(0);
    segment_order = 0;
    check_lane_order();

    // two lanes of three: each pattern is enabled in a different pair of lanes
    step = "lane order with mark_ready held low";
    set_pattern_enables(16'hFA39);
    plan_whole_case();
    ready_mode = READY_LOW;
    begin_plan();
    wait_sent();
    wait_issued();
    core_cycles(100);
    if (mark_valid !== 1'b1) check_failed("no mark waiting while mark_ready was held low");
    ready_mode = READY_HIGH;
    end_plan(0);
    check_lane_order();

    step = "lane order with mark_ready random";
    set_pattern_enables(16'h53A3);
    plan_whole_case();
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    begin_plan();
    wait_sent();
    ready_mode = READY_HIGH;
    end_plan(0);
    check_lane_order();

    $display("lane order: %0d frames judged in more than one lane, %0d of them not in ascending lane order", order_batches, order_rotations);
    if (order_batches < 12 || order_rotations == 0) check_failed("bench: too few frames judged for the lane order");
  endtask

  // test selection and watchdog
  initial begin : main
    real limit;
    lane_slots = 4;
    segment_count = SEGMENTS;
    reset_kinds = 3;
    meta_count = 24;
    rng_main = 32'h1234_5678;
    rng_ready = 32'h5EED_F00D;
    step = "start";
    errors = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        rng_main ^= 32'(seed) * 32'h9E37_79B9;
        rng_ready ^= 32'(seed) * 32'hC2B2_AE35;
      end
    end
    // the longest run takes about a fifth of this
    limit = 500_000.0 * core_period;
    void'($value$plusargs("watchdog_ns=%f", limit));
    fork
      begin
        #(limit);
        $display("BENCH FAIL: watchdog: %s gave no verdict within %0.0f ns, at step '%s'", test_name, limit, step);
        $finish;
      end
    join_none
    start_bench(test_name == "reset_min");
    case (test_name)
      "workload": run_workload("workload");
      "workload_slow": run_workload("workload_slow");
      "reset_rd": run_reset_alone("rst_rd_n");
      "reset_core": run_reset_alone("rst_core_n");
      "reset_cfg": run_reset_alone("rst_cfg_n");
      "reset_min": run_reset_min();
      "backpressure": run_backpressure();
      "short_runs": run_short_runs();
      "disable": run_disable();
      "toggles": run_toggles();
      "axi": run_axi();
      "arbiter": run_arbiter();
      default: give_up($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
