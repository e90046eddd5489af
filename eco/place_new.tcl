# Input registers of a spare channel and new clock gates go to their places
# before the new cells are legalised. Frozen cells stay where they are.
set block [ord::get_db_block]
set new_cells [lmap name [dict keys $::eco_new_cells] { $block findInst $name }]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock port of a net, back through clock gates and buffers
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICGx* { set net [[$inst findITerm CLK] getNet] }
      BUFx* - HB* - CKINV* - INVx* { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  return ""
}

proc place_at {inst point} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
  $inst setPlacementStatus PLACED
}

# Input registers of a spare channel feed every lane, so they stand in a
# block in the gap between readout pairs nearest their pins, just above the
# readout macros. Lower in the gap their wires crowd the rows under the
# lanes' own logic, whose routes then detour (runs/, record 018).
set core [$block getCoreArea]
set pairs {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] || ![regexp {lanes\\?\[(\d+)\\?\]\.u_readout_} [$inst getName] -> lane]} continue
  set box [$inst getBBox]
  dict lappend pairs $lane [$box xMin] [$box xMax]
  set macro_top [$box yMax]
}
set gaps {}
set lanes [lsort -integer [dict keys $pairs]]
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  lappend gaps [list [tcl::mathfunc::max {*}[dict get $pairs $west]] [tcl::mathfunc::min {*}[dict get $pairs $east]]]
}

set by_gap {}
foreach inst $new_cells {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  set ports [[[$inst findITerm D] getNet] getBTerms]
  if {[llength $ports] != 1} continue
  set box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach gap $gaps {
    lassign $gap from to
    set away [expr {$x < $from ? $from - $x : ($x > $to ? $x - $to : 0)}]
    if {$best eq "" || $away < [lindex $best 0]} { set best [list $away $gap] }
  }
  dict lappend by_gap [lindex $best 1] [list $x $inst]
}

# eight to a row, every other row, in the order of their pins, from the
# second row above the readout macros
set moved 0
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
dict for {gap members} $by_gap {
  lassign $gap from to
  set centre [expr {($from + $to) / 2}]
  set step [expr {($to - $from) / 10}]
  set index 0
  foreach member [lsort -integer -index 0 $members] {
    set inst [lindex $member 1]
    set column [expr {$index % 8}]
    set row [expr {$index / 8}]
    place_at $inst [list [expr {$centre + int(($column - 3.5) * $step)}] [expr {$macro_top + (2 * $row + 2) * $row_height}]]
    incr index
    incr moved
  }
}

# clock gates: at the middle of their registers
set gates 0
foreach inst $new_cells {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set points [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] eq $inst} continue
    centre_of [$load getInst]
  }]
  set x [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points]}]
  set y [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points]}]
  place_at $inst [list $x $y]
  incr gates
}
puts "eco: $moved input registers placed between readout pairs, $gates clock gates at their registers"

