set start [clock milliseconds]
source flow/setup.tcl
read_db $::env(ROUTED)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_false_path -setup -from [get_ports scan_en]
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set before [cell_places]

# the change list: each pin, the net that it joins and the net that it leaves
set rows [lrange [lsearch -all -inline -not -glob [split [string trim [read [open $::env(CHANGES)]]] "\n"] "#*"] 1 end]
if {[llength $rows] == 0} {
  error "metal change: $::env(CHANGES) lists no change"
}

# Every edit falls between the incremental marks, so that the global route
# knows the nets to route again. Ties and spare gates are dont_touch, which
# is lifted for the edit and set again after it.
global_route -start_incremental
set touched {}
set kept {}
foreach row $rows {
  lassign [split $row ","] name pin net_name was
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal change: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal change: $name has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$old_name ne $was} {
    error "metal change: $name/$pin is on '$old_name', and the list says '$was'"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched $old_name 1
  }
  $iterm connect $net
  dict set touched $net_name 1
}
foreach object [lsort -unique $kept] {
  $object setDoNotTouch 1
}

# every touched net is routed anew from its pins
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $reports/route_drc.rpt -or_seed $::env(ROUTE_SEED)
set faults [finish_route]
if {$faults} {
  error "$faults routing faults remain after the route"
}

# the base layers: no cell added, removed, resized, moved or turned
set after [cell_places]
if {[dict size $after] != [dict size $before]} {
  error "metal change: [dict size $before] cells before, [dict size $after] after"
}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    error "metal change: $name is gone"
  }
  if {[dict get $after $name] ne $place} {
    error "metal change: $name was $place and is [dict get $after $name]"
  }
}

write_db $::env(RESULTS)/seychelles_sde.odb
write_def $::env(RESULTS)/seychelles_sde.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $::env(RESULTS)/seychelles_sde.v

# routed timing on extracted wires, the one set of parasitics read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/seychelles_sde.spef
foreach corner $corners {
  read_spef -corner [string tolower $corner] $::env(RESULTS)/seychelles_sde.spef
}
source flow/report_slack.tcl

puts "metal change: [dict size $before] cells, none added, moved or resized"
puts "metal change: [dict size $touched] nets touched: [lsort [dict keys $touched]]"
puts [format "metal change: wall %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
