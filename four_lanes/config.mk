# The four-lane derivative's flow settings: the block's (flow/config.mk), with
# its own outline, constraints and skew schedule.
include flow/config.mk

# the layout steps read release 1.1's constraints with the channel crossing
export LAYOUT_SDC = four_lanes/func.sdc
# what it reads beside the block's constraints, which the stages' keys take in
LAYOUT_SDC_SOURCES = eco/crossings.sdc
export SKEW_SCHEDULE = four_lanes/skew_schedule.csv

# floorplan: the outline fixed at the derivative's first synthesis, in um, and
# the utilization of the core less the keep-out that its netlist reached then,
# in % (specification, Four-lane derivative)
export DIE_AREA = 0 0 253.152 159.030
export CORE_AREA = 1.080 1.080 252.072 157.950
export FREEZE_UTILIZATION = 54.06

# scan: 32 chains split by the flops of each domain (11027, 1474 and 2775 at
# the first synthesis); four_lanes/func.sdc and shift.sdc time the same ranges
export SCAN_CHAINS = clk_core 0-22 clk_rd 23-25 clk_cfg 26-31
