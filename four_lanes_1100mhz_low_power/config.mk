# Release 2.4's flow settings: the grade's, with release 2.3's pins, spare
# groups planned on its own placement, and each macro clock gate placed
# beside its macro's clock pin (specification, Power recovery).
include four_lanes_1100mhz/config.mk

# pins: release 2.3's, exactly, so that release 2.4 drops into its place
export PIN_MAP = four_lanes_1100mhz_low_power/pins.csv
export PIN_MAP_SOURCE = build/four_lanes_1100mhz_lock_lost/flow/change/seychelles_sde.def
PIN_MAP_NAME = release 2.3's routed layout (make four-lanes-1100mhz-low-power-pin-map)

# spares: D as release 2.2's, planned 2 um inside it
export SPARE_PLAN = four_lanes_1100mhz_low_power/spare_plan.csv
export SPARE_REACH = 25
SPARE_PLAN_ARGS = --margin 2
SPARE_PLAN_LAYOUT = build/four_lanes_1100mhz_low_power/flow/place/placed.def
SPARE_PLAN_SOURCE = release 2.4's placed layout (make four-lanes-1100mhz-low-power-spare-plan)

# the macro clock gates, each within this many um of its macro's clock pin
export MACRO_GATE_REACH = 5

# skew schedule: its own, with the reasons of its routed layout
export SKEW_SCHEDULE = four_lanes_1100mhz_low_power/skew_schedule.csv

# scan_en is timed in shift mode, so its port feeds one buffer alone
export PORT_LOADS_BUFFERED = 1
