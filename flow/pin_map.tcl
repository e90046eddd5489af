# Every signal pin where the pin map puts it: port, layer and the shape's
# corners in um, as scripts/pin_map.py writes them from the layout that this
# one replaces.
set pin_rows [split [string trim [read [open $::env(PIN_MAP)]]] "\n"]
set tech [$db getTech]
set mapped 0
foreach row $pin_rows {
  if {[string match "#*" $row] || [string match "port,*" $row]} continue
  lassign [split $row ","] name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the pin map's $name is not a port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus LOCKED
  incr mapped
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$mapped != $signal_ports} {
  error "the pin map places $mapped pins, the design has $signal_ports signal ports"
}
puts "pins: $mapped placed from the pin map"
