# The four-lane derivative's flow settings: the block's (flow/config.mk), with
# its own outline, constraints and skew schedule.
include flow/config.mk

# the layout steps read the derivative's functional constraints
export LAYOUT_SDC = four_lanes/func.sdc
export VIEWS_SDC_PREFIX = four_lanes_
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

# Timing repair margins, in ps. Hold is repaired at SS and FF against the
# constraints' 8 ps uncertainty with no margin before the detailed route,
# since the routed repair corrects what extraction shows. The routed margin
# covers the 1.1 ps by which sign-off's hold at FF fell short of the route
# step's. Margins of 10 and 5 ps added 113 hold buffers to the 4,977 that the
# corners need and bought 2.4 to 2.7 ps of hold at FF (runs/, record 022).
# The setup margins are the block's.
export HOLD_MARGIN = 0
export ROUTED_HOLD_MARGIN = 2
