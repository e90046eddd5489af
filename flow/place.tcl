source flow/setup.tcl
read_db $::env(FLOORPLAN)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set reports $::env(RESULTS)/reports
file mkdir $reports


# every endpoint constrained, and no constraint on an empty list
check_setup -verbose > $reports/check_setup.txt
if {[file size $reports/check_setup.txt] > 0} {
  error "the constraints leave gaps: [string trim [read [open $reports/check_setup.txt]]]"
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*}

global_placement -skip_io -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source flow/scan_stitch.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
set macro_gated [expr {[info exists ::env(MACRO_GATE_REACH)] && $::env(MACRO_GATE_REACH) ne ""}]
if {$macro_gated} {
  set block [ord::get_db_block]
  source flow/place_macro_gates.tcl
}

# every input pin behind a buffer of its own
buffer_ports -inputs
estimate_parasitics -placement
repair_design

# Repair can leave a load on a port's own net beside the port's buffer, as
# it did with an inferred clock gate's SE on scan_en. Where scan_en is timed,
# such loads move behind the buffer.
if {[info exists ::env(PORT_LOADS_BUFFERED)] && $::env(PORT_LOADS_BUFFERED) ne ""} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set moved 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports || [set net [$term getNet]] eq "NULL"} continue
    set buffer ""
    set others {}
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {$buffer eq "" && [string match BUF* [$master getName]]} {
        set buffer [$load getInst]
      } else {
        lappend others $load
      }
    }
    if {$buffer eq "" || ![llength $others]} continue
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal]} {
        set buffered [$pin getNet]
      }
    }
    foreach load $others {
      $load disconnect
      $load connect $buffered
      incr moved
    }
  }
  puts "ports: $moved loads moved behind their port's buffer"
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
if {$macro_gated} {
  source flow/report_macro_gates.tcl
  report_macro_gates $block $reports/macro_gates.txt
}
check_power_grid -net VDD
check_power_grid -net VSS

# Placed timing at the slow corner. Until the clock tree and routing, each
# clock may miss by a share of its period, which they are expected to recover.
estimate_parasitics -placement
set summary [open $reports/slack.txt w]
foreach clock {clk_core clk_rd clk_cfg} {
  set floor [expr {-$::env(PLACED_SLACK_SHARE) * [get_property [get_clocks $clock] period]}]
  set worst [get_property [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  set hold_worst [get_property [lindex [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] 0] slack]
  set hold_failing [llength [find_timing_paths -path_delay min -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts $summary [format "%-9s wns %7.1f ps (floor %6.1f, %s)  tns %10.1f ps  failing endpoints %5d  hold %6.1f ps, %d endpoints below 0" \
    $clock $worst $floor [expr {$worst >= $floor ? "within" : "MISSED"}] $total $failing $hold_worst $hold_failing]
  report_checks -path_group $clock -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 > $reports/paths_$clock.txt
}
close $summary
source flow/report_loops.tcl
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.txt

# cells by kind, with taps and end caps counted apart as sign-off does
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set kinds {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    dict incr kinds taps
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob $master_name {
    SDFH* { set kind "scan flops" }
    ICG* { set kind "clock gates" }
    TIE* { set kind "tie cells" }
    BUF* - HB* { set kind "buffers" }
    INV* { set kind "inverters" }
    default { set kind "logic" }
  }
  dict incr kinds $kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout_area [expr {$keepout_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set placed [expr {[tcl::mathop::+ {*}[dict values $kinds]] - [dict get $kinds taps]}]
set report [open $reports/cells.txt w]
puts $report [format "placed cells %d (taps and end caps apart: %d)" $placed [dict get $kinds taps]]
dict for {kind count} [lsort -stride 2 -index 0 $kinds] {
  puts $report [format "  %-16s %7d" $kind $count]
}
puts $report [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, keep-out %.1f um2" \
  $cell_area $tap_area $macro_area $core_area $keepout_area]
puts $report [format "utilization %.2f%% of the core (cells, taps and macros), %.2f%% of the core less the keep-out (cells and macros)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]
close $report

# Readout to C1 to H2: the placed length of each flag's worst paths, pin to
# pin in x and y, and how many hops have a box that meets the monitor keep-out.
set keepout [[lindex [$block getBlockages] 0] getBBox]
proc path_length {path} {
  set length 0
  set crossing 0
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set box [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$last ne "" && $here ne $last} {
      lassign $last x0 y0
      lassign $here x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {min($x0, $x1) < [$::keepout xMax] && max($x0, $x1) > [$::keepout xMin]
          && min($y0, $y1) < [$::keepout yMax] && max($y0, $y1) > [$::keepout yMin]} {
        incr crossing
      }
    }
    set last $here
  }
  list [expr {$length / double($::dbu)}] $crossing
}

set report [open $reports/c1_h2.txt w]
set lane 0
while {[llength [set flags [get_cells -quiet -filter "is_sequential" \
    "lanes\\\[$lane\\\].u_lane.u_c1.out_above* lanes\\\[$lane\\\].u_lane.u_c1.out_below*"]]]} {
  set readout [get_cells "lanes\\\[$lane\\\].u_readout_*.u_macro"]
  set stage [get_cells -filter "is_sequential" "lanes\\\[$lane\\\].u_lane.u_h2.*"]
  set c1_h2 {}
  set spans {}
  set crossing 0
  set untimed 0
  set worst_slack ""
  foreach flag $flags {
    set feed [lindex [find_timing_paths -from $readout -to $flag -group_path_count 1] 0]
    set path [lindex [find_timing_paths -from $flag -to $stage -group_path_count 1] 0]
    if {$feed eq "" || $path eq ""} {
      incr untimed
      continue
    }
    lassign [path_length $feed] to_flag hops
    lassign [path_length $path] from_flag more_hops
    lappend c1_h2 $from_flag
    lappend spans [expr {$to_flag + $from_flag}]
    incr crossing [expr {$hops + $more_hops}]
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
  }
  set c1_h2 [lsort -real $c1_h2]
  set spans [lsort -real $spans]
  if {$untimed} {
    puts $report "lane $lane: $untimed of [llength $flags] flags have no timed path from the readout macros or to H2"
  }
  if {[llength $c1_h2]} {
    puts $report [format "lane %d: %d flags, C1 to H2 %.1f to %.1f um (median %.1f), worst slack %.1f ps; readout pin to H2 %.1f to %.1f um; %d hops meet the keep-out" \
      $lane [llength $c1_h2] [lindex $c1_h2 0] [lindex $c1_h2 end] [lindex $c1_h2 [expr {[llength $c1_h2] / 2}]] \
      $worst_slack [lindex $spans 0] [lindex $spans end] $crossing]
  }
  incr lane
}
close $report

write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS)/placed.v
