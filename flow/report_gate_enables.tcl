source flow/setup.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[llength $corners] != 1} {
  error "the gate enable report takes one corner, not $corners"
}
read_spef $::env(SPEF)
source flow/macro_gates.tcl

# Each macro gate's enable against the gate's own clock pin, which sees the
# edge earlier than the macro by the gate and its stub: the setup and hold
# slack at ENA, the worst path's start point, and the gate-to-macro delay.
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out [format "%-48s %-6s %9s %9s %9s  %s" gate corner "setup ps" "hold ps" "stub ps" "enable from"]
foreach {gate pin} [macro_gate_pins $block] {
  set name [$gate getName]
  set enable [get_pins $name/ENA]
  set setup [lindex [find_timing_paths -path_delay max -to $enable -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -path_delay min -to $enable -group_path_count 1] 0]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path into $name/ENA"
  }
  set start [get_full_name [get_property $setup startpoint]]
  set macro_pin [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  set stub [expr {[arrival $macro_pin] - [arrival [get_pins $name/CLK]]}]
  puts $out [format "%-48s %-6s %9.1f %9.1f %9.1f  %s" $name $corners [get_property $setup slack] \
    [get_property $hold slack] $stub $start]
}

# the tag's valid bit, registered a cycle ahead for the gates, is the one
# path from the issue unit that meets the 64-way select before a lane register
set ahead [get_cells -quiet *tag_valid_ahead*]
if {![llength $ahead]} {
  error "no tag_valid_ahead register"
}
foreach cell $ahead {
  set setup [lindex [find_timing_paths -path_delay max -to $cell -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -path_delay min -to $cell -group_path_count 1] 0]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path into [get_full_name $cell]"
  }
  puts $out [format "%-48s %-6s %9.1f %9.1f %9s  %s" [get_full_name $cell] $corners [get_property $setup slack] \
    [get_property $hold slack] - [get_full_name [get_property $setup startpoint]]]
}
close $out
