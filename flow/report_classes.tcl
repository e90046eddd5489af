source flow/setup.tcl
read_def $::env(LAYOUT)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
if {[llength $corners] != 1} {
  error "the class report takes one corner, not $corners"
}

# Placed layouts are timed with ideal clocks on estimated wires, routed ones
# with their tree and extracted parasitics.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# A register's unit is its lane stage (C1 to M7, the writer, or the lane's own
# registers) or the top-level unit; ports stand alone.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^lanes\[\d+\]\.u_lane\.u_([a-z0-9]+)\.} $name -> stage]} { return "lane $stage" }
  if {[regexp {^lanes\[\d+\]\.u_lane\.} $name]} { return "lane registers" }
  if {[regexp {^lanes\[\d+\]\.u_([a-z_]+)\.} $name -> unit]} { return "lane $unit" }
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} { return $unit }
  return "port"
}

# every clk_core endpoint under the limit, by the units it runs from and to
set limit $::env(SLACK_LIMIT)
set classes {}
foreach path [find_timing_paths -path_group clk_core -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $classes $key] count worst from to
  if {$slack < $worst} {
    set worst $slack
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
  }
  dict set classes $key [list [incr count] $worst $from $to]
}
set out [open $::env(CLASSES) w]
puts $out [format "clk_core endpoints under %.1f ps at %s, by class" $limit [lindex $corners 0]]
foreach {key figures} [lsort -stride 2 -real -index {1 1} $classes] {
  lassign $figures count worst from to
  puts $out [format "%-34s %5d endpoints, worst %7.1f ps  %s -> %s" $key $count $worst $from $to]
}
close $out
