# Each macro clock gate's distance from its macro's clock pin, pin to pin,
# after legalization; a gate farther than MACRO_GATE_REACH stops the step.
proc report_macro_gates {block file} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set out [open $file w]
  set far {}
  set count 0
  foreach {gate pin} [macro_gate_pins $block] {
    lassign [box_centre [[$gate findITerm GCLK] getBBox]] gate_x gate_y
    lassign [box_centre [$pin getBBox]] pin_x pin_y
    set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]
    puts $out [format "%-48s %-40s %6.2f um" [$gate getName] "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $distance]
    if {$distance > $::env(MACRO_GATE_REACH)} {
      lappend far [$gate getName]
    }
    incr count
  }
  close $out
  if {[llength $far]} {
    error "macro gates farther than $::env(MACRO_GATE_REACH) um from their clock pins: $far"
  }
  puts "macro gates: $count within $::env(MACRO_GATE_REACH) um of their clock pins"
}
