# words: output folder, "full" or "units", then the RTL files
set out [lindex $argv 0]
set kind [lindex $argv 1]
set files [lrange $argv 2 end]
file mkdir $out

# libraries: slow corner, RVT first, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Plain flip-flops stay DFFHQN, whose scan twins SDFH replace them after the
# floorplan. DFFHQx4 has no twin, and latches and other clock gates are unused.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDF* SDFL*
  ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*}

# A lane count given to make overrides the RTL's default, for trial runs.
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}

set_thread_count 8
read_rtl -top seychelles_sde {*}$parameters {*}$files

# registers as written, in their own polarity
set_reset_inputs {rst_core_n rst_cfg_n rst_rd_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$kind eq "units"} {
  set_keep_hierarchy sde_lane sde_issue sde_ingress sde_tag_column sde_mark_queue sde_regfile
}

# clock gates on wide register banks
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(SYNTH_SDC)

if {$kind eq "units"} {
  synthesize
  report_cell_usage > $out/units.txt

  # cells and area of each module, and how often the top holds it
  set module ""
  set modules {}
  set instances {seychelles_sde 1}
  set channel [open $out/units.txt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^=== (.+) ===} $line -> module]} continue
    if {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
      dict set modules $module [list $count $area]
    }
    if {$module eq "seychelles_sde" && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count submodule]} {
      dict set instances $submodule $count
    }
  }
  close $channel

  set summary [open $out/units_summary.txt w]
  puts $summary [format "%-28s %9s %10s %10s %12s" module instances "cells each" "cells" "area um2"]
  dict for {module figures} $modules {
    lassign $figures count area
    set copies [expr {[dict exists $instances $module] ? [dict get $instances $module] : 1}]
    if {$module eq "design hierarchy"} { set copies 1 }
    puts $summary [format "%-28s %9d %10d %10d %12.1f" $module $copies $count [expr {$copies * $count}] [expr {$copies * $area}]]
  }
  close $summary
  exit 0
}

synthesize -stages $out/hints
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_netlist $out/synth.v
write_reference -findings $out/reference.found $out/reference.v
