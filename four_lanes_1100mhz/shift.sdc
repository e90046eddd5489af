# Shift mode runs every clock at 100 MHz, as in the four-lane derivative.
set scan_chains {clk_core $core_period 0 22 clk_rd $rd_period 23 25 clk_cfg $cfg_period 26 31}
source constraints/shift.sdc
