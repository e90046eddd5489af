# Macro clock gates: each one goes beside its macro's clock pin, just outside
# the halo on the pin's edge, so that the gated net is a short stub and the
# tree sees the gate where the pin is.
source flow/macro_gates.tcl
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set gate_gap [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]

set macro_gates [macro_gate_pins $block]
foreach {gate pin} $macro_gates {
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  set macro_box [[$pin getInst] getBBox]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]

  # the macro edge nearest the pin
  set sides [list \
    west [expr {$pin_x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $pin_x}] \
    south [expr {$pin_y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $pin_y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  switch $side {
    west  { set x [expr {[$macro_box xMin] - $gate_gap - $width}]; set y [expr {$pin_y - $height / 2}] }
    east  { set x [expr {[$macro_box xMax] + $gate_gap}]; set y [expr {$pin_y - $height / 2}] }
    south { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro_box yMin] - $gate_gap - $height}] }
    north { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro_box yMax] + $gate_gap}] }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
puts "macro gates: [expr {[llength $macro_gates] / 2}] placed beside their macros' clock pins"
