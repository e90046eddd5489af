source flow/setup.tcl
read_def $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# One corner a session, as the timing views are written. Parasitics are
# extracted where given, else estimated from the placement.
if {[llength $corners] != 1} {
  error "the clock report takes one corner, not $corners"
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  # clock wires priced on the layer that the tree is routed on, as in the tree step
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  estimate_parasitics -placement
}

# sinks: register clock pins and every clock pin of a macro
set macros [get_cells -quiet -filter "ref_name =~ [join $macro_masters { || ref_name =~ }]" *]
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
    lappend sinks $pin register
  }
}
foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    lappend sinks $pin macro
  }
}

# Each arrival is the rising edge's, midway between the early and the late
# figure, so the OCV derates cancel as in the port budgets.
proc rising_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [format %.1f [expr {($early + $late) / 2.0}]]
  }
  return $found
}

set out [open $::env(ARRIVALS) w]
puts $out [join [list instance pin kind clock arrival_[string tolower $corners]_ps] \t]
set rows 0
foreach {pin kind} $sinks {
  set instance [get_full_name [get_cells -of_objects $pin]]
  set name [get_property $pin name]
  set found [rising_arrivals $pin]
  # a sink that no clock reaches still gets a line, so the check sees it
  if {![dict size $found]} {
    puts $out [join [list $instance $name $kind - -] \t]
    incr rows
    continue
  }
  dict for {clock time} $found {
    puts $out [join [list $instance $name $kind $clock $time] \t]
    incr rows
  }
}
close $out
puts "clock report: $rows sink lines in $::env(ARRIVALS), corner $corners"
