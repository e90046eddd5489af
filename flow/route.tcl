source flow/setup.tcl
read_db $::env(CTS)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

# as in the clock tree step
set_false_path -setup -from [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*}
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
if {[info exists ::env(HOLD_DONT_USE)] && $::env(HOLD_DONT_USE) ne ""} {
  set_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
}

proc instance_names {} {
  dict create {*}[concat {*}[lmap inst [$::block getInsts] {list [$inst getName] 1}]]
}

proc new_hold_buffers {before} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# global route and repair on its wires
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
set before [instance_names]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_buffers [new_hold_buffers $before]
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion_repaired.rpt

# detailed route, then repair on extracted wires
detailed_route -output_drc $reports/route_drc.rpt -or_seed $::env(ROUTE_SEED)
set before [instance_names]
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
lappend hold_buffers {*}[new_hold_buffers $before]

# fill every row, then the supply pins of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set faults [finish_route]
if {$faults} {
  error "$faults routing faults remain after the route"
}

# hold buffers of this step and the clock tree step that are still placed
set listed [split [string trim [read [open $::env(CTS_REPORTS)/hold_buffers.txt]]] "\n"]
set out [open $reports/hold_buffers.txt w]
foreach name [concat $listed $hold_buffers] {
  if {$name ne "" && [$block findInst $name] ne "NULL"} {
    puts $out $name
  }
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
