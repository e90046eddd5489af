# The write side takes the read side's copy of the channel choice only where
# the synchronized flush level shows it has held for two clk_rd cycles, and
# the level stays up until the write side answers. The bound and its reason
# are those of the other clk_rd crossings.
set channel_copies [registers_named clk_core u_issue.channel_copy_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from $channel_copies -to [get_clocks clk_rd]
set_false_path -hold -from $channel_copies -to [get_clocks clk_rd]
