source flow/setup.tcl
read_def $::env(LAYOUT)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[llength $corners] != 1} {
  error "the offset report takes one corner, not $corners"
}
read_spef $::env(SPEF)

set hold_buffers {}
foreach name [split [string trim [read [open $::env(HOLD_BUFFERS)]]] "\n"] {
  dict set hold_buffers $name 1
}

# lanes, by their carry-state macros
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

# register groups of each lane
set registers [all_registers -cells]
set macros [get_cells -quiet -filter "ref_name =~ [join $macro_masters { || ref_name =~ }]" *]
set phase_clocks {}
foreach lane $lanes {
  set prefix [string map {\[ \\\[ \] \\\]} $lane]
  set phase {}
  set stage {}
  set others {}
  foreach cell $registers {
    set name [get_full_name $cell]
    if {[string match $prefix.u_lane.u_r3.phase_q* $name]} {
      lappend phase $cell
    } elseif {[string match $prefix.u_lane.u_h2.* $name]} {
      lappend stage $cell
    } else {
      lappend others $cell
    }
  }
  if {![llength $phase] || ![llength $stage]} {
    error "$lane has no R3 phase or no H2 registers"
  }
  dict set groups $lane phase $phase
  dict set groups $lane h2 $stage
  dict set groups $lane others [concat $others $macros [all_inputs]]
  dict set groups $lane data [get_pins -of_objects $phase -filter "name == D"]
  foreach pin [get_pins -of_objects $phase -filter "name == CLK"] {
    dict set phase_clocks [get_full_name $pin] $lane
  }
}

proc driver_of {pin} {
  get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}

proc loads_of {pin} {
  get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"
}

proc instance_of {name} {
  lindex [split $name /] 0
}

proc one_input {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  expr {[llength $inputs] == 1 ? $inputs : ""}
}

# Clock chains: from each phase clock pin up through the cells whose output
# serves only phase clock pins and the chain itself. The last cell's input is
# the tap on the tree's leaf net.
set chain_inputs {}
set chains {}
set chain_cells {}
foreach {name lane} $phase_clocks {
  set pin [get_pins $name]
  set cells {}
  while {1} {
    set driver [driver_of $pin]
    if {[llength $driver] != 1 || [get_property $driver is_port]} break
    set inside 1
    foreach load [loads_of $driver] {
      set load_name [get_full_name $load]
      if {![dict exists $phase_clocks $load_name] && ![dict exists $chain_inputs $load_name]} {
        set inside 0
      }
    }
    set input [one_input [get_cells -of_objects $driver]]
    if {!$inside || $input eq ""} break
    dict set chain_inputs [get_full_name $input] 1
    lappend cells [get_full_name [get_cells -of_objects $driver]]
    set pin $input
  }
  if {![llength $cells]} {
    error "$name hangs on the tree's leaf net, with no offset cell ahead of it"
  }
  dict lappend chains [get_full_name $pin] $name
  dict set chain_cells [get_full_name $pin] [lreverse $cells]
}

# clock arrival of the rising edge, midway between early and late
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set times {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
  if {![dict exists $phase_clocks [get_full_name $pin]] && ![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend times [arrival $pin]
  }
}
set clock_mean [mean $times]

proc phase_arrivals {tap} {
  lmap name [dict get $::chains $tap] {expr {[arrival [get_pins $name]] - $::clock_mean}}
}

# what the leaf would carry in place of the tap, in fF, and its driver's
# delay on it from the driver's own rising table
proc extra_load {tap} {
  set phase_net [get_full_name [get_nets -of_objects [get_pins [lindex [dict get $::chains $tap] 0]]]]
  with_output_to_variable text {report_net -digits 3 $phase_net}
  regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high
  set added [expr {($low + $high) / 2.0}]
  with_output_to_variable text {report_net -digits 3 [get_full_name [get_nets -of_objects [get_pins $tap]]]}
  set load $added
  foreach line [split $text "\n"] {
    if {[string first " $tap input " $line] == 0 && [regexp {\) ([0-9.]+)-([0-9.]+) } $line -> low high]} {
      set load [expr {$added - ($low + $high) / 2.0}]
    }
  }

  set driver [driver_of [get_pins $tap]]
  with_output_to_variable text {report_dcalc -from [one_input [get_cells -of_objects $driver]] -to $driver -digits 3}
  set number {([0-9.]+)}
  if {![regexp "\\|\\s+$number\\s+$number\\s*\\n\[-v \]+\\n$number \\| $number\\s+$number\\s*\\n$number \\| $number\\s+$number" \
      $text -> load_1 load_2 - delay_11 delay_12 - delay_21 delay_22]} {
    return [list $load ""]
  }
  set slope [expr {($delay_12 - $delay_11 + $delay_22 - $delay_21) / 2.0 / ($load_2 - $load_1)}]
  list $load [expr {$slope * $load}]
}

