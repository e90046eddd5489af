source flow/setup.tcl
read_db $::env(LAYOUT)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_false_path -setup -from [get_ports scan_en]

# one corner a session, as the clock report reads them
if {[llength $corners] != 1} {
  error "the change report takes one corner, not $corners"
}
read_spef $::env(SPEF)

# the worst setup and hold path through each pin of the change list
set rows [lrange [split [string trim [read [open $::env(CHANGES)]]] "\n"] 1 end]
set out [open $::env(OUT) w]
set changed {}
foreach row $rows {
  lassign [split $row ","] name pin net
  set through [get_pins $name/$pin]
  lappend changed $through
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $through -group_path_count 1] 0]
    if {$path eq ""} {
      error "change report: no timed path through $name/$pin"
    }
    lappend slacks [get_property $path slack]
  }
  puts $out [format "%s %-26s %-24s setup %7.1f ps  hold %7.1f ps" $corners $name/$pin $net {*}$slacks]
}
close $out
report_checks -path_delay max -through $changed -group_path_count 10 -digits 1 > [file rootname $::env(OUT)]_setup.txt
report_checks -path_delay min -through $changed -group_path_count 10 -digits 1 > [file rootname $::env(OUT)]_hold.txt
