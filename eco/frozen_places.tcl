# Taking on the netlist lets the layout tool shift frozen cells a few sites
# to make room for new ones. Frozen cells go back where release 1.0 placed
# them, and the new cells are legalised around them afterwards.
proc record_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc restore_places {block places} {
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    lassign [dict get $places $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x == $x && $now_y == $y && [$inst getOrient] eq $orient} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    dict set restored $name 1
  }
  puts "eco: [dict size $restored] frozen cells back where they stood"
  return $restored
}
