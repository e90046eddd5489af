# the constraints that the layout steps read, and the skew schedule
export LAYOUT_SDC = constraints/func.sdc
export SKEW_SCHEDULE = flow/skew_schedule.csv
# the mode constraints of the hand-off folder are constraints/PREFIX(func|shift).sdc
export VIEWS_SDC_PREFIX =

# floorplan: the outline fixed at RTL freeze, in um, and the utilization of
# the core less the keep-out that the netlist reached then, in %
export DIE_AREA = 0 0 221.994 139.590
export CORE_AREA = 1.080 1.080 220.914 138.510
export FREEZE_UTILIZATION = 53.96
export KEEPOUT_SIZE = 24
export MACRO_HALO = 2.0
export PAIR_CHANNEL = 18.0
export LANE_STRIP = 15.0
export TAP_DISTANCE = 25

# routing
export SIGNAL_LAYERS = M2-M7
export PIN_LAYERS_HORIZONTAL = M4
export PIN_LAYERS_VERTICAL = M5 M7
export PIN_SPACING = 0.36
# a configuration that drops into another layout's place names that layout's
# pin map; empty here, so that no other configuration inherits one
export PIN_MAP =
export PIN_MAP_SOURCE =

# spares: a configuration with spare-cell groups names its plan and their reach
export SPARE_PLAN =
export SPARE_REACH =

# placement
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
export PLACED_SLACK_SHARE = 0.05

# clock tree
export CLOCK_LAYER = M5
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CLOCK_MAX_SKEW = 40
export CLOCK_BALANCE = 10
export SCHEDULE_DRIVER = BUFx4_ASAP7_75t_SL
export SCHEDULE_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# timing repair, in ps
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
# cells that hold repair leaves out, for trials
export HOLD_DONT_USE =

# scan: the chains of each clock domain, as ranges of scan_in and scan_out
# bits in proportion to the domain's flops (the SDC times the same ranges),
# and the most loads that one driver of the scan_en tree may take
export SCAN_CHAINS = clk_core 0-21 clk_rd 22-25 clk_cfg 26-31
export SCAN_ENABLE_FANOUT = 64

# routing and fill
export ROUTE_SEED = 1
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 5
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
