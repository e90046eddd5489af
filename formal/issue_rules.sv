module issue_rules
  import sde_pkg::*;
#(
  parameter int LANES = 4
) (
  input logic                                clk_core,
  input logic                                reset_n,
  input logic                                scan_en,
  input logic [7:0]                          write_pointer_gray,
  input logic                                write_reset_n,
  input logic                                write_request,
  input logic                                write_acknowledge,
  input logic [6:0]                          tag_read_data,
  input logic [LANES-1:0]                    lane_enabled,
  input logic [6:0]                          queue_free,
  input logic [LANES*choice_bits(LANES)-1:0] channel_choice,
  input logic [127:0]                        readout_read_data,
  input logic                                config_enable,
  input logic                                config_protocol,
  input logic                                config_freeze,
  input logic [3:0]                          config_pattern_enable,
  input logic [7:0]                          config_high,
  input logic [7:0]                          config_low,
  input logic [10:0]                         config_period,
  input logic [287:0]                        config_pattern_value,
  input logic [287:0]                        config_pattern_mask,
  input logic                                config_clear_toggle,
  input logic                                config_reset_n,
  input logic                                clk_cfg,
  input logic                                history_read_enable,
  input logic [6:0]                          history_read_addr
);

  // the rule's own figure, so that an edit of the unit cannot move it
  localparam int SWAP_SPACING = 9;

  logic       issue_valid;
  logic [6:0] issue_addr;
  logic [5:0] issue_tag;
  logic       issue_first;
  logic       issue_swap;
  logic       flush_active;

  sde_issue #(
    .LANES(LANES)
  ) u_issue (
    .clk_core(clk_core),
    .reset_n(reset_n),
    .write_pointer_gray(write_pointer_gray),
    .read_pointer_gray(),
    .read_reset_n(),
    .read_request(),
    .read_acknowledge(),
    .write_reset_n(write_reset_n),
    .write_request(write_request),
    .write_acknowledge(write_acknowledge),
    .tag_read_addr(),
    .tag_read_data(tag_read_data),
    .lane_enabled(lane_enabled),
    .queue_free(queue_free),
    .issue_valid(issue_valid),
    .issue_addr(issue_addr),
    .issue_tag(issue_tag),
    .issue_first(issue_first),
    .issue_swap(issue_swap),
    .flush_active(flush_active),
    .held_by_marks(),
    .read_side_open(),
    .channel_choice(channel_choice),
    .channel_copy(),
    .channel_applied()
  );

  // One lane, wired to the issue unit as in the top. Its enable and the
  // unit's lane_enabled are left apart, which allows more than the top does.
  sde_lane #(
    .LANE(0)
  ) u_lane (
    .clk_core(clk_core),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_addr(issue_addr),
    .issue_tag(issue_tag),
    .issue_first(issue_first),
    .issue_swap(issue_swap),
    .flush_active(flush_active),
    .readout_read_enable(),
    .readout_clock_enable(),
    .readout_read_addr(),
    .readout_read_data(readout_read_data),
    .config_enable(config_enable),
    .config_protocol(config_protocol),
    .config_freeze(config_freeze),
    .config_pattern_enable(config_pattern_enable),
    .config_high(config_high),
    .config_low(config_low),
    .config_period(config_period),
    .config_pattern_value(config_pattern_value),
    .config_pattern_mask(config_pattern_mask),
    .config_clear_toggle(config_clear_toggle),
    .config_reset_n(config_reset_n),
    .status_enabled(),
    .status_locked(),
    .status_frozen(),
    .status_lock_lost(),
    .status_write_pointer(),
    .count_frames(),
    .count_matches(),
    .count_errors(),
    .count_skipped(),
    .segment_valid(),
    .clk_cfg(clk_cfg),
    .history_read_enable(history_read_enable),
    .history_read_addr(history_read_addr),
    .history_read_data(),
    .frame_valid(),
    .frame_time(),
    .frame_segment(),
    .frame_match()
  );

  // first unit reset
  // The copy of the reset register starts high, so that the rules are armed
  // only by a reset that the units have registered too.
  logic unit_reset_n = 1'b1;
  logic armed = 1'b0;

  always_ff @(posedge clk_core) begin
    unit_reset_n <= reset_n;
    if (!unit_reset_n) begin
      armed <= 1'b1;
    end
  end

  // cycles since the last issued swap, held at 15
  logic [3:0] swap_age = 4'd15;

  always_ff @(posedge clk_core) begin
    if (issue_valid && issue_swap) begin
      swap_age <= 4'd1;
    end else if (swap_age != 4'd15) begin
      swap_age <= swap_age + 1'b1;
    end
  end

  // previous issued beat
  logic [5:0] previous_tag;
  logic       first_before;
  logic [5:0] tag_before;

  always_ff @(posedge clk_core) begin
    if (issue_valid) begin
      previous_tag <= issue_tag;
    end
    first_before <= issue_valid && issue_first;
    tag_before <= issue_tag;
  end

  // previous beat in the lane's I0
  logic       lane_first_before;
  logic [5:0] lane_tag_before;

  always_ff @(posedge clk_core) begin
    lane_first_before <= u_lane.i0_issued && u_lane.i0_first;
    lane_tag_before <= u_lane.i0_tag;
  end

  // rules
  // previous_tag starts free, so the swap rule also holds the first beat
  // after every reset to be a swap.
  always_comb begin
    if (armed) begin
      swap_spacing : assert (!(issue_valid && issue_swap) || swap_age >= 4'(SWAP_SPACING));
      swap_on_change : assert (!(issue_valid && (issue_first || issue_tag != previous_tag)) || issue_swap);
      same_tag_after_first : assert (!(first_before && issue_valid) || (issue_tag == tag_before && !issue_first));
      issue_not_in_flush : assert (!(issue_valid && flush_active));
      lane_not_in_flush : assert (!(u_lane.i0_valid && u_lane.i0_flush));
      lane_same_tag_after_first : assert (!(lane_first_before && u_lane.i0_issued) || u_lane.i0_tag == lane_tag_before);
      lane_carry_port_free : assert (!(u_lane.carry_read && u_lane.carry_write));
      lane_tag_ahead : assert (!u_lane.i0_issued || u_lane.tag_valid_ahead == u_lane.i0_tag_valid);
    end
  end

  // reachable cases
  always_comb begin
    if (armed) begin
      swaps_at_spacing : cover (issue_valid && issue_swap && swap_age == 4'(SWAP_SPACING));
      beat_after_first : cover (first_before && issue_valid);
      lane_beat_after_first : cover (lane_first_before && u_lane.i0_issued);
      lane_disabled_beat : cover (u_lane.i0_valid && !u_lane.enabled);
    end
  end

endmodule
