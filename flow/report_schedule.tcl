source flow/setup.tcl
read_def $::env(LAYOUT)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[llength $corners] != 1} {
  error "the schedule report takes one corner, not $corners"
}
read_spef $::env(SPEF)
set_case_analysis 0 [get_ports scan_en]

set hold_buffers {}
foreach name [split [string trim [read [open $::env(HOLD_BUFFERS)]]] "\n"] {
  dict set hold_buffers $name 1
}

proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc data_pins {cells} {
  get_pins -quiet -of_objects $cells -filter "direction == input && name == D"
}

# worst functional path of a search, leaving out the scan ends
proc worst {arguments} {
  foreach path [find_timing_paths {*}$arguments -group_path_count 200 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[string match scan_out* $end] || [string match */SI $end]} continue
    return [format %.1f [get_property $path slack]]
  }
  return -
}

proc driver_of {pin} {
  get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}

# hold buffers in a chain of single loads in front of any of the pins
proc buffers_in_front {pins} {
  set count 0
  foreach pin $pins {
    set load $pin
    while {1} {
      set driver [driver_of $load]
      if {[llength $driver] != 1 || [get_property $driver is_port]} break
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {![dict exists $::hold_buffers [get_full_name $cell]] || [llength $inputs] != 1} break
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      if {[llength $loads] != 1} break
      incr count
      set load $inputs
    }
  }
  return $count
}

set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend lanes [string map {\\ {}} [lindex [split [$inst getName] .] 0]]
  }
}
set lanes [lsort $lanes]
if {![llength $lanes]} {
  error "no carry-state macro in $::env(LAYOUT)"
}

set corner [lindex $corners 0]
set out [open $::env(SCHEDULE_REPORT) w]
puts $out "scheduled registers at $corner, functional paths, worst slack in ps"
puts $out [format "%-42s %8s %8s %8s %8s %8s" group "into" "into" "out of" "out of" "hold"]
puts $out [format "%-42s %8s %8s %8s %8s %8s" "" setup hold setup hold buffers]

# loop registers, each lane
foreach lane $lanes {
  set prefix [string map {\[ \\\[ \] \\\]} $lane]
  foreach {name pattern} [list u_r3.phase_q "$prefix.u_lane.u_r3.phase_q*" u_h2.level_q "$prefix.u_lane.u_h2.level_q*"] {
    set cells [registers_named $pattern]
    if {![llength $cells]} {
      error "$lane has no $name registers"
    }
    set pins [data_pins $cells]
    puts $out [format "%-42s %8s %8s %8s %8s %8d" "$lane.u_lane.$name" \
      [worst [list -to $pins]] [worst [list -path_delay min -to $pins]] \
      [worst [list -from $cells]] [worst [list -path_delay min -from $cells]] [buffers_in_front $pins]]
  }
}

# SRAM clock pins, by macro group
foreach {name pattern} {
  "lanes[*].u_lane.u_carry_ram.u_macro" "*u_lane.u_carry_ram.u_macro"
  "lanes[*].u_lane.u_symbol_ram.u_macro" "*u_lane.u_symbol_ram.u_macro"
  "lanes[*].u_readout_low.u_macro" "*u_readout_low.u_macro"
  "lanes[*].u_readout_high.u_macro" "*u_readout_high.u_macro"
  "u_mark_queue.u_queue_ram.u_macro" "u_mark_queue.u_queue_ram.u_macro"
} {
  set macros {}
  foreach cell [get_cells -quiet -filter "ref_name =~ [join $macro_masters { || ref_name =~ }]" *] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend macros $cell
    }
  }
  if {![llength $macros]} {
    error "no macro matches $name"
  }
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  puts $out [format "%-42s %8s %8s %8s %8s %8d" $name \
    [worst [list -to $inputs]] [worst [list -path_delay min -to $inputs]] \
    [worst [list -from $macros]] [worst [list -path_delay min -from $macros]] [buffers_in_front $inputs]]
}
close $out
puts "schedule report: $corner written to $::env(SCHEDULE_REPORT)"
