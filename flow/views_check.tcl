source flow/setup.tcl
set corner [string tolower $::env(CORNERS)]
set mode $::env(MODE)
set side $::env(SIDE)
set views [file normalize $::env(VIEWS)]

# The top holds the block's abstract and timing view alone and reads the
# constraints from the hand-off folder. The block is the routed database
# with its extracted wires.
if {$side eq "top"} {
  read_lef $views/seychelles_sde.lef
  read_liberty $views/seychelles_sde_$corner.lib
  read_verilog $::env(TOP_VERILOG)
  link_design seychelles_sde_top
} else {
  read_db $::env(ROUTED)
}
set ::clock_tree_built 1
set here [pwd]
cd $views
read_sdc constraints/$::env(VIEWS_SDC_PREFIX)$mode.sdc
cd $here
set_propagated_clock [all_clocks]
if {$side eq "block"} {
  source $platform/setRC.tcl
  read_spef $::env(SPEF)
}

# port groups by interface
set interfaces {
  replay {replay_valid replay_data* replay_tag* replay_first replay_credit replay_active}
  marks {mark_*}
  axi {axi_*}
  scan {scan_in* scan_out*}
  resets {rst_*}
}

# The worst path through each port, with the clock of its budget: the
# capture clock for an input, the launch clock for an output.
proc worst_path {option port delay} {
  set worst {}
  foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set clock [get_property $end [expr {$option eq "-from" ? "endpoint_clock" : "startpoint_clock"}]]
      set worst [list $slack [get_full_name $clock]]
    }
  }
  return $worst
}

set out [open $::env(OUT) w]
puts $out [join {corner mode side interface direction check port clock slack_ps} \t]
foreach {interface patterns} $interfaces {
  foreach direction {input output} option {-from -to} {
    foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
      foreach check {setup hold} delay {max min} {
        set worst [worst_path $option $port $delay]
        if {[llength $worst]} {
          lassign $worst slack clock
          puts $out [join [list $corner $mode $side $interface $direction $check [get_full_name $port] $clock [format %.1f $slack]] \t]
        } else {
          puts $out [join [list $corner $mode $side $interface $direction $check [get_full_name $port] - -] \t]
        }
      }
    }
  }
}

# the mean clock arrival at the block's registers, from which the budgets count
foreach clock {clk_core clk_cfg clk_rd} {
  puts $out [join [list $corner $mode $side - - mean_arrival - $clock [format %.1f [mean_clock_arrival $clock]]] \t]
}
close $out
puts "views check: $side at $corner in $mode mode written to $::env(OUT)"
