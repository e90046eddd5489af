source flow/setup.tcl
read_def $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# parasitics: extracted where given, else estimated from the placement
set scenes [lmap scene [sta::scenes] {$scene name}]
set slow [expr {[llength $scenes] > 1 ? [list -corner ss] : {}}]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef {*}$slow $::env(SPEF)
  if {"ff" in $scenes} {
    if {![info exists ::env(SPEF_FF)] || $::env(SPEF_FF) eq ""} {
      error "the fast corner is loaded, but no SPEF_FF is given beside SPEF"
    }
    read_spef -corner ff $::env(SPEF_FF)
  }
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
proc rising_arrivals {pin scene} {
  set options [expr {$scene eq "default" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
  set found {}
  foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [format %.1f [expr {($early + $late) / 2.0}]]
  }
  return $found
}

# one arrival column for each corner that setup.tcl loaded
set columns {instance pin kind clock}
foreach corner $corners {
  lappend columns arrival_[string tolower $corner]_ps
}
set out [open $::env(ARRIVALS) w]
puts $out [join $columns \t]
set rows 0
foreach {pin kind} $sinks {
  set instance [get_full_name [get_cells -of_objects $pin]]
  set name [get_property $pin name]
  set by_scene [lmap scene $scenes {rising_arrivals $pin $scene}]
  set clocks [lsort -unique [concat {*}[lmap found $by_scene {dict keys $found}]]]
  # a sink that no clock reaches still gets a line, so the check sees it
  if {![llength $clocks]} {
    puts $out [join [list $instance $name $kind - {*}[lrepeat [llength $scenes] -]] \t]
    incr rows
    continue
  }
  foreach clock $clocks {
    set times [lmap found $by_scene {expr {[dict exists $found $clock] ? [dict get $found $clock] : "-"}}]
    puts $out [join [list $instance $name $kind $clock {*}$times] \t]
    incr rows
  }
}
close $out
puts "clock report: $rows sink lines in $::env(ARRIVALS), corners [join $scenes {, }]"
