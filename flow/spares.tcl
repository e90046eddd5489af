source flow/setup.tcl
read_db $::env(PLACED)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# the plan: one row a cell, with its group, place and ties
set rows [lrange [split [string trim [read [open $::env(SPARE_PLAN)]]] "\n"] 2 end]
set spares {}
foreach row $rows {
  lassign [split $row ","] group unit centre_x centre_y name kind master_name x y orient tie clock
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare $name: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spare $name is in the layout already"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend spares [list $inst $kind $tie $clock]
}

# Ties first, each driving a net of its own; the high ties stay open for a
# change that needs a constant one.
set tie_nets {}
foreach spare $spares {
  lassign $spare inst kind
  if {$kind ne "tie_lo"} continue
  set net [odb::dbNet_create $block "[$inst getName]_low"]
  [$inst findITerm L] connect $net
  dict set tie_nets [$inst getName] $net
}

# Every input low. A flop's clock pin joins its domain's clock net ahead of
# the tree, so that the tree balances it with the other sinks.
set inputs 0
foreach spare $spares {
  lassign $spare inst kind tie clock
  if {[string match tie* $kind]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] eq "CLK"} {
      set net [$block findNet $clock]
      if {$net eq "NULL" || [$block findBTerm $clock] eq "NULL"} {
        error "spare [$inst getName]: no clock port net $clock"
      }
      $iterm connect $net
      continue
    }
    $iterm connect [dict get $tie_nets $tie]
    incr inputs
  }
}

# Gates, ties and tie nets are kept from repair and removal. Flops stay free,
# since the tree builder refuses a sink that it may not touch.
foreach spare $spares {
  lassign $spare inst kind
  if {![string match flop* $kind]} {
    $inst setDoNotTouch 1
  }
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}
global_connect
puts "spares: [llength $spares] cells, $inputs inputs tied, [dict size $tie_nets] low ties"

# The spares are fixed on the plan's sites; the cells that they overlap move
# to the nearest free ones.
detailed_placement
check_placement -verbose

# placed timing at the slow corner, as the placement step reports it
estimate_parasitics -placement
set summary [open $reports/slack.txt w]
foreach clock {clk_core clk_rd clk_cfg} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  puts $summary [format "%-9s wns %7.1f ps  tns %10.1f ps  failing endpoints %5d" $clock $worst $total $failing]
}
close $summary
report_checks -path_group clk_core -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/paths_clk_core.txt

write_db $::env(RESULTS)/spared.odb
write_def $::env(RESULTS)/spared.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS)/spared.v
