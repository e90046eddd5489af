# Functional mode, as the grade's: clk_core at 1.1 GHz and clk_cfg, its half,
# at 550 MHz.
set core_period 909.09
set cfg_period 1818.18

set scan_chains {clk_core $core_period 0 22 clk_rd $rd_period 23 25 clk_cfg $cfg_period 26 31}
source constraints/func.sdc
