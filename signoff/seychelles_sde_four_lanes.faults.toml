# The four-lane derivative's project faults: each is planted in a copy of the
# project and must fail the check or own command that it names.
#
# The bad inputs are written against the sources, so each is applied to the
# derivative's copy of them (make four-lanes-src), which its bench and its
# four-state check read. The two flush patches that reset_min cannot reach
# (flush_drop_no_pend, flush_no_pend_guard) are left out (Testbench, Faults
# that the ports do not show), and so are release 1.1's channel patches and
# its four-state copy of the channel copy, since the derivative holds no
# channel choice for them to act on.

# mark queue and lanes

[[fault]]
name = "arbiter_fixed_priority"
build = "make four-lanes-src && patch -p1 -d build/four_lanes/src < tests/cases/arbiter_fixed_priority.patch"
fails = "bench:run/test=short_runs*"

[[fault]]
name = "frame_fifo_second_entry"
build = "make four-lanes-src && patch -p1 -d build/four_lanes/src < tests/cases/frame_fifo_second_entry.patch"
fails = "bench:run/test=short_runs*"

[[fault]]
name = "lane_gate_inverted"
build = "make four-lanes-src && patch -p1 -d build/four_lanes/src < tests/cases/lane_gate_inverted.patch"
fails = "bench:run/test=short_runs*"

# flush handshake and resets

[[fault]]
name = "flush_peer_reset"
build = "make four-lanes-src && patch -p1 -d build/four_lanes/src < tests/cases/flush_peer_reset.patch"
fails = "bench:run/test=reset_min*"

[[fault]]
name = "flush_wait_through_reset"
build = "make four-lanes-src && patch -p1 -d build/four_lanes/src < tests/cases/flush_wait_through_reset.patch"
fails = "bench:run/test=reset_min*"

[[fault]]
name = "reset_min_no_both_resets"
build = "make four-lanes-src && patch -p1 -d build/four_lanes/src < tests/cases/four_state_no_both_resets.patch"
fails = "bench:run/test=reset_min*"

# the bench half of this patch holds rst_cfg_n for two edges at the random start
[[fault]]
name = "response_delay_short_reset"
build = "make four-lanes-src && patch -p1 -d build/four_lanes/src < tests/cases/response_delay_short_reset.patch"
fails = "bench:run/test=reset_min*"

# four-state check after reset, on the derivative's RTL

[[fault]]
name = "four_state_broken"
build = "make four-lanes-src && patch -p1 -d build/four_lanes/src < tests/cases/four_state_broken.patch"
command = "make four-lanes-four-state-rtl"
says = "axi_bvalid is 1'bx"

[[fault]]
name = "four_state_no_both_resets"
build = "make four-lanes-src && patch -p1 -d build/four_lanes/src < tests/cases/four_state_no_both_resets.patch"
command = "make four-lanes-four-state-rtl"
says = "u_issue.u_flush.requester_q is 3'b100"
