# Release 2.3's settings: release 2.2's, whose routed layout the metal-only
# change of this folder is made on (specification, Metal-only change of
# release 2.3). No stage before the change runs in this configuration.
include four_lanes_1100mhz_spares/config.mk

# the change list that flow/metal_change.tcl applies, and the configuration
# whose routed layout it is applied to
export CHANGE_LIST = four_lanes_1100mhz_lock_lost/changes.csv
export CHANGE_BASE = build/four_lanes_1100mhz_spares/flow
