set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set clocks {}
set chain_of_clock {}
foreach {clock span} $::env(SCAN_CHAINS) {
  lassign [split $span -] first last
  if {$last eq ""} { set last $first }
  lappend clocks $clock
  dict set chain_of_clock $clock [list $first $last]
}

# committed split: every index from 0 to 31 exactly once, in ranges
set indices {}
foreach clock $clocks {
  lassign [dict get $chain_of_clock $clock] first last
  for {set index $first} {$index <= $last} {incr index} { lappend indices $index }
}
set chain_count 0
set expected {}
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  lappend expected $chain_count
  incr chain_count
}
if {[lsort -integer $indices] ne $expected} {
  error "SCAN_CHAINS ($::env(SCAN_CHAINS)) does not cover scan_in\[0\] to scan_in\[[expr {$chain_count - 1}]\] once each"
}

# clock port of a net, back through clock gates and buffers
proc clock_port_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICGx* { set net [[$inst findITerm CLK] getNet] }
      BUFx* - HB* { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  return ""
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain, each still on its placeholder
set flops {}
foreach clock $clocks { dict set flops $clock {} }
set port_of_net {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL" || [[$inst findITerm SI] getNet] ne $output} {
    error "[plain_name $inst] does not take SI from its own QN, so it is not a placeholder"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $port_of_net $clock_net]} {
    dict set port_of_net $clock_net [clock_port_of $clock_net]
  }
  set clock [dict get $port_of_net $clock_net]
  if {![dict exists $flops $clock]} {
    error "[plain_name $inst] is clocked from '$clock', which SCAN_CHAINS does not name"
  }
  dict lappend flops $clock $inst
}

# Chains for each domain in proportion to its flops, at least one each,
# by largest remainder. The committed split must equal it.
set total 0
foreach clock $clocks { incr total [llength [dict get $flops $clock]] }
set shares {}
set remainders {}
foreach clock $clocks {
  set quota [expr {double($chain_count) * [llength [dict get $flops $clock]] / $total}]
  dict set shares $clock [expr {max(1, int($quota))}]
  dict set remainders $clock [expr {$quota - [dict get $shares $clock]}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] < $chain_count} {
  set clock [lindex [lsort -stride 2 -index 1 -real -decreasing $remainders] 0]
  dict incr shares $clock
  dict set remainders $clock [expr {[dict get $remainders $clock] - 1}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] > $chain_count} {
  set candidates [dict filter $remainders script {clock remainder} { expr {[dict get $shares $clock] > 1} }]
  set clock [lindex [lsort -stride 2 -index 1 -real $candidates] 0]
  dict incr shares $clock -1
  dict set remainders $clock [expr {[dict get $remainders $clock] + 1}]
}
set misfits {}
foreach clock $clocks {
  lassign [dict get $chain_of_clock $clock] first last
  set flop_count [llength [dict get $flops $clock]]
  puts "scan: $clock has $flop_count scan flops and [dict get $shares $clock] chains by proportion; scan_in\[$first\] to scan_in\[$last\] are committed"
  if {$last - $first + 1 != [dict get $shares $clock]} {
    lappend misfits "$clock has [expr {$last - $first + 1}] chains, not [dict get $shares $clock]"
  }
}
if {[llength $misfits]} {
  error "SCAN_CHAINS no longer fits the netlist: [join $misfits {, }]"
}

# A synchronizer's first stage or a pin reset register samples an
# asynchronous input. It stays inside a chain, so that it drives no scan_out
# port and no scan_in port drives it directly.
proc mid_chain_only {inst} {
  set name [plain_name $inst]
  expr {[string match *.stage1_q* $name] || [string match u_rst_*_pin.* $name]}
}

proc move_to_ends {chain} {
  set allowed [lsearch -all -not [lmap inst $chain { mid_chain_only $inst }] 1]
  if {[llength $allowed] < 2} {
    error "a chain of [llength $chain] flops has fewer than two that may start or end it"
  }
  set head [lindex $allowed 0]
  set tail [lindex $allowed end]
  set middle [lreplace $chain $tail $tail]
  set middle [lreplace $middle $head $head]
  concat [list [lindex $chain $head]] $middle [list [lindex $chain $tail]]
}

