# A speed grade's constraints set the periods first and then read these.
if {![info exists core_period]} {
  set core_period 1000
  set cfg_period 2000
}
set rd_period 833.33

source constraints/clocks.sdc

# The layout steps after placement leave scan_en free, so that hold repair
# also sees the shift paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # scan shift stays off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# budgets outside the block, in ps
set replay_input_delay 380
set replay_output_delay 330
set mark_output_delay 500
set mark_ready_delay 450
set axi_delay 900
set scan_delay [expr {$core_period / 2}]

source constraints/interfaces.sdc
source constraints/crossings.sdc
