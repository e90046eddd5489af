# Clock pins that the change moved to another clock gate, and those of new
# cells, are hung on the nearest leaf net of their gate's tree, so that they
# land near its other sinks. Tree buffers left with nothing to drive go.
set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  regexp {^(BUFx|HB|CKINV)} [[$inst getMaster] getName]
}

# net of the gate output or port at the top of a tree, through buffers alone
proc tree_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# net at the start of a path of buffers, inverters aside
proc buffered_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUFx|HB)} [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# buffers between a net and the top of its tree
proc tree_depth {net} {
  set depth 0
  for {set step 0} {$step < 32} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $depth
}

proc sink_sources {} {
  set sources {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFHx* $master] || [string match ICGx* $master]} {
      set pin [$inst findITerm CLK]
    } elseif {[string match clkbuf* [$inst getName]] && [is_clock_buffer $inst]} {
      set pin [$inst findITerm A]
    } else {
      continue
    }
    if {[$pin getNet] eq "NULL"} continue
    dict set sources [$inst getName] [[tree_source [$pin getNet]] getName]
  }
  return $sources
}

proc hang_moved_sinks {frozen_sources} {
  # Leaf nets of each tree: driven by a tree buffer that hangs where it hung
  # before the change, and clocking a flop. Nets higher in the tree that
  # clock only gates would put a sink ahead of the rest.
  set sources [sink_sources]
  set leaves {}
  foreach net [$::block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    set buffer [[$driver getInst] getName]
    if {![dict exists $frozen_sources $buffer] || ![dict exists $sources $buffer]
        || [dict get $frozen_sources $buffer] ne [dict get $sources $buffer]} continue
    set clocks 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      if {[string match SDFHx* [[[$pin getInst] getMaster] getName]]} { incr clocks }
    }
    if {!$clocks} continue
    set box [[$driver getInst] getBBox]
    dict lappend leaves [[tree_source $net] getName] [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [tree_depth $net] $clocks]
  }

  # Of each tree's leaves, only those at the depth that clocks most of its
  # flops take a sink: a leaf higher up would put it ahead of the rest.
  # A new gate stands in for a leaf buffer, so its clock pin hangs on the net
  # that drives the leaf buffers nearest it.
  set parents {}
  dict for {source candidates} $leaves {
    set weight {}
    foreach leaf $candidates { dict incr weight [lindex $leaf 3] [lindex $leaf 4] }
    set depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $weight] 0]
    dict set leaves $source [lsearch -all -inline -index 3 -exact $candidates $depth]
    foreach leaf [dict get $leaves $source] {
      lassign $leaf net x y
      set input [[[$net getFirstOutput] getInst] findITerm A]
      dict lappend parents $source [list [$input getNet] $x $y]
    }
  }

  # A new gate with the enable and clock of a frozen one hangs where the
  # nearest such frozen gate hangs, and gets a tree of its own below it.
  set frozen_gates {}
  foreach inst [$::block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]] || ![dict exists $frozen_sources [$inst getName]]} continue
    set enable [[$inst findITerm ENA] getNet]
    if {$enable eq "NULL"} continue
    set key [list [[buffered_source $enable] getName] [clock_port_of [[$inst findITerm CLK] getNet]]]
    set box [$inst getBBox]
    dict lappend frozen_gates $key [list [[$inst findITerm CLK] getNet] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set moved 0
  dict for {name source} $sources {
    set inst [$::block findInst $name]
    if {[is_clock_buffer $inst]} continue
    if {[dict exists $frozen_sources $name] && [dict get $frozen_sources $name] eq $source} continue
    set candidates {}
    set gate [string match ICGx* [[$inst getMaster] getName]]
    if {$gate} {
      set enable [[$inst findITerm ENA] getNet]
      set key [list [[buffered_source $enable] getName] [clock_port_of [[$inst findITerm CLK] getNet]]]
    }
    if {$gate && [dict exists $frozen_gates $key]} {
      set candidates [dict get $frozen_gates $key]
    } elseif {$gate && [dict exists $parents $source]} {
      set candidates [dict get $parents $source]
    } elseif {[dict exists $leaves $source]} {
      set candidates [dict get $leaves $source]
    }
    if {![llength $candidates]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach leaf $candidates {
      lassign $leaf net lx ly
      set gap [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $net] }
    }
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne [lindex $nearest 1]} {
      $pin disconnect
      $pin connect [lindex $nearest 1]
      incr moved
    }
  }

  # tree buffers and new gates that drive nothing now
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      set new_gate [expr {[string match ICGx* [[$inst getMaster] getName]] && ![dict exists $frozen_sources [$inst getName]]}]
      if {!$new_gate && (![string match clkbuf* [$inst getName]] || ![is_clock_buffer $inst])} continue
      set output [[$inst findITerm [expr {$new_gate ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  puts "eco: $moved clock pins hung on the nearest leaf of their tree, $removed tree buffers and gates left idle and removed"
}
