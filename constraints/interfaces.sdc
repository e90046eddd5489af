# Port drive and load. The timing views for the top level are written
# without the drive, because the top's own cells drive the pins.
if {![info exists ::views_without_drive] || !$::views_without_drive} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl

# replay
set outside [at_mean_arrival clk_rd]
set replay_inputs [get_ports {replay_valid replay_data* replay_tag* replay_first}]
set replay_outputs [get_ports {replay_credit replay_active}]
set_input_delay {*}$outside -max $replay_input_delay $replay_inputs
set_input_delay {*}$outside -min 0 $replay_inputs
set_output_delay {*}$outside -max $replay_output_delay $replay_outputs
set_output_delay {*}$outside -min 0 $replay_outputs
set_input_delay {*}$outside -max [expr {$rd_period / 2}] [get_ports rst_rd_n]
set_input_delay {*}$outside -min 0 [get_ports rst_rd_n]

# marks
set outside [at_mean_arrival clk_core]
set mark_outputs [get_ports {mark_valid mark_time* mark_segment* mark_lane* mark_pattern*}]
set_output_delay {*}$outside -max $mark_output_delay $mark_outputs
set_output_delay {*}$outside -min 0 $mark_outputs
set_input_delay {*}$outside -max $mark_ready_delay [get_ports mark_ready]
set_input_delay {*}$outside -min 0 [get_ports mark_ready]
set_input_delay {*}$outside -max [expr {$core_period / 2}] [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# scan enable
set_input_delay {*}$outside -max $scan_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Each chain's ports are timed on the chain's own clock, at half its period.
# The ranges must equal SCAN_CHAINS of the flow configuration, by which the
# chains are stitched; a configuration with other ranges (the four-lane
# derivative) sets scan_chains before it reads these constraints.
if {![info exists scan_chains]} {
  set scan_chains {clk_core $core_period 0 21 clk_rd $rd_period 22 25 clk_cfg $cfg_period 26 31}
}
foreach {clock period first last} [subst $scan_chains] {
  set outside [at_mean_arrival $clock]
  for {set index $first} {$index <= $last} {incr index} {
    set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$index\]"]
  }
}

# register file
set outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max $axi_delay $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $axi_delay $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_input_delay {*}$outside -max [expr {$cfg_period / 2}] [get_ports rst_cfg_n]
set_input_delay {*}$outside -min 0 [get_ports rst_cfg_n]
