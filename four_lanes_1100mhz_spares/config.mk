# Release 2.2's flow settings: the grade's, with spare-cell groups placed on
# the plan between placement and the tree (specification, Spare cells).
include four_lanes_1100mhz/config.mk

export SPARE_PLAN = four_lanes_1100mhz_spares/spare_plan.csv
# D, in um: the most Manhattan distance from any register to a group
export SPARE_REACH = 25
