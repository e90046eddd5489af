module sde_lane
  import sde_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int LANE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [6:0]   issue_addr,
  input  logic [5:0]   issue_tag,
  input  logic         issue_first,
  input  logic         issue_swap,
  input  logic         flush_active,
  output logic         readout_read_enable,
  output logic [6:0]   readout_read_addr,
  input  logic [127:0] readout_read_data,
  input  logic         config_enable,
  input  logic         config_protocol,
  input  logic         config_freeze,
  input  logic [3:0]   config_pattern_enable,
  input  logic [7:0]   config_high,
  input  logic [7:0]   config_low,
  input  logic [10:0]  config_period,
  input  logic [287:0] config_pattern_value,
  input  logic [287:0] config_pattern_mask,
  input  logic         config_clear_toggle,
  input  logic         config_reset_n,
  output logic         status_enabled,
  output logic         status_locked,
  output logic         status_frozen,
  output logic [6:0]   status_write_pointer,
  output logic [31:0]  count_frames,
  output logic [31:0]  count_matches,
  output logic [31:0]  count_errors,
  output logic [31:0]  count_skipped,
  output logic [63:0]  segment_valid,
  input  logic         clk_cfg,
  input  logic         history_read_enable,
  input  logic [6:0]   history_read_addr,
  output logic [63:0]  history_read_data,
  output logic         frame_valid,
  output logic [47:0]  frame_time,
  output logic [5:0]   frame_segment,
  output logic [3:0]   frame_match
);

  localparam int CARRY_USED = M7_LO + M7_W;
  localparam int WRITEBACK_DELAY = 8;

  logic                                  unit_reset_n;
  logic                                  lane_clk;

  logic                                  enabled;
  logic                                  enabled_next;
  logic                                  enabled_previous;
  logic                                  enabled_settled;
  logic                                  protocol;
  logic [PERIOD_BITS-1:0]                period;
  logic [PERIOD_BITS-1:0]                period_clamped;
  logic [POINTS-1:0][7:0]                    step_offsets;
  logic [POINTS-1:0][STEP_LIMIT_BITS-1:0]    step_limits;
  logic [POINTS-1:0][PHASE_BITS-1:0]         edge_offsets;
  logic [POINTS-1:0][EDGE_LIMIT_BITS-1:0]    edge_limits;
  logic [POINTS-1:0][7:0]                    step_offsets_next;
  logic [POINTS-1:0][STEP_LIMIT_BITS-1:0]    step_limits_next;
  logic [POINTS-1:0][PHASE_BITS-1:0]         edge_offsets_next;
  logic [POINTS-1:0][EDGE_LIMIT_BITS-1:0]    edge_limits_next;
  logic [POINTS-1:0][STEP_START_BITS-1:0]    step_starts;
  logic [POINTS-1:0][EDGE_START_BITS-1:0]    edge_starts;
  logic [POINTS-1:0][STEP_START_BITS-1:0]    step_starts_next;
  logic [POINTS-1:0][EDGE_START_BITS-1:0]    edge_starts_next;
  logic signed [13:0]                        multiple;
  logic [PHASE_BITS-1:0]                     phase_advance;
  logic [PHASE_BITS:0]                       phase_advance_less_period;
  logic [PHASE_BITS-1:0]                     phase_advance_next;
  logic [PHASE_BITS:0]                       phase_advance_less_period_next;
  logic [MULTIPLES-1:1][13:0]                multiples;
  logic [MULTIPLES-1:0][13:0]                step_points;
  logic signed [13:0]                        step_point;
  logic signed [13:0]                        edge_point;

  logic                                  clear;
  logic [4:0]                            clear_count;
  logic [4:0]                            clear_count_next;
  logic                                  gate_enable;

  logic                                  i0_valid;
  logic [6:0]                            i0_addr;
  logic [SEG_BITS-1:0]                   i0_tag;
  logic                                  i0_first;
  logic                                  i0_swap;
  logic                                  i0_flush;
  logic                                  i0_issued;
  logic                                  i0_tag_valid;
  logic                                  i0_decoded;
  logic                                  i0_skipped;
  logic                                  i0_newseg;
  logic                                  skip_pending;
  logic                                  frame_pending;
  logic                                  match_pending;
  logic [1:0]                            error_pending;

  logic                                  clear_toggle_seen;
  logic                                  clear_fire;
  logic                                  newseg_forced;
  logic                                  current_valid;
  logic [SEG_BITS-1:0]                   current_tag;

  logic                                  carry_read;
  logic                                  carry_write;
  logic                                  writeback_start;
  logic [WRITEBACK_DELAY-1:0]            writeback_pending;
  logic [SEG_BITS-1:0]                   writeback_tag;
  logic [CARRY_USED-1:0]                 writeback_record;
  // verilator lint_off UNUSEDSIGNAL
  logic [CARRY_BITS-1:0]                 carry_read_data;
  // verilator lint_on UNUSEDSIGNAL

  logic                                  read_valid;
  logic                                  read_newseg;
  logic [SEG_BITS-1:0]                   read_segment;
  logic                                  read_restart;
  logic [CARRY_USED-1:0]                 swap_record;

  logic                                  c1_valid;
  logic                                  c1_newseg;
  logic [SEG_BITS-1:0]                   c1_segment;
  logic [15:0]                           c1_above;
  logic [15:0]                           c1_below;

  logic [H2_W-1:0]                       h2_state;
  logic                                  h2_valid;
  logic                                  h2_newseg;
  logic [SEG_BITS-1:0]                   h2_segment;
  logic [15:0]                           h2_level;
  logic [15:0]                           h2_edge;

  logic [R3_W-1:0]                       r3_state;
  logic                                  r3_valid;
  logic                                  r3_newseg;
  logic [SEG_BITS-1:0]                   r3_segment;
  logic [15:0]                           r3_level;
  logic [PHASE_BITS-1:0]                 r3_phase;
  logic                                  r3_edge_present;
  logic [3:0]                            r3_edge_index;
  logic [BEAT_BITS-1:0]                  r3_beat;

  logic                                  g4_valid;
  logic                                  g4_newseg;
  logic [SEG_BITS-1:0]                   g4_segment;
  logic [2:0]                            g4_count;
  logic [6:0]                            g4_bits;
  logic [41:0]                           g4_offsets;
  logic [BEAT_BITS-1:0]                  g4_beat;

  logic [A5_W-1:0]                       a5_state;
  logic                                  a5_valid;
  logic                                  a5_newseg;
  logic [SEG_BITS-1:0]                   a5_segment;
  logic [BEAT_BITS-1:0]                  a5_beat;
  logic                                  a5_pair;
  logic [19:0]                           a5_pair_bits;
  logic [AGE_BITS-1:0]                   a5_age0;
  logic [AGE_BITS-1:0]                   a5_age1;
  logic                                  a5_start_disparity_valid;
  logic                                  a5_start_disparity;
  logic                                  a5_block;
  logic [65:0]                           a5_block_bits;
  logic [AGE_BITS-1:0]                   a5_block_age;
  logic                                  a5_header_valid;
  logic                                  a5_lock_lost;
  logic                                  a5_locked;

  logic [D6_W-1:0]                       d6_state;
  logic                                  d6_valid;
  logic                                  d6_newseg;
  logic [SEG_BITS-1:0]                   d6_segment;
  logic [BEAT_BITS-1:0]                  d6_beat;
  logic [3:0]                            d6_count;
  logic [71:0]                           d6_symbols;
  logic [1:0]                            d6_errors;
  logic [AGE_BITS-1:0]                   d6_age0;
  logic [AGE_BITS-1:0]                   d6_age1;
  logic                                  d6_block_is_start;
  logic                                  d6_lock_lost;
  logic [1:0]                            d6_entry_count;
  logic [63:0]                           d6_entry0;
  logic [63:0]                           d6_entry1;
  logic [1:0]                            d6_error_increment;

  logic [M7_W-1:0]                       m7_state;
  logic                                  m7_frame_done;
  logic                                  m7_frame_valid;
  logic                                  frame_done;
  logic [1:0]                            entry_count;

  logic                                  symbol_write_enable;
  logic [6:0]                            symbol_write_addr;
  logic [63:0]                           symbol_write_data;

  // unit reset
  sde_reset_reg u_reset (
    .clk(clk_core),
    .reset_in_n(reset_n),
    .reset_out_n(unit_reset_n)
  );

  // enable
  assign enabled_next = unit_reset_n && config_enable;

  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      enabled <= 1'b0;
      enabled_previous <= 1'b0;
      enabled_settled <= 1'b0;
    end else begin
      enabled <= config_enable;
      enabled_previous <= enabled;
      enabled_settled <= enabled_previous;
    end
  end

  assign status_enabled = enabled;

  // protocol and period follow the registers while disabled and hold while enabled
  always_comb begin
    if (config_period < PERIOD_BITS'(PERIOD_MIN)) begin
      period_clamped = PERIOD_BITS'(PERIOD_MIN);
    end else if (config_period > PERIOD_BITS'(PERIOD_MAX)) begin
      period_clamped = PERIOD_BITS'(PERIOD_MAX);
    end else begin
      period_clamped = config_period;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!enabled) begin
      protocol <= config_protocol;
      period <= period_clamped;
    end
  end

  // sampling points k*P - 256, registered one cycle after the period copy and
  // derived a cycle later, well before the first beat reaches R3
  always_ff @(posedge clk_core) begin
    if (!enabled_previous) begin
      for (int k = 1; k < MULTIPLES; k++) begin
        multiples[k] <= 14'(k) * 14'(period) - 14'sd256;
      end
    end
  end

  assign step_points = {multiples, -14'sd256};

  // the phase advance (-256) mod P is the first step point that is not negative,
  // and the one before it is the advance less P
  always_comb begin
    phase_advance_next = '0;
    phase_advance_less_period_next = '0;
    for (int k = MULTIPLES - 1; k >= 0; k--) begin
      if (!step_points[k][13]) begin
        phase_advance_next = step_points[k][PHASE_BITS-1:0];
      end
    end
    for (int k = 0; k < MULTIPLES; k++) begin
      if (step_points[k][13]) begin
        phase_advance_less_period_next = step_points[k][PHASE_BITS:0];
      end
    end
    for (int k = 0; k < POINTS; k++) begin
      step_point = step_points[k];
      edge_point = 14'(period[PERIOD_BITS-1:1]) + step_point;
      multiple = step_point + 14'sd256;
      step_offsets_next[k] = step_point[7:0];
      step_limits_next[k] = step_point < 0 ? STEP_LIMIT_BITS'(-step_point) : '0;
      edge_offsets_next[k] = edge_point[PHASE_BITS-1:0];
      edge_limits_next[k] = edge_point < 0 ? EDGE_LIMIT_BITS'(-(edge_point >>> 4)) : '0;
      step_starts_next[k] = STEP_START_BITS'(multiple - 14'(period[PERIOD_BITS-1:1]));
      edge_starts_next[k] = multiple[9:4];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!enabled_settled) begin
      phase_advance <= phase_advance_next;
      phase_advance_less_period <= phase_advance_less_period_next;
      step_offsets <= step_offsets_next;
      step_limits <= step_limits_next;
      edge_offsets <= edge_offsets_next;
      edge_limits <= edge_limits_next;
      step_starts <= step_starts_next;
      edge_starts <= edge_starts_next;
    end
  end

  // pipeline clear and clock gate
  assign clear = !enabled || i0_flush;
  assign clear_count_next = (!unit_reset_n || enabled || i0_flush) ? 5'(CLEAR_CYCLES) : clear_count - 5'(clear_count != '0);

  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      clear_count <= 5'(CLEAR_CYCLES);
    end else begin
      clear_count <= clear_count_next;
    end
  end

  // the enable is registered on the free clock one cycle ahead of the cycle it opens,
  // so it looks at the inputs of the enable, reset and clear registers
  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= enabled_next || !reset_n || (clear_count_next != '0);
    end
  end

  clock_gate u_clock_gate (
    .clk(clk_core),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // I0 registers
  always_ff @(posedge clk_core) begin
    if (!unit_reset_n) begin
      i0_valid <= 1'b0;
      i0_flush <= 1'b0;
    end else begin
      i0_valid <= issue_valid;
      i0_flush <= flush_active;
    end
  end

  always_ff @(posedge clk_core) begin
    i0_addr <= issue_addr;
    i0_tag <= issue_tag;
    i0_first <= issue_first;
    i0_swap <= issue_swap;
  end

  // beat qualification
  assign i0_issued = i0_valid && enabled && !i0_flush;
  assign i0_tag_valid = segment_valid[i0_tag];
  assign i0_decoded = i0_issued && (i0_first || i0_tag_valid);
  assign i0_skipped = i0_issued && !i0_first && !i0_tag_valid;
  assign i0_newseg = i0_issued && (i0_swap || newseg_forced);

  assign readout_read_enable = i0_decoded;
  assign readout_read_addr = i0_addr;

  // segment clear toggle; it is copied without firing while the register file is in reset
  always_ff @(posedge clk_core) begin
    clear_toggle_seen <= config_clear_toggle;
  end

  assign clear_fire = config_reset_n && (config_clear_toggle != clear_toggle_seen);

  // segment valid bits
  always_ff @(posedge clk_core) begin
    if (!unit_reset_n || clear || clear_fire) begin
      segment_valid <= '0;
    end else if (i0_issued && i0_first) begin
      segment_valid[i0_tag] <= 1'b1;
    end
  end

  // current segment
  always_ff @(posedge clk_core) begin
    if (!unit_reset_n || clear) begin
      newseg_forced <= 1'b1;
    end else if (i0_issued) begin
      newseg_forced <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!unit_reset_n || clear || clear_fire) begin
      current_valid <= 1'b0;
    end else if (i0_issued) begin
      current_valid <= i0_decoded;
    end
  end

  always_ff @(posedge clk_core) begin
    if (i0_issued) begin
      current_tag <= i0_tag;
    end
  end

  // carry-state port: swap read in cycle i, write-back of the old segment in cycle i+8
  assign carry_read = i0_newseg && !i0_first && i0_tag_valid;
  assign writeback_start = i0_newseg && current_valid && !clear_fire;
  assign carry_write = writeback_pending[WRITEBACK_DELAY-1];

  always_ff @(posedge clk_core) begin
    if (!unit_reset_n || clear || clear_fire) begin
      writeback_pending <= '0;
    end else begin
      writeback_pending <= {writeback_pending[WRITEBACK_DELAY-2:0], writeback_start};
    end
  end

  always_ff @(posedge clk_core) begin
    if (writeback_start) begin
      writeback_tag <= current_tag;
    end
  end

  sde_carry_ram u_carry_ram (
    .clk(clk_core),
    .enable(carry_read || carry_write),
    .write_enable(carry_write),
    .addr(carry_write ? writeback_tag : i0_tag),
    .write_data({{(CARRY_BITS-CARRY_USED){1'b0}}, writeback_record}),
    .read_data(carry_read_data)
  );

  // the issue unit holds a swap until the previous write-back is written
  carry_port_free : assert property (@(posedge clk_core) disable iff (!unit_reset_n) !(carry_read && carry_write));

  // read cycle i+1: beat tags, and the swap register from the carry-state read data
  always_ff @(posedge lane_clk) begin
    if (!unit_reset_n || clear) begin
      read_valid <= 1'b0;
      read_newseg <= 1'b0;
    end else begin
      read_valid <= i0_decoded;
      read_newseg <= i0_newseg;
    end
  end

  always_ff @(posedge lane_clk) begin
    read_segment <= i0_tag;
    read_restart <= !carry_read;
  end

  // a replay_first beat, or a segment that is not valid, starts from the reset state
  always_ff @(posedge lane_clk) begin
    if (read_newseg) begin
      swap_record <= read_restart ? '0 : carry_read_data[CARRY_USED-1:0];
    end
  end

  // stages
  sde_c1_compare u_c1 (
    .clk(lane_clk),
    .reset_n(unit_reset_n),
    .clear(clear),
    .high(config_high),
    .low(config_low),
    .in_valid(read_valid),
    .in_newseg(read_newseg),
    .in_segment(read_segment),
    .in_samples(readout_read_data),
    .out_valid(c1_valid),
    .out_newseg(c1_newseg),
    .out_segment(c1_segment),
    .out_above(c1_above),
    .out_below(c1_below)
  );

  sde_h2_hysteresis u_h2 (
    .clk(lane_clk),
    .reset_n(unit_reset_n),
    .clear(clear),
    .in_valid(c1_valid),
    .in_newseg(c1_newseg),
    .in_segment(c1_segment),
    .in_above(c1_above),
    .in_below(c1_below),
    .load(c1_newseg),
    .load_state(swap_record[H2_LO +: H2_W]),
    .state(h2_state),
    .out_valid(h2_valid),
    .out_newseg(h2_newseg),
    .out_segment(h2_segment),
    .out_level(h2_level),
    .out_edge(h2_edge)
  );

  sde_r3_recovery u_r3 (
    .clk(lane_clk),
    .reset_n(unit_reset_n),
    .clear(clear),
    .phase_advance(phase_advance),
    .phase_advance_less_period(phase_advance_less_period),
    .edge_offsets(edge_offsets),
    .edge_limits(edge_limits),
    .in_valid(h2_valid),
    .in_newseg(h2_newseg),
    .in_segment(h2_segment),
    .in_level(h2_level),
    .in_edge(h2_edge),
    .load(h2_newseg),
    .load_state(swap_record[R3_LO +: R3_W]),
    .state(r3_state),
    .out_valid(r3_valid),
    .out_newseg(r3_newseg),
    .out_segment(r3_segment),
    .out_level(r3_level),
    .out_phase(r3_phase),
    .out_edge_present(r3_edge_present),
    .out_edge_index(r3_edge_index),
    .out_beat(r3_beat)
  );

  sde_g4_gather u_g4 (
    .clk(lane_clk),
    .reset_n(unit_reset_n),
    .clear(clear),
    .step_offsets(step_offsets),
    .step_limits(step_limits),
    .edge_offsets(edge_offsets),
    .edge_limits(edge_limits),
    .step_starts(step_starts),
    .edge_starts(edge_starts),
    .in_valid(r3_valid),
    .in_newseg(r3_newseg),
    .in_segment(r3_segment),
    .in_level(r3_level),
    .in_phase(r3_phase),
    .in_edge_present(r3_edge_present),
    .in_edge_index(r3_edge_index),
    .in_beat(r3_beat),
    .out_valid(g4_valid),
    .out_newseg(g4_newseg),
    .out_segment(g4_segment),
    .out_count(g4_count),
    .out_bits(g4_bits),
    .out_offsets(g4_offsets),
    .out_beat(g4_beat)
  );

  sde_a5_align u_a5 (
    .clk(lane_clk),
    .reset_n(unit_reset_n),
    .clear(clear),
    .protocol(protocol),
    .in_valid(g4_valid),
    .in_newseg(g4_newseg),
    .in_segment(g4_segment),
    .in_beat(g4_beat),
    .in_count(g4_count),
    .in_bits(g4_bits),
    .in_offsets(g4_offsets),
    .load(g4_newseg),
    .load_state(swap_record[A5_LO +: A5_W]),
    .state(a5_state),
    .out_valid(a5_valid),
    .out_newseg(a5_newseg),
    .out_segment(a5_segment),
    .out_beat(a5_beat),
    .out_pair(a5_pair),
    .out_pair_bits(a5_pair_bits),
    .out_age0(a5_age0),
    .out_age1(a5_age1),
    .out_start_disparity_valid(a5_start_disparity_valid),
    .out_start_disparity(a5_start_disparity),
    .out_block(a5_block),
    .out_block_bits(a5_block_bits),
    .out_block_age(a5_block_age),
    .out_header_valid(a5_header_valid),
    .out_lock_lost(a5_lock_lost),
    .out_locked(a5_locked)
  );

  sde_d6_decode u_d6 (
    .clk(lane_clk),
    .reset_n(unit_reset_n),
    .clear(clear),
    .protocol(protocol),
    .in_valid(a5_valid),
    .in_newseg(a5_newseg),
    .in_segment(a5_segment),
    .in_beat(a5_beat),
    .in_pair(a5_pair),
    .in_pair_bits(a5_pair_bits),
    .in_age0(a5_age0),
    .in_age1(a5_age1),
    .in_start_disparity_valid(a5_start_disparity_valid),
    .in_start_disparity(a5_start_disparity),
    .in_block(a5_block),
    .in_block_bits(a5_block_bits),
    .in_block_age(a5_block_age),
    .in_header_valid(a5_header_valid),
    .in_lock_lost(a5_lock_lost),
    .in_locked(a5_locked),
    .load(a5_newseg),
    .load_state(swap_record[D6_LO +: D6_W]),
    .state(d6_state),
    .out_valid(d6_valid),
    .out_newseg(d6_newseg),
    .out_segment(d6_segment),
    .out_beat(d6_beat),
    .out_count(d6_count),
    .out_symbols(d6_symbols),
    .out_errors(d6_errors),
    .out_age0(d6_age0),
    .out_age1(d6_age1),
    .out_block_is_start(d6_block_is_start),
    .out_lock_lost(d6_lock_lost),
    .out_entry_count(d6_entry_count),
    .out_entry0(d6_entry0),
    .out_entry1(d6_entry1),
    .out_error_increment(d6_error_increment)
  );

  sde_m7_match u_m7 (
    .clk(lane_clk),
    .reset_n(unit_reset_n),
    .clear(clear),
    .pattern_enable(config_pattern_enable),
    .pattern_value(config_pattern_value),
    .pattern_mask(config_pattern_mask),
    .in_valid(d6_valid),
    .in_newseg(d6_newseg),
    .in_segment(d6_segment),
    .in_beat(d6_beat),
    .in_count(d6_count),
    .in_symbols(d6_symbols),
    .in_errors(d6_errors),
    .in_age0(d6_age0),
    .in_age1(d6_age1),
    .in_block_is_start(d6_block_is_start),
    .in_lock_lost(d6_lock_lost),
    .load(d6_newseg),
    .load_state(swap_record[M7_LO +: M7_W]),
    .state(m7_state),
    .out_frame_done(m7_frame_done),
    .out_frame_valid(m7_frame_valid),
    .out_frame_time(frame_time),
    .out_frame_segment(frame_segment),
    .out_frame_match(frame_match)
  );

  // write-back register: each slice is copied from its stage's registers in the
  // cycle the stage loads the new segment, so no path into it starts in a loop
  always_ff @(posedge lane_clk) begin
    if (c1_newseg) begin
      writeback_record[H2_LO +: H2_W] <= h2_state;
    end
    if (h2_newseg) begin
      writeback_record[R3_LO +: R3_W] <= r3_state;
    end
    if (g4_newseg) begin
      writeback_record[A5_LO +: A5_W] <= a5_state;
    end
    if (a5_newseg) begin
      writeback_record[D6_LO +: D6_W] <= d6_state;
    end
    if (d6_newseg) begin
      writeback_record[M7_LO +: M7_W] <= m7_state;
    end
  end

  // results leave the pipeline only while the lane is not clearing, so that a
  // disable or flush stops frames, counts and history in the same cycle
  assign frame_done = m7_frame_done && !clear;
  assign frame_valid = m7_frame_valid && !clear;
  assign entry_count = clear ? 2'b00 : d6_entry_count;

  // counters; the increments are registered first, away from the segment valid
  // select and the clear
  always_ff @(posedge lane_clk) begin
    if (!unit_reset_n) begin
      skip_pending <= 1'b0;
      frame_pending <= 1'b0;
      match_pending <= 1'b0;
      error_pending <= 2'b00;
    end else begin
      skip_pending <= i0_skipped;
      frame_pending <= frame_done;
      match_pending <= frame_valid;
      error_pending <= clear ? 2'b00 : d6_error_increment;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!unit_reset_n) begin
      count_skipped <= '0;
    end else if (skip_pending) begin
      count_skipped <= count_skipped + 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!unit_reset_n) begin
      count_frames <= '0;
    end else if (frame_pending) begin
      count_frames <= count_frames + 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!unit_reset_n) begin
      count_matches <= '0;
    end else if (match_pending) begin
      count_matches <= count_matches + 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!unit_reset_n) begin
      count_errors <= '0;
    end else if (error_pending != 2'b00) begin
      count_errors <= count_errors + 32'(error_pending);
    end
  end

  // lock of the last beat out of A5
  always_ff @(posedge lane_clk) begin
    if (!unit_reset_n) begin
      status_locked <= 1'b0;
    end else if (a5_valid && !clear) begin
      status_locked <= a5_locked;
    end
  end

  // symbol history; the writer runs on the free clock so that freeze acts while the
  // lane is off
  sde_symbol_writer u_writer (
    .clk(clk_core),
    .reset_n(unit_reset_n),
    .freeze(config_freeze),
    .entry_count(entry_count),
    .entry0(d6_entry0),
    .entry1(d6_entry1),
    .write_enable(symbol_write_enable),
    .write_addr(symbol_write_addr),
    .write_data(symbol_write_data),
    .frozen(status_frozen),
    .write_pointer(status_write_pointer)
  );

  sde_symbol_ram u_symbol_ram (
    .write_clk(clk_core),
    .write_enable(symbol_write_enable),
    .write_addr(symbol_write_addr),
    .write_data(symbol_write_data),
    .read_clk(clk_cfg),
    .read_enable(history_read_enable),
    .read_addr(history_read_addr),
    .read_data(history_read_data)
  );

endmodule
