# The four-lane derivative's shift-mode constraints: the block's, with the
# scan chains split by the derivative's own flop counts (23 on clk_core, 3 on
# clk_rd, 6 on clk_cfg, as SCAN_CHAINS in four_lanes/config.mk). With every
# channel on its own lane, no channel choice crosses to clk_rd, so the
# channel crossing's bound of release 1.1 has no path here.
set scan_chains {clk_core $core_period 0 22 clk_rd $rd_period 23 25 clk_cfg $cfg_period 26 31}
source constraints/shift.sdc
