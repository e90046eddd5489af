# the changed RTL's netlist, with scan flops and the frozen layout's chains
source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design seychelles_sde
source flow/scan_swap.tcl
set block [ord::get_db_block]

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    dict set scan_flops [plain_name $inst] $inst
  }
}

# Every flop of the frozen layout takes SI from its place in the frozen
# chains, so that the layout's scan wiring still serves. Flops that are new
# keep SI on their own QN until the layout places them.
# each chain is one line of the report: its index, then its flops in order
set chains {}
set channel [open $::env(CHAINS)]
while {[gets $channel line] >= 0} {
  if {![regexp {"index": (\d+),.*"flops": \[(.*)\]} $line -> index names]} continue
  lappend chains [dict create index $index flops [lmap name [split $names ","] { string trim $name { "} }]]
}
close $channel
if {[llength $chains] != 32} {
  error "[llength $chains] chains read from $::env(CHAINS), not 32"
}
set kept 0
set ties_freed {}
foreach chain $chains {
  set index [dict get $chain index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach name [dict get $chain flops] {
    if {![dict exists $scan_flops $name]} {
      error "$name of chain $index is not a flop of the changed netlist"
    }
    set inst [dict get $scan_flops $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    dict unset scan_flops $name
    incr kept
  }

  # scan_out takes the last QN through the buffer that synthesis gave it
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set constant [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  dict set ties_freed [$constant getName] $constant
}
dict for {name constant} $ties_freed {
  if {[llength [$constant getITerms]] == 1} {
    odb::dbInst_destroy [[$constant getFirstOutput] getInst]
    odb::dbNet_destroy $constant
  }
}
puts "eco netlist: $kept flops keep their place in the frozen chains, [dict size $scan_flops] new flops wait for one"
foreach name [lsort [dict keys $scan_flops]] {
  puts "eco netlist: new flop $name"
}
write_verilog $::env(RESULTS)/eco.v
