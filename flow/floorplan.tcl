source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design seychelles_sde

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc snap {value step {origin 0.0}} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# area after scan mapping: every plain flop counts as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}

# The outline is fixed at RTL freeze. The netlist's utilization in it is
# printed beside the frozen netlist's, so that later growth shows here.
set keepout $::env(KEEPOUT_SIZE)
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [lindex $::env(DIE_AREA) 2]
set die_height [lindex $::env(DIE_AREA) 3]
puts [format "floorplan: cells %.1f um2 after scan mapping, macros %.1f um2, fixed core %.3f x %.3f um, utilization %.2f%% (%.2f%% at freeze)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout * $keepout)}] \
  $::env(FREEZE_UTILIZATION)]

initialize_floorplan -site asap7sc7p5t -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $platform/openRoad/make_tracks.tcl

# macros, found by master and then by name
proc macro_named {master name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no $master instance is named $name"
}

# Pins lie on the west edge of every macro, so R0 faces them west and MY east.
# Each macro then moves toward the middle of the core until its M4 pins lie on
# M4 tracks and an M5 track, not an M3 one, crosses them 16 nm in from the edge:
# vias on M3 tracks there broke spacing to the macro's own M4 supply stripes.
proc toward_middle {value step offset low high} {
  set above [expr {$value + ($offset - $value) % $step}]
  set below [expr {$above == $value ? $value : $above - $step}]
  expr {$value < ($low + $high) / 2 ? $above : $below}
}

proc put_macro {inst x y orientation} {
  set master [$inst getMaster]
  set grid [$::block findTrackGrid [[$::db getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set pin_box [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getBBox]
  set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set y [toward_middle [expr {round($y * $::dbu)}] $step [expr {$origin - $pin_centre}] \
    [expr {round($::core_bottom * $::dbu)}] [expr {round($::core_top * $::dbu) - [$master getHeight]}]]

  # pin edge 76 nm (MY) or 92 nm (R0) past a multiple of the M3 and M5 period
  set period [expr {round(0.144 * $::dbu)}]
  if {$orientation eq "MY"} {
    set edge_offset [expr {round(0.076 * $::dbu) - [$master getWidth]}]
  } else {
    set edge_offset [expr {round(0.092 * $::dbu)}]
  }
  set x [toward_middle [expr {round($x * $::dbu)}] $period $edge_offset \
    [expr {round($::core_left * $::dbu)}] [expr {round($::core_right * $::dbu) - [$master getWidth]}]]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc size_of {master_name} {
  set master [$::db findMaster $master_name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

lassign [size_of fakeregfile_128x64] regfile_width regfile_height
lassign [size_of fakeram7_64x256] carry_width carry_height
lassign [size_of fakeregfile_64x64] queue_width queue_height
set halo $::env(MACRO_HALO)
set channel $::env(PAIR_CHANNEL)
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { incr lanes }
}

# south band: a mirrored readout pair under each lane's share, pins facing the channel
set share [expr {$core_width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pair [expr {$core_left + ($lane + 0.5) * $share}]
  put_macro [macro_named fakeregfile_128x64 "lanes\[$lane\].u_readout_low.u_macro"] \
    [expr {$pair - $channel / 2 - $regfile_width}] $core_bottom MY
  put_macro [macro_named fakeregfile_128x64 "lanes\[$lane\].u_readout_high.u_macro"] \
    [expr {$pair + $channel / 2}] $core_bottom R0
}

# carry-state columns, spread evenly above the south band
set band_top [expr {$core_bottom + $regfile_height + $halo}]
set column_gap [expr {($core_top - $band_top - 2 * $carry_height) / 3}]
set lower [expr {$band_top + $column_gap}]
set upper [expr {$lower + $carry_height + $column_gap}]
set east_column [expr {$core_right - $carry_width}]
set columns [list [list $core_left $upper MY] [list $core_left $lower MY] \
  [list $east_column $lower R0] [list $east_column $upper R0]]

# With one macro a column, each sits on the south band, so that the read data
# pins at its foot face the top of its lane's channel, and lane 0's flags stay
# south-west of the keep-out.
if {$lanes == 2} {
  set columns [list [list $core_left $band_top MY] [list $east_column $band_top R0]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  put_macro [macro_named fakeram7_64x256 "lanes\[$lane\].u_lane.u_carry_ram.u_macro"] {*}[lindex $columns $lane]
}

# North band between the columns, clear of a strip along each upper carry
# macro's pin edge that its lane's loop stages need.
set north [expr {$core_top - $regfile_height}]
set west_limit [expr {$core_left + $carry_width + $::env(LANE_STRIP) + $halo}]
set east_limit [expr {$core_right - $carry_width - $::env(LANE_STRIP) - $halo}]
set west_pair [expr {$west_limit + $regfile_width + $channel / 2}]
set east_pair [expr {$east_limit - $regfile_width - $channel / 2}]
set symbols [list [list [expr {$west_pair - $channel / 2 - $regfile_width}] $north MY] \
  [list [expr {$west_pair + $channel / 2}] $north R0] \
  [list [expr {$east_pair - $channel / 2 - $regfile_width}] $north MY] \
  [list [expr {$east_pair + $channel / 2}] $north R0]]

# Two lanes: each symbol macro stands above its own lane, at the strip's
# edge, since it is written on clk_core and read on clk_cfg at twice the period.
if {$lanes == 2} {
  set symbols [list [list $west_limit $north MY] [list [expr {$east_limit - $regfile_width}] $north R0]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  put_macro [macro_named fakeregfile_128x64 "lanes\[$lane\].u_lane.u_symbol_ram.u_macro"] {*}[lindex $symbols $lane]
}

# mark queue halfway between the centre and the next symbol macro east, under the mark pins
set centre [expr {$die_width / 2}]
set east_symbol [lindex [lsort -real [lmap place [lrange $symbols 0 [expr {$lanes - 1}]] {
  expr {[lindex $place 0] > $centre ? [lindex $place 0] : $core_right}
}]] 0]
set queue_x [expr {($centre + $east_symbol) / 2 - $queue_width / 2}]
put_macro [macro_named fakeregfile_64x64 "u_mark_queue.u_queue_ram.u_macro"] \
  $queue_x [expr {$core_top - $queue_height}] R0

# monitor keep-out, closed to cells and to M1 to M4
set keepout_x [snap [expr {$die_width / 3 - $keepout / 2}] 0.001]
set keepout_y [snap [expr {$die_height / 2 - $keepout / 2}] 0.001]
set keepout_box [list $keepout_x $keepout_y [expr {$keepout_x + $keepout}] [expr {$keepout_y + $keepout}]]
create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $keepout_box -layer $layer
}

# rows: cut at the macros' halos and the keep-out, then taps
cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows are cut one row height beyond the keep-out, so that no rail of a kept
# row lies under its M1 and M2 obstructions.
set site_width 0.054
set row_height 0.270
set row_margin [list [expr {-2 * $site_width}] [expr {-$row_height}] [expr {2 * $site_width}] $row_height]
set cut_box [lmap value $keepout_box extra $row_margin { expr {round(($value + $extra) * $dbu)} }]
lassign $cut_box keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box yMax] <= $keepout_bottom} continue
  if {[$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$site getWidth]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_bottom [$box yMin]
  set west_sites [expr {max(0, ($keepout_left - $row_left) / $step)}]
  set east_start [expr {$row_left + int(ceil(double($keepout_right - $row_left) / $step)) * $step}]
  set east_sites [expr {max(0, ($row_right - $east_start) / $step)}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left $row_bottom $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_bottom $orient HORIZONTAL $east_sites $step
  }
}
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# pins by interface and side
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc edge_span {edge from to} {
  format "%s:%.3f-%.3f" $edge $from $to
}

# Replay data: each channel in its lane's share of the south edge. A channel
# that no lane reads (LANES below 4) shares the edge of lane (channel mod LANES),
# so that every share must hold its pins on the vertical pin layers together.
set control_from [expr {$centre - 8}]
set control_to [expr {$centre + 8}]
set vertical_layers $::env(PIN_LAYERS_VERTICAL)
set channels [expr {[llength [get_ports replay_data*]] / 128}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set from [expr {$core_left + $lane * $share + 2}]
  set to [expr {$core_left + ($lane + 1) * $share - 2}]
  if {$from < $control_from && $to > $control_from && $to <= $control_to} {
    set to [expr {$control_from - 1}]
  }
  if {$from >= $control_from && $from < $control_to && $to > $control_to} {
    set from [expr {$control_to + 1}]
  }
  set bits {}
  for {set channel $lane} {$channel < $channels} {incr channel $lanes} {
    for {set bit [expr {$channel * 128}]} {$bit < ($channel + 1) * 128} {incr bit} {
      lappend bits "replay_data\[$bit\]"
    }
  }

  # places at the pin spacing, rounded up to whole tracks of each layer
  set places 0
  foreach layer $vertical_layers {
    set pitch [expr {[[[$db getTech] findLayer $layer] getPitch] / double($dbu)}]
    set step [expr {ceil($::env(PIN_SPACING) / $pitch - 1e-6) * $pitch}]
    incr places [expr {int(($to - $from) / $step)}]
  }
  puts [format "pins: lane %d, %.2f to %.2f um of the south edge, %d replay_data pins in %d places on %s" \
    $lane $from $to [llength $bits] $places $vertical_layers]
  if {[llength $bits] > $places} {
    error "the south edge share of lane $lane holds $places pins, not [llength $bits]"
  }
  set_io_pin_constraint -pin_names $bits -region [edge_span bottom $from $to]
}
set_io_pin_constraint -region [edge_span bottom $control_from $control_to] -pin_names \
  [ports_matching {replay_valid replay_tag* replay_first replay_credit replay_active clk_rd rst_rd_n}]
set_io_pin_constraint -region [edge_span top [expr {$centre - 6}] [expr {$centre + 6}]] -pin_names \
  [ports_matching {clk_core clk_cfg rst_core_n rst_cfg_n}]
set_io_pin_constraint -region [edge_span top [expr {$centre + 8}] [expr {$die_width - 4}]] -pin_names \
  [ports_matching {mark_*}]
set_io_pin_constraint -region [edge_span top 4 [expr {$centre - 8}]] -pin_names \
  [ports_matching {axi_*}]
set_io_pin_constraint -region left:* -pin_names [ports_matching {scan_en scan_in*}]
set_io_pin_constraint -region right:* -pin_names [ports_matching {scan_out*}]
if {[info exists ::env(PIN_MAP)] && $::env(PIN_MAP) ne ""} {
  source flow/pin_map.tcl
} else {
  place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $vertical_layers \
    -min_distance $::env(PIN_SPACING)
}

source flow/pdn.tcl
source flow/scan_swap.tcl

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
