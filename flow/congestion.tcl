source flow/setup.tcl
read_db $::env(PLACED)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set adjustment 0.25
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $adjustment

global_route -verbose -allow_congestion -congestion_report_file $::env(RESULTS)/congestion.rpt
report_wire_length -global_route -summary > $::env(RESULTS)/wire_length.txt
write_guides $::env(RESULTS)/guides.txt

# Track use in a strip along each carry-state macro's pin edge, where its
# lane's swap and write-back registers meet the macro's 512 data pins. A guide
# that spans more than one gcell stands for one track along its length.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set strip [expr {round($::env(LANE_STRIP) * $dbu)}]
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set window [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  } else {
    set window [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  }
  dict set windows [string map {\\ ""} [$inst getName]] $window
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    dict set layers [$layer getName] [list [$layer getDirection] [$layer getPitch]]
  }
}

set demand {}
set channel [open $::env(RESULTS)/guides.txt]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x0 y0 x1 y1 layer
  if {![dict exists $layers $layer]} continue
  set horizontal [expr {[lindex [dict get $layers $layer] 0] eq "HORIZONTAL"}]
  if {$horizontal ? ($x1 - $x0 <= $y1 - $y0) : ($y1 - $y0 <= $x1 - $x0)} continue
  dict for {name window} $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$horizontal} {
      if {($y0 + $y1) / 2 < $wy0 || ($y0 + $y1) / 2 >= $wy1} continue
      set overlap [expr {min($x1, $wx1) - max($x0, $wx0)}]
    } else {
      if {($x0 + $x1) / 2 < $wx0 || ($x0 + $x1) / 2 >= $wx1} continue
      set overlap [expr {min($y1, $wy1) - max($y0, $wy0)}]
    }
    if {$overlap > 0} { dict incr demand "$name $layer" $overlap }
  }
}
close $channel

set report [open $::env(RESULTS)/pin_edges.txt w]
dict for {name window} $windows {
  lassign $window wx0 wy0 wx1 wy1
  set line [format "%s, strip (%.1f %.1f) (%.1f %.1f) um:" $name \
    [expr {$wx0 / double($dbu)}] [expr {$wy0 / double($dbu)}] [expr {$wx1 / double($dbu)}] [expr {$wy1 / double($dbu)}]]
  dict for {layer rule} $layers {
    lassign $rule direction pitch
    set width [expr {$wx1 - $wx0}]
    set height [expr {$wy1 - $wy0}]
    set tracks [expr {$direction eq "HORIZONTAL" ? $height / $pitch : $width / $pitch}]
    set run [expr {$direction eq "HORIZONTAL" ? $width : $height}]
    set used [expr {[dict exists $demand "$name $layer"] ? [dict get $demand "$name $layer"] : 0}]
    append line [format " %s %.0f%%" $layer [expr {100.0 * $used / ($tracks * $run * (1 - $adjustment))}]]
  }
  puts $report $line
}
close $report
