# loop registers, write-back and swap paths, each lane (review findings DR4 and DR5)
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc pins_named {cells name} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[string match */$name [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc is_scan_end {path} {
  set name [get_full_name [get_property $path endpoint]]
  expr {[string match scan_out* $name] || [string match */SI $name]}
}

# the worst path of a list, leaving out those that end at a scan port or pin
proc worst_of {paths {functional 1}} {
  set worst ""
  foreach path $paths {
    if {$functional && [is_scan_end $path]} continue
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# pin to pin along the path, in x and y, from the placed or routed pin shapes
proc path_length {path} {
  set length 0
  set last ""
  foreach point [get_property $path points] {
    set box [[sta::sta_to_db_pin [get_property $point pin]] getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$last ne ""} {
      lassign $last x0 y0
      lassign $here x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set last $here
  }
  expr {$length / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

proc path_line {lane name path} {
  if {$path eq ""} {
    return [format "%-10s %-30s no timed path" $lane $name]
  }
  format "%-10s %-30s slack %7.1f ps  %s -> %s" $lane $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# the slow corner, where a step loads both
set scene [expr {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1 ? {-scene ss} : {}}]
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend lanes [string map {\\ {}} [lindex [split [$inst getName] .] 0]]
  }
}
set lanes [lsort $lanes]

# Functional paths are timed with scan_en at 0 and shift paths apart with
# scan_en at 1, because the steps after placement leave it free for hold
# repair. The shift paths are timed at the functional clocks.
set loops [open $reports/loops.txt w]
foreach mode {func shift} {
  set functional [expr {$mode eq "func"}]
  set_case_analysis [expr {!$functional}] [get_ports scan_en]
  puts $loops "$mode: scan_en at [expr {!$functional}]"
  foreach lane $lanes {
    set prefix [string map {\[ \\\[ \] \\\]} $lane]
    foreach {name pattern direction} [list \
        "into the R3 phase loop" "$prefix.u_lane.u_r3.phase_q*" to \
        "into the H2 level loop" "$prefix.u_lane.u_h2.level_q*" to \
        "into the write-back register" "$prefix.u_lane.writeback_record*" to \
        "from the write-back register" "$prefix.u_lane.writeback_record*" from \
        "into the swap register" "$prefix.u_lane.swap_record*" to] {
      set cells [registers_named $pattern]
      if {$direction eq "to"} {
        set pins [pins_named $cells [expr {$functional ? "D" : "SI"}]]
        set paths [find_timing_paths {*}$scene -to $pins -group_path_count 1]
      } else {
        set paths [find_timing_paths {*}$scene -from $cells -group_path_count 200 -endpoint_path_count 1]
      }
      puts $loops [path_line $lane $name [worst_of $paths $functional]]
    }
  }
}
close $loops

# Swap path: the carry-state read data reaches R3 through the swap register,
# so each leg is timed apart, and the length runs from the macro pin through
# the swap register to the R3 register, for every bit of R3's slice.
set_case_analysis 0 [get_ports scan_en]
set swap [open $reports/swap.txt w]
foreach lane $lanes {
  set prefix [string map {\[ \\\[ \] \\\]} $lane]
  set macro [get_cells $prefix.u_lane.u_carry_ram.u_macro]
  set read_pins [get_pins -of_objects $macro -filter "direction == output"]
  set records [registers_named "$prefix.u_lane.swap_record*"]
  set stage_pins [pins_named [registers_named "$prefix.u_lane.u_r3.*"] D]

  set read_leg [worst_of [find_timing_paths {*}$scene -from $read_pins -to [pins_named $records D] -group_path_count 1]]
  set lengths {}
  set worst_leg ""
  foreach record $records {
    set leg [lindex [find_timing_paths {*}$scene -from $record -to $stage_pins -group_path_count 1] 0]
    if {$leg eq ""} continue
    set feed [lindex [find_timing_paths {*}$scene -from $read_pins -to [pins_named $record D] -group_path_count 1] 0]
    if {$feed eq ""} continue
    lappend lengths [expr {[path_length $feed] + [path_length $leg]}]
    if {$worst_leg eq "" || [get_property $leg slack] < [get_property $worst_leg slack]} {
      set worst_leg $leg
    }
  }
  puts $swap [path_line $lane "read data to swap register" $read_leg]
  puts $swap [path_line $lane "swap register to R3" $worst_leg]
  if {[llength $lengths]} {
    set lengths [lsort -real $lengths]
    puts $swap [format "%-10s %-30s length %.1f to %.1f um (median %.1f) over %d bits" $lane "macro pin to R3" \
      [lindex $lengths 0] [lindex $lengths end] [lindex $lengths [expr {[llength $lengths] / 2}]] [llength $lengths]]
  } else {
    puts $swap [format "%-10s %-30s no bit of the swap register reaches R3" $lane "macro pin to R3"]
  }
}
close $swap

# back to the step's own setting of scan_en
if {[info exists ::scan_en_free] && $::scan_en_free} {
  unset_case_analysis [get_ports scan_en]
}
