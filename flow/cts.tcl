source flow/setup.tcl
read_db $::env(PLACED)
set ::scan_en_free 1
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

# The platform's clock wire is far more resistive than M5, where the tree
# is routed, so the tree would come out slower than it is.
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*}

# The kit's delay cells set the clock offsets below, and pad hold in less
# area than chains of buffers.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# clock trees
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -max_skew $::env(CLOCK_MAX_SKEW)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup from scan_en is not timed here. It is static in functional mode, and
# the shift mode times it at 100 MHz, where it has the whole period.
set_false_path -setup -from [get_ports scan_en]

# clock and arrival at the slow corner, in ps from the clock edge
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  list $clock [expr {($early + $late) / 2.0}]
}

# a net whose driver or sinks break the slew or capacitance limits
proc overloaded {net} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[string first "\n[string map {\\ {}} [get_full_name $pin]] " "\n$text"] >= 0} {
      return 1
    }
  }
  return 0
}

# Moves a clock pin up the tree, net by net toward the root, and leaves it on
# the net where the sink arrives nearest the target at the slow corner. Gives
# that net and the miss.
proc climb {pin sink target} {
  set net [get_full_name [get_nets -of_objects $pin]]
  set best [list $net [expr {abs([lindex [arrival $sink] 1] - $target)}]]
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$driver eq ""} break
    set upper [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    if {[llength $upper] != 1} break
    disconnect_pin $net $pin
    set net [get_full_name $upper]
    connect_pin $net $pin
    estimate_parasitics -placement

    # A weak cell near the root, such as clk_cfg's balance cell, cannot take
    # another load, so the walk ends below the net that it would overload.
    if {[overloaded $net]} break
    set miss [expr {abs([lindex [arrival $sink] 1] - $target)}]
    if {$miss < [lindex $best 1]} {
      set best [list $net $miss]
    }
  }
  disconnect_pin $net $pin
  connect_pin [lindex $best 0] $pin
  estimate_parasitics -placement
  return $best
}

proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# the schedule: instance name with * for any text, offset in ps, reason
set schedule {}
set rows [split [string trim [read [open $::env(SKEW_SCHEDULE)]]] "\n"]
foreach row [lrange $rows 1 end] {
  lassign [split $row ","] pattern offset
  lappend schedule $pattern $offset
}

proc scheduled_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet [string map {[ \\[ ] \\]} $pattern]] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lindex [split [get_full_name $pin] /] end] in {CLK clk wclk rclk}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc unscheduled_arrivals {clock} {
  set times {}
  foreach pin [clock_sinks $clock] {
    if {![dict exists $::scheduled [get_full_name $pin]]} {
      lappend times [lindex [arrival $pin] 1]
    }
  }
  lsort -real $times
}

proc report_tree {file} {
  set out [open $file w]
  set means {}
  foreach clock {clk_core clk_cfg clk_rd} {
    set times [unscheduled_arrivals $clock]
    dict set means $clock [mean $times]
    puts $out [format "%-8s %5d registers, insertion mean %6.1f ps, %6.1f to %6.1f ps, skew %5.1f ps" $clock \
      [llength $times] [mean $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  foreach {pattern offset} $::schedule {
    foreach pin [scheduled_pins $pattern] {
      lassign [arrival $pin] clock time
      puts $out [format "%-64s offset %+5.1f ps, arrives %+6.1f ps from the %s mean" [get_full_name $pin] $offset \
        [expr {$time - [dict get $means $clock]}] $clock]
    }
  }
  close $out
}

# clk_cfg is built to clk_core's mean insertion, so that the paths between
# the two see no more skew than a clock within itself. The tree builder
# balances each clock alone, so delay cells go in at clk_cfg's root.
set delay_cells $::env(SCHEDULE_DELAY_CELLS)
proc mean_arrival {clock} {
  mean [lmap pin [clock_sinks $clock] {lindex [arrival $pin] 1}]
}
set target [mean_arrival clk_core]
for {set added 0} {$added < 4 && $target - [mean_arrival clk_cfg] > $::env(CLOCK_BALANCE)} {incr added} {
  insert_buffer -buffer_cell [lindex $delay_cells 0] -net clk_cfg -buffer_name clk_cfg_balance_$added \
    -net_name clk_cfg_balance_net_$added
  set cell [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets clk_cfg] -filter "direction == input"]]]
  set best ""
  foreach master $delay_cells {
    replace_cell $cell $master
    estimate_parasitics -placement
    set miss [expr {abs($target - [mean_arrival clk_cfg])}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $master $miss]
    }
  }
  replace_cell $cell [lindex $best 0]
  set_dont_touch $cell
  estimate_parasitics -placement
  puts [format "balance: %s at the clk_cfg root, %.1f ps from the clk_core mean" [lindex $best 0] [lindex $best 1]]
}

