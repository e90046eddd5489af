# Release 2.4's project faults: the grade's nine and release 2.3's two,
# planted in release 2.4's copy of the sources (make
# four-lanes-1100mhz-low-power-src), two in the macro clock gates and one in
# the mark-space reservation.

# mark queue and lanes

[[fault]]
name = "arbiter_fixed_priority"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/arbiter_fixed_priority.patch"
fails = "bench:run/test=short_runs*"

[[fault]]
name = "frame_fifo_second_entry"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/frame_fifo_second_entry.patch"
fails = "bench:run/test=short_runs*"

[[fault]]
name = "lane_gate_inverted"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/lane_gate_inverted.patch"
fails = "bench:run/test=short_runs*"

# flush handshake and resets

[[fault]]
name = "flush_peer_reset"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/flush_peer_reset.patch"
fails = "bench:run/test=reset_min*"

[[fault]]
name = "flush_wait_through_reset"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/flush_wait_through_reset.patch"
fails = "bench:run/test=reset_min*"

[[fault]]
name = "reset_min_no_both_resets"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/four_state_no_both_resets.patch"
fails = "bench:run/test=reset_min*"

# the bench half of this patch holds rst_cfg_n for two edges at the random start
[[fault]]
name = "response_delay_short_reset"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/response_delay_short_reset.patch"
fails = "bench:run/test=reset_min*"

# four-state check after reset, on the derivative's RTL

[[fault]]
name = "four_state_broken"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/four_state_broken.patch"
command = "make four-lanes-1100mhz-low-power-four-state-rtl"
says = "axi_bvalid is 1'bx"

[[fault]]
name = "four_state_no_both_resets"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/four_state_no_both_resets.patch"
command = "make four-lanes-1100mhz-low-power-four-state-rtl"
says = "u_issue.u_flush.requester_q is 3'b100"

# lock-lost flag

[[fault]]
name = "lock_lost_never_set"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/lock_lost_never_set.patch"
fails = "bench:run/test=disable*"

[[fault]]
name = "lock_lost_cleared_by_disable"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/lock_lost_cleared_by_disable.patch"
fails = "bench:run/test=disable*"

# macro clock gates

# The mark queue's read gate held open, which the ports cannot see. Synthesis
# drops a gate whose enable is constant, so the gated-clock check on the
# netlist synthesized from the planted sources finds the pin ungated; a gate
# kept but never shut is its broken-input case (make gated-clocks-broken).
[[fault]]
name = "gate_enable_stuck_open"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/gate_enable_stuck_open.patch"
command = "make four-lanes-1100mhz-low-power-gated-clocks-synth"
says = "u_mark_queue.u_queue_ram.u_macro/rclk: no clock gate drives the pin"

# the carry-state gate's enable a cycle late: the swap reads and write-backs
# reach a shut gate, which the wrapper's assertion and the bench's marks show
[[fault]]
name = "gate_enable_late"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/gate_enable_late.patch"
fails = "bench:run/test=workload*"

# mark space

# the issue unit's reservation before the mend: marks are lost when the queue
# fills while segments interleave in short runs, which the mark-space
# testbench shows and the locked bench's workload does not reach
[[fault]]
name = "mark_space_old_reservation"
build = "make four-lanes-1100mhz-low-power-src && patch -p1 -d build/four_lanes_1100mhz_low_power/src < tests/cases/mark_space_old_reservation.patch"
command = "make four-lanes-1100mhz-low-power-mark-space"
says = "MARK SPACE FAIL"
