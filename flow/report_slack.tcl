# worst setup and hold of each clock at each corner, and the worst paths
set summary [open $reports/slack.txt w]
foreach corner {ss ff} {
  foreach clock {clk_core clk_rd clk_cfg} {
    set setup [lindex [find_timing_paths -path_group $clock -scene $corner -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -path_group $clock -scene $corner -group_path_count 1] 0]
    puts $summary [format "%s %-9s setup %7.1f ps  hold %7.1f ps" $corner $clock \
      [get_property $setup slack] [get_property $hold slack]]
  }
}
close $summary
report_checks -path_group clk_core -scene ss -group_path_count 5 -digits 1 > $reports/paths_clk_core.txt
report_checks -path_delay min -scene ff -group_path_count 5 -digits 1 > $reports/hold_paths_ff.txt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.txt
