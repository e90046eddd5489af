# Shift mode runs every clock at 100 MHz, as in the grade. scan_en is left
# free, so its port is timed at half the period to the scan enable of every
# flop and the test enable of every clock gate, for setup and hold.
set scan_chains {clk_core $core_period 0 22 clk_rd $rd_period 23 25 clk_cfg $cfg_period 26 31}
set scan_en_timed 1
source constraints/shift.sdc
