proc registers_named {clock pattern} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# bound on every clk_rd crossing, in ps
set crossing_bound 800

# Gray pointers and flush levels into the first synchronizer stages. The
# bound stays below 833 ps, the clk_rd period and the shorter period of the
# two clocks, so the bits of a pointer change land within one sampling edge
# of each other and the synchronizer sees at most one step at a time.
set core_first_stages [registers_named clk_core *.stage1_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_rd] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_rd] -to $core_first_stages

# The same bound and reason for the read pointer and the read-side flush
# levels. A shift mode that times scan_en starts them at the clk_core
# registers, so that scan_en keeps its own check at these stages' scan
# enables.
set rd_first_stages [registers_named clk_rd *.stage1_q*]
set core_launch [get_clocks clk_core]
if {[info exists ::scan_en_timed] && $::scan_en_timed} {
  set core_launch [all_registers -clock clk_core -cells]
}
set_max_delay $crossing_bound -ignore_clock_latency -from $core_launch -to $rd_first_stages
set_false_path -hold -from $core_launch -to $rd_first_stages

# The issue unit reads the tag column combinationally under the synchronized
# write pointer, so an entry is stable for at least two clk_core cycles
# before it is used. The bound keeps the read within one clk_rd period of
# the write, below 833 ps as above.
set tag_entries [registers_named clk_rd u_tag_column.*]
set_max_delay $crossing_bound -ignore_clock_latency -from $tag_entries -to [get_clocks clk_core]
set_false_path -hold -from $tag_entries -to [get_clocks clk_core]
