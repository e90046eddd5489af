set core_period 10000
set cfg_period 10000
set rd_period 10000

source constraints/clocks.sdc

# Every scan flop takes its scan input in shift mode. A configuration that
# times scan_en from its port leaves it free here.
if {![info exists ::scan_en_timed] || !$::scan_en_timed} {
  set_case_analysis 1 [get_ports scan_en]
}

# every port takes half the shift period
set replay_input_delay [expr {$rd_period / 2}]
set replay_output_delay [expr {$rd_period / 2}]
set mark_output_delay [expr {$core_period / 2}]
set mark_ready_delay [expr {$core_period / 2}]
set axi_delay [expr {$cfg_period / 2}]
set scan_delay [expr {$core_period / 2}]

source constraints/interfaces.sdc
source constraints/crossings.sdc
