create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
create_clock -name clk_rd -period $rd_period [get_ports clk_rd]

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -setup 25 [get_clocks clk_rd]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg clk_rd}]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the macros have a typical view only, so they take twice the derate
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256}
foreach master $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}
