set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Placement times the slow corner alone. The later steps load the fast corner
# beside it for hold; the macros have one typical view, which serves both.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
  # the kit ships a second fast RVT view of the simple cells, which the others leave out
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  # Each corner gets its own copy of the macros' view, since a library name
  # can be read only once.
  foreach master $macro_masters {
    set view $platform/lib/NLDM/$master.lib
    if {[llength $corners] > 1} {
      file mkdir $::env(RESULTS)/views
      set text [read [open $view]]
      regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1_$corner)" text
      set view $::env(RESULTS)/views/${master}_$corner.lib
      set copy [open $view w]
      puts -nonewline $copy $text
      close $copy
    }
    read_liberty {*}$scope $view
  }
}

set_thread_count $::env(THREADS)