# Each domain's flops are cut by height into strips of balanced count, one a
# chain. A chain runs west to east in columns, up and down in turn, so that
# it starts near the west edge's scan_in pins and ends near the east edge's
# scan_out pins.
set chains {}
foreach clock $clocks {
  lassign [dict get $chain_of_clock $clock] first last
  set strips [expr {$last - $first + 1}]
  set placed [lmap inst [dict get $flops $clock] { list $inst {*}[centre_of $inst] }]
  set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
  set count [llength $placed]
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set length [expr {$count / $strips + ($strip < $count % $strips ? 1 : 0)}]
    set members [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length

    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set column [expr {max($dbu, int(sqrt(3.0 * $width * $height / $length)))}]
    set west [tcl::mathfunc::min {*}$xs]
    set keyed [lmap member $members {
      lassign $member inst x y
      set index [expr {($x - $west) / $column}]
      list $inst $index [expr {$index % 2 ? -$y : $y}]
    }]
    set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]
    dict set chains [expr {$first + $strip}] [list $clock [move_to_ends $ordered]]
  }
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set ties_freed {}
dict for {index chain} $chains {
  lassign $chain clock members
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the port keeps the buffer that synthesis gave it, which now takes the
  # last QN instead of the constant
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set constant [$buffer_input getNet]
  set tie [$constant getFirstOutput]
  if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "scan_out\[$index\] does not carry a tied constant, so it may already be stitched"
  }
  $buffer_input disconnect
  $buffer_input connect $previous
  dict set ties_freed [$constant getName] $constant
}
dict for {name constant} $ties_freed {
  if {[llength [$constant getITerms]] == 1} {
    odb::dbInst_destroy [[$constant getFirstOutput] getInst]
    odb::dbNet_destroy $constant
  }
}

# Scan pins move to the height of their chain's first or last flop, on free
# M4 tracks at the pin spacing, so that no port wire crosses the core.
set layer [$tech findLayer M4]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin track_count track_step
set gap [expr {int(ceil($::env(PIN_SPACING) * $dbu / $track_step - 1e-6))}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc track_of {y} {
  expr {int(round(double($y - $::track_origin) / $::track_step))}
}

proc is_free {track taken} {
  foreach other $taken {
    if {abs($other - $track) < $::gap} { return 0 }
  }
  return 1
}

proc place_on_edge {side wanted} {
  set die $::die
  set edge [expr {$side eq "left" ? [$die xMin] : [$die xMax]}]
  set taken {}
  foreach bterm [$::block getBTerms] {
    if {[dict exists $wanted [$bterm getName]]} continue
    foreach box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] {
      if {([$box xMin] == $edge || [$box xMax] == $edge) && [[$box getTechLayer] getName] eq "M4"} {
        lappend taken [track_of [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set lowest [expr {[track_of [$::core yMin]] + 1}]
  set highest [expr {[track_of [$::core yMax]] - 1}]
  foreach {name y} [lsort -stride 2 -index 1 -integer $wanted] {
    set target [expr {min($highest, max($lowest, [track_of $y]))}]
    for {set offset 0} {$offset <= $highest - $lowest} {incr offset} {
      set found ""
      foreach track [list [expr {$target - $offset}] [expr {$target + $offset}]] {
        if {$track < $lowest || $track > $highest} continue
        if {[is_free $track $taken]} {
          set found $track
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} { error "no free M4 track on the $side edge for $name" }
    lappend taken $found
    set y [expr {$::track_origin + $found * $::track_step}]
    place_pin -pin_name $name -layer M4 -location [list [expr {double($edge) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -force_to_die_boundary
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    if {([$box yMin] + [$box yMax]) / 2 != $y} {
      error "$name landed at [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] um, not [expr {double($y) / $::dbu}]"
    }
  }
}

set starts {}
set ends {}
dict for {index chain} $chains {
  set members [lindex $chain 1]
  dict set starts "scan_in\[$index\]" [lindex [centre_of [lindex $members 0]] 1]
  dict set ends "scan_out\[$index\]" [lindex [centre_of [lindex $members end]] 1]
}
# A layout that takes its pins from a pin map keeps them where they are.
if {![info exists ::env(PIN_MAP)] || $::env(PIN_MAP) eq ""} {
  place_on_edge left $starts
  place_on_edge right $ends
}

# chain description, with each chain's wire length from pin to pin as placed now
proc pin_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

file mkdir $::env(RESULTS)/reports
set report [open $::env(RESULTS)/reports/chains.json w]
puts $report "\{\"chains\": \["
set separator ""
set lengths {}
dict for {index chain} [lsort -stride 2 -integer $chains] {
  lassign $chain clock members
  set points [list [pin_centre "scan_in\[$index\]"]]
  foreach inst $members { lappend points [centre_of $inst] }
  lappend points [pin_centre "scan_out\[$index\]"]
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr wire [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  dict lappend lengths $clock [llength $members]
  set names [join [lmap inst $members { format {"%s"} [plain_name $inst] }] ", "]
  puts $report [format {%s  {"index": %d, "domain": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "wire_um": %.1f, "flops": [%s]}} \
    $separator $index $clock $index $index [llength $members] [expr {double($wire) / $dbu}] $names]
  set separator ","
}
puts $report "\]\}"
close $report
foreach clock $clocks {
  set counts [dict get $lengths $clock]
  puts "scan: $clock stitched into [llength $counts] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
}

# the stitched netlist is still fully constrained
set gaps [file join $::env(RESULTS) reports check_setup_stitched.txt]
check_setup -verbose > $gaps
if {[file size $gaps] > 0} {
  error "the constraints leave gaps once the chains are stitched: [string trim [read [open $gaps]]]"
}