# scheduled clock pins
set scheduled {}
foreach {pattern offset} $schedule {
  set pins [scheduled_pins $pattern]
  if {![llength $pins]} {
    error "the schedule's $pattern matches no clock pin"
  }
  foreach pin $pins {
    dict set scheduled [get_full_name $pin] $offset
  }
}
report_tree $reports/tree.txt

# Each scheduled group gets a delay cell ahead of its clock pins on every
# leaf net that it shares, sized to the offset at the slow corner. A buffer
# after the delay cell keeps the edge at the registers sharp. Groups at 0
# stay on the tree.
set made 0
foreach {pattern offset} $schedule {
  if {$offset == 0} continue

  # An early group takes no delay cell. Each pin moves up the tree, net by
  # net toward the root, to the net where its arrival comes nearest the
  # offset at the slow corner.
  if {$offset < 0} {
    foreach pin [scheduled_pins $pattern] {
      lassign [arrival $pin] clock
      set target [expr {[mean [unscheduled_arrivals $clock]] + $offset}]
      set best [climb $pin $pin $target]
      puts [format "schedule: %s on %s, %.1f ps from its offset" [get_full_name $pin] [lindex $best 0] [lindex $best 1]]
    }
    continue
  }

  set nets {}
  foreach pin [scheduled_pins $pattern] {
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net loads} $nets {
    set clock [lindex [arrival [lindex $loads 0]] 0]
    set target [expr {[mean [unscheduled_arrivals $clock]] + $offset}]
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $loads \
      -buffer_name schedule_$made -net_name schedule_net_$made
    set cell [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
    insert_buffer -buffer_cell $::env(SCHEDULE_DRIVER) -load_pins $loads \
      -buffer_name schedule_driver_$made -net_name schedule_drive_net_$made]
    set best ""
    foreach master $delay_cells {
      replace_cell $cell $master
      estimate_parasitics -placement
      set miss [expr {abs([mean [lmap pin $loads {lindex [arrival $pin] 1}]] - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $master $miss]
      }
    }
    replace_cell $cell [lindex $best 0]
    set_dont_touch $cell
    set_dont_touch [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
    incr made
    puts [format "schedule: %s on %d clock pins of %s, %.1f ps from its offset" [lindex $best 0] [llength $loads] $net [lindex $best 1]]
  }
}

# Each macro clock pin sits behind its own gate, one cell deeper than the
# registers, so the gate's clock pin moves up the tree, net by net toward the
# root, to the net where the macro pin arrives nearest its clock's mean.
if {[info exists ::env(MACRO_GATE_REACH)] && $::env(MACRO_GATE_REACH) ne ""} {
  source flow/macro_gates.tcl
  foreach {gate macro_pin} [macro_gate_pins $block] {
    set pin [get_pins [$gate getName]/CLK]
    set sink [get_pins "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"]
    lassign [arrival $sink] clock
    set target [mean [unscheduled_arrivals $clock]]
    set best [climb $pin $sink $target]
    puts [format "macro gate: %s on %s, its macro pin %.1f ps from the %s mean" [$gate getName] [lindex $best 0] [lindex $best 1] $clock]
  }
}
estimate_parasitics -placement
report_tree $reports/schedule.txt

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before [lmap inst [$block getInsts] {$inst getName}]
# cells that hold repair leaves out, where a configuration names them
if {[info exists ::env(HOLD_DONT_USE)] && $::env(HOLD_DONT_USE) ne ""} {
  set_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set existing [dict create {*}[concat {*}[lmap name $before {list $name 1}]]]
set hold_buffers [open $reports/hold_buffers.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    puts $hold_buffers [$inst getName]
  }
}
close $hold_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree $reports/repaired_tree.txt

source flow/report_slack.tcl

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
