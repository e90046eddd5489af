# The functional change on the frozen routed layout: the layout tool keeps
# every cell and wire that still serves, and places, repairs and globally
# routes what is new. The new flops then join the frozen chains.
source flow/setup.tcl
read_db $::env(FROZEN)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

# as in the route step
set_false_path -setup -from [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDFL*}
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

source eco/clock_sinks.tcl
set frozen_sources [sink_sources]
set ::before [dict create {*}[concat {*}[lmap inst [$block getInsts] {list [$inst getName] 1}]]]
# Timing is repaired only once the new cells stand where they belong and
# their clock pins hang on their trees; before that the new registers'
# clocks, and the paths that they start, read far too late.
source eco/frozen_places.tcl
set frozen_places [record_places $block]
update_layout -sdc eco/layout.sdc -skip_repair $::env(ECO_NETLIST)
write_db $::env(RESULTS)/updated.odb

# the cells of the change
set ::eco_new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { dict set ::eco_new_cells [$inst getName] 1 }
}

# New cells to their places and new flops into the chains, then a repair on
# global routes. The frozen cells stay locked while the new ones are
# legalised.
# nets that meet a cell that is new or was moved lose their detailed wires
proc clear_new_wires {} {
  set touched {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && ![dict exists $::eco_new_cells [$inst getName]]
        && ![dict exists $::restored [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict size $touched]
}

remove_fillers
global_route -start_incremental
set ::restored [restore_places $block $frozen_places]

# From here on no step moves a frozen cell: they stay locked until the end.
set frozen_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen_locked $inst
  }
}
source eco/place_new.tcl
source eco/port_buffers.tcl
hang_moved_sinks $frozen_sources

# A spare channel's bits run from its pins to every lane's readout pair: the
# wires keep to the upper layers, clear of the lanes' own logic below M5.
set spare_nets {}
foreach name [dict keys $::eco_new_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFHx* [[$inst getMaster] getName]]} continue
  set data [[$inst findITerm D] getNet]
  set driver [$data getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUFx|HB)} [[[$driver getInst] getMaster] getName]]} {
    set port_net [[[$driver getInst] findITerm A] getNet]
    if {![llength [$port_net getBTerms]]} continue
    lappend spare_nets [$port_net getName]
  } elseif {![llength [$data getBTerms]]} {
    continue
  }
  lappend spare_nets [$data getName] [[[$inst findITerm QN] getNet] getName]
}
set_net_routing -layers M5-M7 [get_nets [lmap name $spare_nets { string map {[ \\[ ] \\]} $name }]]
puts "eco: [llength $spare_nets] nets of the spare channel kept to M5 to M7"
source eco/stitch.tcl
detailed_placement

# trees below the new clock gates, as the tree step builds below the frozen ones
set gated {}
foreach name [dict keys $::eco_new_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match ICGx* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
if {[llength $gated]} {
  clock_tree_synthesis -clk_nets $gated -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_size 16
  detailed_placement
}
clear_new_wires
global_route -end_incremental

# Slew and load of the new wires only: the frozen paths met timing on
# extracted wires, and estimates from global routes would call for hold
# buffers all over them. Timing is repaired after the detailed route.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
set touched [clear_new_wires]
global_route -end_incremental
check_placement -verbose
puts "eco: $touched nets meet new cells and are routed anew"

# detailed route, then repair on extracted wires
detailed_route -output_drc $reports/route_drc.rpt -or_seed $::env(ROUTE_SEED)
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

foreach inst $frozen_locked { $inst setPlacementStatus PLACED }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set faults [finish_route]
if {$faults} {
  error "$faults routing faults remain after the change"
}

# cells that the change added or took away
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    dict unset before $name
  } elseif {![string match FILLER* [[$inst getMaster] getName]]} {
    lappend added $name
  }
}
set removed [lsearch -all -inline -not -glob [dict keys $before] FILLER*]
set out [open $reports/changes.txt w]
foreach name [lsort $added] { puts $out "added $name" }
foreach name [lsort $removed] { puts $out "removed $name" }
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed"

# hold buffers of the frozen layout that are still placed, and the new ones
set listed [split [string trim [read [open $::env(FROZEN_HOLD_BUFFERS)]]] "\n"]
set out [open $reports/hold_buffers.txt w]
foreach name [concat $listed [lsearch -all -inline -glob $added hold*]] {
  if {$name ne "" && [$block findInst $name] ne "NULL"} { puts $out $name }
}
close $out

write_db $::env(RESULTS)/seychelles_sde.odb
write_def $::env(RESULTS)/seychelles_sde.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $::env(RESULTS)/seychelles_sde.v

# routed timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/seychelles_sde.spef
read_spef $::env(RESULTS)/seychelles_sde.spef
source flow/report_slack.tcl
source flow/report_loops.tcl
