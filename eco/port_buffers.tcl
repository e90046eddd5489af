# Every input port drives a repeater of its own and nothing else, as the
# placement step left them. Loads that the change put on a port net move
# behind the port's repeater, or behind a new buffer where it has none.
set block [ord::get_db_block]
set moved 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [string match clk_* [$bterm getName]]} continue
  set repeater ""
  set direct {}
  foreach pin [$net getITerms] {
    if {[regexp {^(BUFx|HB)} [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
      if {$repeater eq ""} { set repeater [$pin getInst] }
    } else {
      lappend direct $pin
    }
  }
  if {![llength $direct]} continue
  if {$repeater eq ""} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "eco_input_[string map {[ _ ] {}} [$bterm getName]]"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $repeater setLocation [$box xMin] [$box yMin]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set output [odb::dbNet_create $block "[$repeater getName]_out"]
    [$repeater findITerm Y] connect $output
    dict set ::eco_new_cells [$repeater getName] 1
    incr added
  }
  set output [[$repeater findITerm Y] getNet]
  foreach pin $direct {
    $pin disconnect
    $pin connect $output
    incr moved
  }
}
puts "eco: $moved loads of input ports moved behind a repeater, $added buffers added"
