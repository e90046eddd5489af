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
# the slow corner, where a step loads both
set scene [expr {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1 ? {-scene ss} : {}}]
set loops [open $reports/loops.txt w]
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend lanes [string map {\\ {}} [lindex [split [$inst getName] .] 0]]
  }
}
foreach lane [lsort $lanes] {
  set prefix [string map {\[ \\\[ \] \\\]} $lane]
  foreach {name pattern direction} [list \
      "into the R3 phase loop" "$prefix.u_lane.u_r3.phase_q*" to \
      "into the H2 level loop" "$prefix.u_lane.u_h2.level_q*" to \
      "into the write-back register" "$prefix.u_lane.writeback_record*" to \
      "from the write-back register" "$prefix.u_lane.writeback_record*" from \
      "into the swap register" "$prefix.u_lane.swap_record*" to] {
    set cells [registers_named $pattern]
    if {$direction eq "to"} {
      set pins {}
      foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[string match */D [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
      set path [lindex [find_timing_paths {*}$scene -to $pins -group_path_count 1] 0]
    } else {
      set path [lindex [find_timing_paths {*}$scene -from $cells -group_path_count 1] 0]
    }
    puts $loops [format "%-10s %-30s slack %7.1f ps  %s -> %s" $lane $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $loops
