# After eco/place_new.tcl, whose procedures it uses, the new flops join the
# frozen chains, each next to the nearest flop of its
# clock domain, so that a domain's chains still differ by one flop at most.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The pin to move off net so that the new flops come before pin: the start
# of the path of buffers and inverter pairs that serves pin alone. A repeater
# that also drives logic stays where it is, and the scan path then leaves it.
proc feed_pin {net pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set through [$pin getNet]
    if {$through eq $net} { return $pin }
    set driver [$through getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUFx|HB|INVx)} [[[$driver getInst] getMaster] getName]]} break
    set loads 0
    foreach other [$through getITerms] {
      if {![$other isOutputSignal]} { incr loads }
    }
    if {$loads != 1} { return $pin }
    set pin [[$driver getInst] findITerm A]
  }
  error "no path of repeaters from [$net getName] to [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# frozen chains, one line of the report each
set chains {}
set channel [open $::env(CHAINS)]
while {[gets $channel line] >= 0} {
  if {![regexp {"index": (\d+), "domain": "([^"]+)",.*"flops": \[(.*)\]} $line -> index domain names]} continue
  dict set chains $index [dict create domain $domain flops [lmap name [split $names ","] { string trim $name { "} }]]
}
close $channel

set by_name {}
set new_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  dict set by_name [plain_name $inst] $inst
  if {[dict exists $::eco_new_cells [$inst getName]]} {
    dict lappend new_flops [clock_port_of [[$inst findITerm CLK] getNet]] $inst
  }
}

# final lengths: balanced within a domain, no chain shorter than before
set additions {}
foreach domain [dict keys $new_flops] {
  set members [dict filter $chains script {index chain} { expr {[dict get $chain domain] eq $domain} }]
  if {![dict size $members]} { error "new flops on $domain, which has no chain" }
  set total [llength [dict get $new_flops $domain]]
  dict for {index chain} $members { incr total [llength [dict get $chain flops]] }
  set base [expr {$total / [dict size $members]}]
  set extra [expr {$total % [dict size $members]}]
  set order [lsort -integer -decreasing -index 1 [lmap index [dict keys $members] { list $index [llength [dict get $members $index flops]] }]]
  foreach item $order {
    lassign $item index length
    set final [expr {$base + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    if {$final < $length} { error "chain $index of $domain is already longer than $final flops" }
    dict set additions $index [expr {$final - $length}]
  }
}

# each new flop to the chain with room whose nearest flop is nearest
set joined {}
foreach domain [dict keys $new_flops] {
  foreach inst [dict get $new_flops $domain] {
    set here [centre_of $inst]
    set best ""
    dict for {index chain} $chains {
      if {[dict get $chain domain] ne $domain || [dict get $additions $index] == 0} continue
      set position -1
      foreach name [dict get $chain flops] {
        set gap [distance $here [centre_of [dict get $by_name $name]]]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $index $name] }
      }
    }
    lassign $best gap index name
    dict incr additions $index -1
    dict lappend joined $index [list $name $gap $inst]
  }
}

# splice: after each frozen flop, its new neighbours nearest first
set inserted 0
dict for {index items} $joined {
  set flops [dict get $chains $index flops]
  set after {}
  foreach item [lsort -integer -index 1 $items] {
    lassign $item name gap inst
    dict lappend after $name $inst
  }
  set order {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set name [lindex $flops $position]
    set previous [dict get $by_name $name]
    lappend order $name
    if {![dict exists $after $name]} continue

    # the pin that the frozen QN feeds towards the next SI or scan_out
    set output [[$previous findITerm QN] getNet]
    if {$position + 1 < [llength $flops]} {
      set next_pin [[dict get $by_name [lindex $flops $position+1]] findITerm SI]
    } else {
      set next_pin [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
      set next_pin [$next_pin findITerm A]
    }
    set feed [feed_pin $output $next_pin]
    foreach inst [dict get $after $name] {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $output
      set output [[$inst findITerm QN] getNet]
      lappend order [plain_name $inst]
      incr inserted
    }
    $feed disconnect
    $feed connect $output
  }
  dict set chains $index flops $order
}
puts "scan: $inserted new flops joined the frozen chains"

# the chains as the shift simulation and the floorplan check read them
set report [open $::env(RESULTS)/reports/chains.json w]
puts $report "\{\"chains\": \["
set separator ""
dict for {index chain} [lsort -stride 2 -integer $chains] {
  set members [dict get $chain flops]
  set points [list [pin_centre "scan_in\[$index\]"]]
  foreach name $members { lappend points [centre_of [dict get $by_name $name]] }
  lappend points [pin_centre "scan_out\[$index\]"]
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] { incr wire [distance $from $to] }
  set names [join [lmap name $members { format {"%s"} $name }] ", "]
  puts $report [format {%s  {"index": %d, "domain": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "wire_um": %.1f, "flops": [%s]}} \
    $separator $index [dict get $chain domain] $index $index [llength $members] [expr {double($wire) / $dbu}] $names]
  set separator ","
  puts "scan: chain $index ([dict get $chain domain]) has [llength $members] flops"
}
puts $report "\]\}"
close $report