# cell delay of the listed hold buffers along a path
proc hold_delay {path} {
  set total 0.0
  set last {"" 0}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    set cell [instance_of $name]
    if {[dict exists $::hold_buffers $cell] && $cell eq [instance_of [lindex $last 0]]} {
      set total [expr {$total + $time - [lindex $last 1]}]
    }
    set last [list $name $time]
  }
  return $total
}

# Worst path of a kind, leaving out the endpoints in skip and the scan ends,
# as slack, startpoint, endpoint and hold-buffer delay. The path itself is
# read at once, since the next search frees it.
proc worst {delay from {to {}} {skip {}}} {
  set range [expr {[llength $to] ? [list -to $to] : {}}]
  foreach path [find_timing_paths -path_delay $delay -from $from {*}$range -group_path_count 500 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $skip $end] || [string match scan_out* $end] || [string match */SI $end]} continue
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $end [hold_delay $path]]
  }
  return {"" "" "" ""}
}

proc measure {lane} {
  set phase [dict get $::groups $lane phase]
  set data [dict get $::groups $lane data]
  set loop_ends {}
  foreach pin $data {
    dict set loop_ends [get_full_name $pin] 1
  }
  set found {}
  foreach delay {max min} {
    dict set found into_h2 $delay [worst $delay [dict get $::groups $lane h2] $data]
    dict set found into_others $delay [worst $delay [dict get $::groups $lane others] $data]
    dict set found loop $delay [worst $delay $phase $data]
    dict set found out $delay [worst $delay $phase {} $loop_ends]
  }
  return $found
}

