# The 1.1 GHz grade's flow settings: the four-lane derivative's, at the
# grade's clocks and with its own skew schedule, in the same outline.
include four_lanes/config.mk

export LAYOUT_SDC = four_lanes_1100mhz/func.sdc
export VIEWS_SDC_PREFIX = four_lanes_1100mhz_
export SKEW_SCHEDULE = four_lanes_1100mhz/skew_schedule.csv

# pins: release 2.0's, exactly, so that the grade drops into its place
export PIN_MAP = four_lanes_1100mhz/pins.csv
export PIN_MAP_SOURCE = build/four_lanes/flow/route/seychelles_sde.def
