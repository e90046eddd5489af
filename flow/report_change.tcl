source flow/setup.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "flow"}]

# The flow's constraints leave scan_en free; a sign-off mode holds it, and
# then times only the pins that the mode uses: data pins in func, scan inputs
# in shift.
if {$mode eq "flow"} {
  set ::scan_en_free 1
  read_sdc $::env(LAYOUT_SDC)
  set_false_path -setup -from [get_ports scan_en]
  set must_time {*}
} else {
  read_sdc $::env(MODE_SDC_DIR)/$mode.sdc
  set must_time [expr {$mode eq "shift" ? {SI} : {*}}]
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# one corner a session, as the clock report reads them
if {[llength $corners] != 1} {
  error "the change report takes one corner, not $corners"
}
read_spef $::env(SPEF)

# the worst setup and hold path through each pin of the change list
set rows [lrange [lsearch -all -inline -not -glob [split [string trim [read [open $::env(CHANGES)]]] "\n"] "#*"] 1 end]
set out [open $::env(OUT) w]
set changed {}
foreach row $rows {
  lassign [split $row ","] name pin net
  set through [get_pins $name/$pin]
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $through -group_path_count 1] 0]
    lappend slacks [expr {$path eq "" ? "" : [get_property $path slack]}]
  }
  if {[lsearch -exact $slacks ""] >= 0} {
    set required [expr {$mode eq "func" || $mode eq "flow" ? ![string match S? $pin] : [string match $must_time $pin]}]
    if {$required} {
      error "change report: no timed path through $name/$pin in $mode mode"
    }
    puts $out [format "%s %-5s %-34s %-24s not timed in this mode" $corners $mode $name/$pin $net]
    continue
  }
  lappend changed $through
  puts $out [format "%s %-5s %-34s %-24s setup %7.1f ps  hold %7.1f ps" $corners $mode $name/$pin $net {*}$slacks]
}

# every net that the change rerouted, for its paths to loads that it kept
set nets {}
foreach row $rows {
  lassign [split $row ","] name pin net was
  foreach touched [list $net $was] {
    if {$touched ne ""} {
      dict set nets $touched 1
    }
  }
}
foreach touched [lsort [dict keys $nets]] {
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through [get_nets $touched] -group_path_count 1] 0]
    lappend slacks [expr {$path eq "" ? "" : [get_property $path slack]}]
  }
  if {[lsearch -exact $slacks ""] >= 0} {
    puts $out [format "%s %-5s net %-30s not timed in this mode" $corners $mode $touched]
  } else {
    puts $out [format "%s %-5s net %-30s setup %7.1f ps  hold %7.1f ps" $corners $mode $touched {*}$slacks]
  }
}
close $out
report_checks -path_delay max -through $changed -group_path_count 10 -digits 1 > [file rootname $::env(OUT)]_setup.txt
report_checks -path_delay min -through $changed -group_path_count 10 -digits 1 > [file rootname $::env(OUT)]_hold.txt