proc zero_delay {cell} {
  set input [one_input $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set_assigned_delay -cell -from $input -to $output 0
  set_assigned_delay -net -from $output -to [loads_of $output] 0
}

# as built
foreach lane $lanes {
  dict set results built $lane [measure $lane]
}
foreach tap [dict keys $chains] {
  dict set arrivals built $tap [phase_arrivals $tap]
  dict set chain_delays $tap [expr {[mean [phase_arrivals $tap]] + $clock_mean - [arrival [get_pins $tap]]}]
  dict set loads $tap [extra_load $tap]
}

# The offset is taken out by giving the chain's cells and the wires after
# them zero delay, so the phase registers are clocked when the leaf net
# reaches the tap. That is exact for the tree as built but for the load. The
# leaf's driver still sees the tap pin, not the registers' clock pins and
# their wire, so every sink of that leaf runs early by the driver's delay on
# the difference, which the report gives for each chain.
foreach {tap cells} $chain_cells {
  foreach cell $cells {
    zero_delay [get_cells $cell]
  }
}
foreach lane $lanes {
  dict set results offset_out $lane [measure $lane]
}
foreach tap [dict keys $chains] {
  dict set arrivals offset_out $tap [phase_arrivals $tap]
}

# Hold repair put buffers in front of the phase registers, and they stay in
# the data paths above. The third set of figures also gives zero delay to
# every listed hold buffer that drives a phase D pin, or another such buffer,
# alone. Its hold slack at FF shows whether a layout without the offset would
# still need them.
set front {}
foreach lane $lanes {
  dict set front $lane 0
  foreach pin [dict get $groups $lane data] {
    set load $pin
    while {1} {
      set driver [driver_of $load]
      if {[llength $driver] != 1 || [get_property $driver is_port]} break
      set cell [get_cells -of_objects $driver]
      if {![dict exists $hold_buffers [get_full_name $cell]] || [llength [loads_of $driver]] != 1 || [one_input $cell] eq ""} break
      zero_delay $cell
      dict incr front $lane
      set load [one_input $cell]
    }
  }
}
foreach lane $lanes {
  dict set results buffers_out $lane [measure $lane]
}

# report
set corner [lindex $corners 0]
set out [open $::env(OFFSETS) w]
puts $out "R3 phase offsets at $corner, parasitics from $::env(SPEF)"
puts $out [format "clk_core mean %.1f ps over %d registers outside the phase groups" $clock_mean [llength $times]]
puts $out ""
puts $out "clock chains: the chain's delay, the phase registers' clock from the clk_core mean as built and with the"
puts $out "offset out, and what the leaf would carry in their place with its driver's delay on it"
puts $out [format "%-10s %-28s %-40s %5s %6s  %-15s %-15s %5s %5s" lane tap cells sinks delay "built" "offset out" fF ps]
foreach {tap cells} $chain_cells {
  set lane [dict get $phase_clocks [lindex [dict get $chains $tap] 0]]
  set masters [join [lmap cell $cells {get_property [get_cells $cell] ref_name}] " "]
  set spans {}
  foreach set {built offset_out} {
    set values [lsort -real [dict get $arrivals $set $tap]]
    lappend spans [format "%+.1f to %+.1f" [lindex $values 0] [lindex $values end]]
  }
  lassign [dict get $loads $tap] load load_delay
  puts $out [format "%-10s %-28s %-40s %5d %6.1f  %-15s %-15s %5.2f %5s" $lane $tap $masters [llength [dict get $chains $tap]] \
    [dict get $chain_delays $tap] {*}$spans $load [expr {$load_delay eq "" ? "-" : [format %.1f $load_delay]}]]
}
puts $out ""

set names {
  into_h2 "into R3 from H2"
  into_others "into R3 from elsewhere"
  loop "R3 to R3"
  out "out of R3"
}
puts $out "worst slack in ps: as built, with the offset out, and also without the hold buffers in front of the phase registers"
puts $out [format "%-10s %-24s %8s %8s %8s   %8s %8s %8s" lane paths "setup" "no offs" "no buf" "hold" "no offs" "no buf"]
foreach lane $lanes {
  foreach {key name} $names {
    set line [format "%-10s %-24s" $lane $name]
    foreach delay {max min} {
      append line " "
      foreach set {built offset_out buffers_out} {
        set slack [lindex [dict get $results $set $lane $key $delay] 0]
        append line [format " %8s" [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
      }
    }
    puts $out $line
  }
}
puts $out ""

puts $out "worst setup paths as built, with the cell delay of hold buffers on each"
foreach lane $lanes {
  foreach {key name} $names {
    lassign [dict get $results built $lane $key max] slack start end buffers
    if {$slack eq ""} {
      puts $out [format "%-10s %-24s no timed path" $lane $name]
      continue
    }
    puts $out [format "%-10s %-24s %6.1f ps hold buffers  %s -> %s" $lane $name $buffers $start $end]
  }
}
puts $out ""

puts $out "setup slack that the offset gives, as built against offset out"
foreach lane $lanes {
  set into {}
  foreach set {built offset_out} {
    set slacks [lmap key {into_h2 into_others} {lindex [dict get $results $set $lane $key max] 0}]
    lappend into [tcl::mathfunc::min {*}$slacks]
  }
  set from [lmap set {built offset_out} {lindex [dict get $results $set $lane out max] 0}]
  puts $out [format "%-10s into the loop %+6.1f ps (%.1f against %.1f), out of it %+6.1f ps (%.1f against %.1f), %d hold buffers in front" \
    $lane [expr {[lindex $into 0] - [lindex $into 1]}] {*}$into [expr {[lindex $from 0] - [lindex $from 1]}] {*}$from [dict get $front $lane]]
}
close $out
puts "offset report: $::env(OFFSETS), corner $corner"
