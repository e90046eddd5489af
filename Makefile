SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
LANES ?=
export FLOW_HOME THREADS

# Release 2.0, the four-lane derivative: release 1.1's sources (rtl/ with the
# patches of eco/) at LANES = 4 (the patches of four_lanes/), built through the
# whole flow in its own outline. make four-lanes-TARGET makes TARGET in this
# configuration; plain targets make releases 1.0 and 1.1.
FOUR_LANES := build/four_lanes
FOUR_LANES_SRC := $(FOUR_LANES)/src
CONFIGURATION ?= release
ifeq ($(CONFIGURATION),four_lanes)
FLOW_CONFIG := four_lanes/config.mk
FLOW := $(FOUR_LANES)/flow
RTL_ROOT := $(FOUR_LANES_SRC)
SIGNOFF_CONFIG := signoff/seychelles_sde_four_lanes.toml
SIGNOFF_OUT := $(FOUR_LANES)/signoff
XSTATE_DIR := $(FOUR_LANES)/xstate
FOUR_STATE_ROOT := $(FOUR_LANES_SRC)
PICTURE_SUFFIX := _four_lanes
BUMP_SOURCES := signoff/bump_sources_four_lanes.toml
LIMITS := signoff/seychelles_sde_four_lanes.limits.toml
SCAN_SDC := four_lanes/func.sdc
endif

# Release 2.1, the four-lane derivative's 1.1 GHz grade: release 2.0's sources
# with the patches of four_lanes_1100mhz/, in release 2.0's outline and pins.
# make four-lanes-1100mhz-TARGET makes TARGET in this configuration.
GRADE := build/four_lanes_1100mhz
GRADE_SRC := $(GRADE)/src
ifeq ($(CONFIGURATION),four_lanes_1100mhz)
FLOW_CONFIG := four_lanes_1100mhz/config.mk
FLOW := $(GRADE)/flow
RTL_ROOT := $(GRADE_SRC)
SIGNOFF_CONFIG := signoff/seychelles_sde_four_lanes_1100mhz.toml
SIGNOFF_OUT := $(GRADE)/signoff
XSTATE_DIR := $(GRADE)/xstate
FOUR_STATE_ROOT := $(GRADE_SRC)
PICTURE_SUFFIX := _four_lanes_1100mhz
BUMP_SOURCES := signoff/bump_sources_four_lanes.toml
LIMITS := signoff/seychelles_sde_four_lanes_1100mhz.limits.toml
SCAN_SDC := four_lanes_1100mhz/func.sdc
SYNTH_SDC := four_lanes_1100mhz/func.sdc
endif
# Release 2.2: the grade's layout built again with spare-cell groups, from the
# grade's sources. make four-lanes-1100mhz-spares-TARGET makes TARGET in this
# configuration.
SPARES := build/four_lanes_1100mhz_spares
ifeq ($(CONFIGURATION),four_lanes_1100mhz_spares)
FLOW_CONFIG := four_lanes_1100mhz_spares/config.mk
FLOW := $(SPARES)/flow
RTL_ROOT := $(GRADE_SRC)
SIGNOFF_CONFIG := signoff/seychelles_sde_four_lanes_1100mhz_spares.toml
SIGNOFF_OUT := $(SPARES)/signoff
XSTATE_DIR := $(SPARES)/xstate
FOUR_STATE_ROOT := $(GRADE_SRC)
PICTURE_SUFFIX := _four_lanes_1100mhz_spares
BUMP_SOURCES := signoff/bump_sources_four_lanes.toml
LIMITS := signoff/seychelles_sde_four_lanes_1100mhz.limits.toml
SCAN_SDC := four_lanes_1100mhz/func.sdc
SYNTH_SDC := four_lanes_1100mhz/func.sdc
MODE_SDC_DIR := four_lanes_1100mhz
endif
# Release 2.3: release 2.2's routed layout with the metal-only change of
# four_lanes_1100mhz_lock_lost/, from the grade's sources with that folder's
# patches. make four-lanes-1100mhz-lock-lost-TARGET makes TARGET here.
LOCK_LOST := build/four_lanes_1100mhz_lock_lost
LOCK_LOST_SRC := $(LOCK_LOST)/src
ifeq ($(CONFIGURATION),four_lanes_1100mhz_lock_lost)
FLOW_CONFIG := four_lanes_1100mhz_lock_lost/config.mk
FLOW := $(LOCK_LOST)/flow
RTL_ROOT := $(LOCK_LOST_SRC)
SIGNOFF_CONFIG := signoff/seychelles_sde_four_lanes_1100mhz_lock_lost.toml
SIGNOFF_OUT := $(LOCK_LOST)/signoff
XSTATE_DIR := $(LOCK_LOST)/xstate
FOUR_STATE_ROOT := $(LOCK_LOST_SRC)
PICTURE_SUFFIX := _four_lanes_1100mhz_lock_lost
BUMP_SOURCES := signoff/bump_sources_four_lanes.toml
LIMITS := signoff/seychelles_sde_four_lanes_1100mhz.limits.toml
SCAN_SDC := four_lanes_1100mhz/func.sdc
SYNTH_SDC := four_lanes_1100mhz/func.sdc
MODE_SDC_DIR := four_lanes_1100mhz
endif

# Release 2.4: release 2.3's function with a clock gate on each macro clock
# pin, built again through every layer in release 2.3's outline and pins
# (specification, Power recovery). Its sources are release 2.3's with the
# patches of four_lanes_1100mhz_low_power/. make
# four-lanes-1100mhz-low-power-TARGET makes TARGET here.
LOW_POWER := build/four_lanes_1100mhz_low_power
LOW_POWER_SRC := $(LOW_POWER)/src
ifeq ($(CONFIGURATION),four_lanes_1100mhz_low_power)
FLOW_CONFIG := four_lanes_1100mhz_low_power/config.mk
FLOW := $(LOW_POWER)/flow
RTL_ROOT := $(LOW_POWER_SRC)
SIGNOFF_CONFIG := signoff/seychelles_sde_four_lanes_1100mhz_low_power.toml
SIGNOFF_OUT := $(LOW_POWER)/signoff
XSTATE_DIR := $(LOW_POWER)/xstate
FOUR_STATE_ROOT := $(LOW_POWER_SRC)
PICTURE_SUFFIX := _four_lanes_1100mhz_low_power
BUMP_SOURCES := signoff/bump_sources_four_lanes.toml
LIMITS := signoff/seychelles_sde_four_lanes_1100mhz.limits.toml
SCAN_SDC := four_lanes_1100mhz/func.sdc
SYNTH_SDC := four_lanes_1100mhz/func.sdc
MODE_SDC_DIR := four_lanes_1100mhz_low_power
endif

FLOW_CONFIG ?= flow/config.mk
RTL_ROOT ?=
SIGNOFF_CONFIG ?= signoff/seychelles_sde.toml
PICTURE_SUFFIX ?=
BUMP_SOURCES ?= signoff/bump_sources.toml
LIMITS ?= signoff/seychelles_sde.limits.toml
# the constraints that time the scan chains' ports
SCAN_SDC ?= constraints/interfaces.sdc
# the constraints that synthesis reads
SYNTH_SDC ?= constraints/func.sdc
# the folder of the mode constraints that a configuration with its own route hands off
MODE_SDC_DIR ?= $(CONFIGURATION)

include $(FLOW_CONFIG)
# release 2.4 hands off mode constraints of its own, which the views check reads
ifeq ($(CONFIGURATION),four_lanes_1100mhz_low_power)
export VIEWS_SDC_PREFIX := $(MODE_SDC_DIR)_
endif
include tools/flow.mk
include tools/gated_clocks.mk
include tools/gate_cases.mk
include tools/mark_space.mk
-include model/model.mk

FLOW ?= build/flow
SIGNOFF_OUT ?= build/signoff
SYNTH_DIR := $(FLOW)/synth
FLOORPLAN_DIR := $(FLOW)/floorplan
PLACE_DIR := $(FLOW)/place
SPARES_DIR := $(FLOW)/spares
CTS_DIR := $(FLOW)/cts
ROUTE_DIR := $(FLOW)/route
EQUIVALENCE_DIR := $(FLOW)/equivalence
PICTURE_DIR := $(FLOW)/picture
UNITS_DIR := $(FLOW)/units

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# the RTL that synthesis reads: rtl/, or the copy of another configuration
SYNTH_RTL_FILES := $(if $(RTL_ROOT),$(addprefix $(RTL_ROOT)/,$(RTL_FILES)),$(RTL_FILES))
FLOW_ENV := FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS)

# Each stage is keyed on the content of its inputs and of the stage before
# it, so a stamp named after that key stands for a result that is up to date.
key = $(shell cat $(sort $(1)) | sha256sum | cut -c1-16)
SYNTH_KEY := $(shell echo lanes=$(LANES) $(call key,design.json $(SYNTH_RTL_FILES) tools/synth.tcl tools/flow.mk $(wildcard constraints/*.sdc) $(SYNTH_SDC)) | sha256sum | cut -c1-16)
FLOORPLAN_KEY := $(shell echo $(SYNTH_KEY) $(call key,$(FLOW_CONFIG) flow/config.mk $(LAYOUT_SDC) tools/step.tcl flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/pin_map.tcl $(PIN_MAP)) | sha256sum | cut -c1-16)
PLACE_KEY := $(shell echo $(FLOORPLAN_KEY) $(call key,flow/place.tcl flow/scan_stitch.tcl flow/report_loops.tcl \
  $(if $(MACRO_GATE_REACH),flow/macro_gates.tcl flow/place_macro_gates.tcl flow/report_macro_gates.tcl)) | sha256sum | cut -c1-16)
# A configuration with a spare plan places its spares between placement and the tree.
SPARES_KEY := $(shell echo $(PLACE_KEY) $(call key,flow/spares.tcl $(SPARE_PLAN)) | sha256sum | cut -c1-16)
TREE_INPUT_KEY := $(if $(SPARE_PLAN),$(SPARES_KEY),$(PLACE_KEY))
CTS_KEY := $(shell echo $(TREE_INPUT_KEY) $(call key,flow/cts.tcl $(SKEW_SCHEDULE) flow/report_slack.tcl $(if $(MACRO_GATE_REACH),flow/macro_gates.tcl)) | sha256sum | cut -c1-16)
ROUTE_KEY := $(shell echo $(CTS_KEY) $(call key,flow/route.tcl flow/gds.py) | sha256sum | cut -c1-16)
EQUIVALENCE_KEY := $(shell echo $(PLACE_KEY) $(call key,tools/equivalence_job.py) | sha256sum | cut -c1-16)

SYNTH_DONE := $(SYNTH_DIR)/done.$(SYNTH_KEY)
FLOORPLAN_DONE := $(FLOORPLAN_DIR)/done.$(FLOORPLAN_KEY)
PLACE_DONE := $(PLACE_DIR)/done.$(PLACE_KEY)
SPARES_DONE := $(SPARES_DIR)/done.$(SPARES_KEY)
CTS_DONE := $(CTS_DIR)/done.$(CTS_KEY)
ROUTE_DONE := $(ROUTE_DIR)/done.$(ROUTE_KEY)
EQUIVALENCE_DONE := $(EQUIVALENCE_DIR)/done.$(EQUIVALENCE_KEY)

# A configuration with a change list makes its layout by that list alone, on
# another configuration's routed layout (CHANGE_BASE), which it reads and
# never rebuilds: the base's own stamp keys the change.
CHANGE_LIST ?=
CHANGE_BASE ?=
CHANGE_DIR := $(FLOW)/change
CHANGE_BASE_DONE := $(if $(CHANGE_BASE),$(wildcard $(CHANGE_BASE)/route/done.*))
CHANGE_KEY := $(shell echo $(notdir $(CHANGE_BASE_DONE)) $(call key,$(CHANGE_LIST) flow/metal_change.tcl flow/report_change.tcl \
  flow/setup.tcl flow/report_slack.tcl flow/gds.py scripts/scan_shift.py tools/step.tcl tools/flow.mk $(FLOW_CONFIG) \
  four_lanes_1100mhz_spares/config.mk four_lanes_1100mhz/config.mk four_lanes/config.mk flow/config.mk) | sha256sum | cut -c1-16)
CHANGE_DONE := $(CHANGE_DIR)/done.$(CHANGE_KEY)

# Release 1.1 is release 1.0's layout with the change of eco/ made on it
# (targets below).
ECO ?= build/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH_DIR := $(ECO)/synth
ECO_NETLIST_DIR := $(ECO)/netlist
ECO_ROUTE_DIR := $(ECO)/route
# ECO_EXPERIMENT names one more RTL patch, for a trial of another form
ECO_EXPERIMENT ?=
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) $(ECO_EXPERIMENT)
ECO_RTL_PATCHES := $(sort $(wildcard eco/*_rtl.patch)) $(ECO_EXPERIMENT)
ECO_SOURCES := $(shell find rtl tb model tests macros -type f -not -name '*.pyc' | sort) design.json
ECO_SRC_KEY := $(call key,$(ECO_PATCHES) $(ECO_SOURCES))
# The change's routes push some frozen wires aside, which costs frozen paths
# slack; the last repair holds every path to release 1.0's worst routed
# setup slack at SS, 30 ps, and hold at FF to its +9.8 ps (runs/, record 018).
ECO_SETUP_MARGIN := 30
ECO_HOLD_MARGIN := 10

ECO_SYNTH_KEY := $(shell echo $(call key,$(ECO_RTL_PATCHES) $(RTL_FILES)) $(SYNTH_KEY) $(call key,eco/gate_names.py eco/hybrid.py eco/endpoints.txt) | sha256sum | cut -c1-16)
ECO_NETLIST_KEY := $(shell echo $(ECO_SYNTH_KEY) $(PLACE_KEY) $(call key,eco/netlist.tcl flow/setup.tcl flow/scan_swap.tcl) | sha256sum | cut -c1-16)
ECO_ROUTE_KEY := $(shell echo $(ECO_NETLIST_KEY) $(ROUTE_KEY) margin=$(ECO_SETUP_MARGIN)/$(ECO_HOLD_MARGIN) $(call key,tools/eco_layout.tcl eco/layout.sdc eco/crossings.sdc eco/frozen_places.tcl eco/place_new.tcl eco/port_buffers.tcl eco/clock_sinks.tcl eco/stitch.tcl flow/report_slack.tcl flow/report_loops.tcl) | sha256sum | cut -c1-16)
ECO_SRC_DONE := $(ECO_SRC)/done.$(ECO_SRC_KEY)
ECO_SYNTH_DONE := $(ECO_SYNTH_DIR)/done.$(ECO_SYNTH_KEY)
ECO_NETLIST_DONE := $(ECO_NETLIST_DIR)/done.$(ECO_NETLIST_KEY)
ECO_ROUTE_DONE := $(ECO_ROUTE_DIR)/done.$(ECO_ROUTE_KEY)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef fakeram7_64x256.lef)


.PHONY: synth floorplan place spares cts route equivalence early check-floorplan check-floorplan-broken bench check units picture congestion route-check ci

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
place: $(PLACE_DONE)
spares: $(SPARES_DONE)
cts: $(CTS_DONE)
route: $(ROUTE_DONE)
equivalence: $(EQUIVALENCE_DONE)

$(SYNTH_DONE):
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR))
	cat $(SYNTH_DIR)/results.txt
	touch $@

$(FLOORPLAN_DONE): $(SYNTH_DONE)
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log,NETLIST=$(SYNTH_DIR)/synth.v RESULTS=$(FLOORPLAN_DIR)) \
	  || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	grep -E '^(floorplan|scan):' $(FLOORPLAN_DIR)/floorplan.log
	touch $@

$(PLACE_DONE): $(FLOORPLAN_DONE)
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	$(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log,FLOORPLAN=$(FLOORPLAN_DIR)/floorplan.odb RESULTS=$(PLACE_DIR)) \
	  || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	cat $(PLACE_DIR)/reports/slack.txt
	touch $@

# the spares of the plan, fixed on its sites, with the cells that they
# displace moved aside; placed slack before and after
$(SPARES_DONE): $(PLACE_DONE)
	test -n "$(SPARE_PLAN)" || { echo "spares: this configuration has no spare plan"; exit 1; }
	rm -rf $(SPARES_DIR) && mkdir -p $(SPARES_DIR)
	$(call run_layout,flow/spares.tcl,$(SPARES_DIR)/spares.log,PLACED=$(PLACE_DIR)/placed.odb RESULTS=$(SPARES_DIR)) \
	  || { tail -20 $(SPARES_DIR)/spares.log; exit 1; }
	grep -E '^spares:|DPL-' $(SPARES_DIR)/spares.log
	cat $(PLACE_DIR)/reports/slack.txt $(SPARES_DIR)/reports/slack.txt
	touch $@

TREE_INPUT_DONE := $(if $(SPARE_PLAN),$(SPARES_DONE),$(PLACE_DONE))
TREE_INPUT := $(if $(SPARE_PLAN),$(SPARES_DIR)/spared.odb,$(PLACE_DIR)/placed.odb)

$(CTS_DONE): $(TREE_INPUT_DONE)
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(call run_layout,flow/cts.tcl,$(CTS_DIR)/cts.log,CORNERS="SS FF" PLACED=$(TREE_INPUT) RESULTS=$(CTS_DIR)) \
	  || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	cat $(CTS_DIR)/reports/repaired_tree.txt $(CTS_DIR)/reports/slack.txt
	touch $@

$(ROUTE_DONE): $(CTS_DONE)
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	$(call run_layout,flow/route.tcl,$(ROUTE_DIR)/route.log,CORNERS="SS FF" CTS=$(CTS_DIR)/cts.odb CTS_REPORTS=$(CTS_DIR)/reports RESULTS=$(ROUTE_DIR)) \
	  || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/gds.py -rd def_file=$(ROUTE_DIR)/seychelles_sde.def \
	  -rd gds_file=$(ROUTE_DIR)/seychelles_sde.gds -rd top=seychelles_sde > $(ROUTE_DIR)/gds.log 2>&1 \
	  || { tail -5 $(ROUTE_DIR)/gds.log; exit 1; }
	cat $(ROUTE_DIR)/reports/slack.txt
	touch $@

# The release's routed layout: release 1.1's change made on release 1.0's
# layout, or the four-lane derivative's own route. Its skew schedule and the
# crossing constraints of the channel select go with it.
# A configuration with a change list hands off its changed layout, with the
# mode constraints and schedule of its base.
OWN_ROUTE := $(filter four_lanes four_lanes_1100mhz four_lanes_1100mhz_spares four_lanes_1100mhz_lock_lost four_lanes_1100mhz_low_power,$(CONFIGURATION))
FINAL_DIR = $(if $(CHANGE_LIST),$(CHANGE_DIR),$(if $(OWN_ROUTE),$(ROUTE_DIR),$(ECO_ROUTE_DIR)))
FINAL_DONE = $(if $(CHANGE_LIST),$(CHANGE_DONE),$(if $(OWN_ROUTE),$(ROUTE_DONE),$(ECO_ROUTE_DONE)))
FINAL_KEY = $(if $(CHANGE_LIST),$(CHANGE_KEY),$(if $(OWN_ROUTE),$(ROUTE_KEY),$(ECO_ROUTE_KEY)))
FINAL_SCHEDULE = $(if $(OWN_ROUTE),$(SKEW_SCHEDULE),eco/skew_schedule.csv)

# The hand-off folder: the layout and its views, the constraints, the skew
# schedule with its report on the routed clocks, the hold-buffer report, and
# a manifest that is written last. It holds the release's layout, which is
# release 1.0's with the change of eco/ (below).
VIEWS_DIR := $(FLOW)/views
.PHONY: views views-check
views: $(FINAL_DONE)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	for corner in SS TT FF; do \
	  $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/logs/views_$$corner.log,CORNERS=$$corner ROUTED=$(FINAL_DIR)/seychelles_sde.odb SPEF=$(FINAL_DIR)/seychelles_sde.spef RESULTS=$(VIEWS_DIR)) \
	    || { tail -20 $(VIEWS_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_DIR)/seychelles_sde.gds $(FINAL_DIR)/seychelles_sde.v $(FINAL_DIR)/seychelles_sde.spef $(VIEWS_DIR)/
	cp -r constraints $(VIEWS_DIR)/
	$(if $(OWN_ROUTE),for mode in func shift; do cp $(MODE_SDC_DIR)/$$mode.sdc $(VIEWS_DIR)/constraints/$(MODE_SDC_DIR)_$$mode.sdc; done, \
	  cp eco/crossings.sdc $(VIEWS_DIR)/constraints/channel_crossing.sdc)
	cp $(FINAL_SCHEDULE) $(VIEWS_DIR)/skew_schedule.csv
	$(call clock_arrivals,SS,$(FINAL_DIR)/seychelles_sde.def,$(FINAL_DIR)/seychelles_sde.spef,$(VIEWS_DIR)/logs)
	$(call clock_arrivals,FF,$(FINAL_DIR)/seychelles_sde.def,$(FINAL_DIR)/seychelles_sde.spef,$(VIEWS_DIR)/logs)
	python3 scripts/check_clocks.py --arrivals $(VIEWS_DIR)/logs/clock_arrivals_SS.tsv --arrivals-ff $(VIEWS_DIR)/logs/clock_arrivals_FF.tsv \
	  --schedule $(FINAL_SCHEDULE) --groups $(VIEWS_DIR)/schedule_report.csv | tee $(VIEWS_DIR)/schedule_report.txt
	python3 scripts/check_cells.py --layout $(FINAL_DIR)/seychelles_sde.def --hold-buffers $(FINAL_DIR)/reports/hold_buffers.txt \
	  | tee $(VIEWS_DIR)/hold_buffer_report.txt
	$(if $(SPARE_PLAN),python3 scripts/check_spares.py --layout $(FINAL_DIR)/seychelles_sde.def --plan $(SPARE_PLAN) \
	  --reach $(SPARE_REACH) $(if $(CHANGE_LIST),--used $(CHANGE_LIST)) --map $(VIEWS_DIR)/spare_map.csv | tee $(VIEWS_DIR)/spare_report.txt)
	$(if $(CHANGE_LIST),cp $(CHANGE_DIR)/reports/chains.json $(VIEWS_DIR)/scan_chains.json)
	python3 scripts/views_manifest.py --views $(VIEWS_DIR) --route-key $(FINAL_KEY) --configuration $(CONFIGURATION) > $(VIEWS_DIR)/manifest.txt \
	  || { cat $(VIEWS_DIR)/manifest.txt; rm $(VIEWS_DIR)/manifest.txt; exit 1; }
	ls $(VIEWS_DIR)

# each macro clock gate's enable at the gate's clock pin, one corner a session
.PHONY: gate-enables
gate-enables: $(FINAL_DONE)
	rm -rf $(FLOW)/gate_enables && mkdir -p $(FLOW)/gate_enables
	for corner in SS FF; do \
	  $(call run_report,flow/report_gate_enables.tcl,$(FLOW)/gate_enables/$$corner.log,CORNERS=$$corner MODE_SDC_DIR=$(MODE_SDC_DIR) \
	    LAYOUT=$(FINAL_DIR)/seychelles_sde.odb SPEF=$(FINAL_DIR)/seychelles_sde.spef OUT=$(FLOW)/gate_enables/enables_$$corner.txt) \
	    || { tail -20 $(FLOW)/gate_enables/$$corner.log; exit 1; }; \
	done
	cat $(FLOW)/gate_enables/enables_*.txt

# The views as a top level reads them: an empty top that holds the block's
# abstract and timing view at each corner, against the routed block with its
# parasitics, under the same constraints in both modes.
VIEWS_CHECK_DIR := $(FLOW)/views_check
define views_session
	$(call run_views_check,flow/views_check.tcl,$(VIEWS_CHECK_DIR)/$(1)_$${corner}_$${mode}.log,CORNERS=$$corner MODE=$$mode \
	  VIEWS=$(VIEWS_DIR) TOP_VERILOG=$(VIEWS_CHECK_DIR)/top.v ROUTED=$(FINAL_DIR)/seychelles_sde.odb SPEF=$(FINAL_DIR)/seychelles_sde.spef \
	  OUT=$(VIEWS_CHECK_DIR)/$(1)_$${corner}_$${mode}.tsv,$(1)) \
	  || { tail -20 $(VIEWS_CHECK_DIR)/$(1)_$${corner}_$${mode}.log; exit 1; }
endef
views-check:
	test -f $(VIEWS_DIR)/manifest.txt || { echo "views-check: no finished views in $(VIEWS_DIR), run make views"; exit 1; }
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/views_top.py --netlist $(VIEWS_DIR)/seychelles_sde.v --out $(VIEWS_CHECK_DIR)/top.v
	for corner in SS TT FF; do for mode in func shift; do \
	  $(call views_session,top); \
	  $(call views_session,block); \
	done; done
	python3 scripts/views_compare.py --sessions $(VIEWS_CHECK_DIR) --csv $(VIEWS_CHECK_DIR)/views_check.csv \
	  | tee $(VIEWS_CHECK_DIR)/views_check.txt

$(EQUIVALENCE_DONE): $(PLACE_DONE)
	$(call run_equivalence,$(EQUIVALENCE_DIR))
	touch $@

# the routed netlist against the RTL, where the layout is the configuration's own route
.PHONY: equivalence-routed
equivalence-routed: $(ROUTE_DONE)
	$(call run_equivalence_of,$(FLOW)/equivalence_routed,$(SYNTH_DIR),$(ROUTE_DIR)/seychelles_sde.v)

early: $(TREE_INPUT_DONE)
	signoff run $(SIGNOFF_CONFIG) --early $(basename $(TREE_INPUT)).def -j $(THREADS) --out $(SIGNOFF_OUT)/early

check-floorplan: $(TREE_INPUT_DONE)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	  --placed $(basename $(TREE_INPUT)).def --config $(FLOW_CONFIG) --constraints $(SCAN_SDC) $(if $(SPARE_PLAN),--spares $(SPARE_PLAN))

# copies of the layouts with the die that a grown netlist would have been given,
# which the outline item must fail
check-floorplan-broken: place
	rm -rf $(FLOW)/floorplan-broken && mkdir -p $(FLOW)/floorplan-broken
	python3 tests/cases/floorplan_grown_outline.py $(FLOORPLAN_DIR)/floorplan.def $(FLOW)/floorplan-broken/floorplan.def \
	  $(PLACE_DIR)/placed.def $(FLOW)/floorplan-broken/placed.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW)/floorplan-broken/floorplan.def \
	  --placed $(FLOW)/floorplan-broken/placed.def --config $(FLOW_CONFIG) --constraints $(SCAN_SDC)

# scan shift through every chain, on the placed netlist unless SHIFT_NETLIST
# names a later one
SHIFT_DIR := $(FLOW)/shift
SHIFT_NETLIST ?= $(if $(CHANGE_LIST),$(CHANGE_DIR)/seychelles_sde.v,$(PLACE_DIR)/placed.v)
SHIFT_CHAINS ?= $(if $(CHANGE_LIST),$(CHANGE_DIR)/reports/chains.json,$(PLACE_DIR)/reports/chains.json)

.PHONY: shift shift-broken

shift: $(if $(CHANGE_LIST),$(CHANGE_DONE),$(PLACE_DONE))
	$(call run_shift,$(SHIFT_NETLIST),$(SHIFT_CHAINS),$(SHIFT_DIR))

# a copy of the placed netlist with one scan input moved, which must fail
shift-broken: $(PLACE_DONE)
	rm -rf $(SHIFT_DIR)-broken && mkdir -p $(SHIFT_DIR)-broken
	python3 tests/cases/scan_broken_chain.py $(PLACE_DIR)/placed.v $(SHIFT_CHAINS) $(SHIFT_DIR)-broken/placed.v
	$(call run_shift,$(SHIFT_DIR)-broken/placed.v,$(SHIFT_CHAINS),$(SHIFT_DIR)-broken/run)

# the chain order traced from the same broken netlist, which must fail
.PHONY: shift-order-broken
shift-order-broken: $(PLACE_DONE)
	rm -rf $(SHIFT_DIR)-order-broken && mkdir -p $(SHIFT_DIR)-order-broken
	python3 tests/cases/scan_broken_chain.py $(PLACE_DIR)/placed.v $(SHIFT_CHAINS) $(SHIFT_DIR)-order-broken/placed.v
	python3 scripts/scan_shift.py order --netlist $(SHIFT_DIR)-order-broken/placed.v --chains $(SHIFT_CHAINS) \
	  --out $(SHIFT_DIR)-order-broken/chains.json

# the macro clock gates on the workload: the final routed netlist, the
# synthesized one, and a copy of that with one gate held open, which must fail
GATED_CLOCKS_DIR := $(FLOW)/gated_clocks
GATED_CLOCKS_DESIGN := $(firstword $(wildcard $(dir $(FLOW_CONFIG))design.json) design.json)

.PHONY: gated-clocks gated-clocks-synth gated-clocks-broken

gated-clocks: $(FINAL_DONE)
	$(call run_gated_clocks,$(FINAL_DIR)/seychelles_sde.v,$(GATED_CLOCKS_DIR),$(GATED_CLOCKS_DESIGN))

gated-clocks-synth: $(SYNTH_DONE)
	$(call run_gated_clocks,$(SYNTH_DIR)/synth.v,$(GATED_CLOCKS_DIR)_synth,$(GATED_CLOCKS_DESIGN))

gated-clocks-broken: $(SYNTH_DONE)
	rm -rf $(GATED_CLOCKS_DIR)_broken && mkdir -p $(GATED_CLOCKS_DIR)_broken
	python3 tests/cases/gate_stuck_open.py $(SYNTH_DIR)/synth.v $(GATED_CLOCKS_DIR)_broken/synth.v
	$(call run_gated_clocks,$(GATED_CLOCKS_DIR)_broken/synth.v,$(GATED_CLOCKS_DIR)_broken/run,$(GATED_CLOCKS_DESIGN))

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/bench

check:
	bash scripts/check.sh

# the layout to GDS, the whole sign-off run and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh $(CONFIGURATION)

units:
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	$(call run_unit_counts,$(UNITS_DIR))
	cat $(UNITS_DIR)/units_summary.txt

# pictures of the release's routed layout: the README's, and the lanes' floorplan for the specification
draw_picture = FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/picture.py -rd def_file=$(FINAL_DIR)/seychelles_sde.def \
  -rd kind=$(1) -rd width=800 -rd picture=$(PICTURE_DIR)/$(2) $(if $(CHANGE_LIST),-rd used=$(CHANGE_LIST)) > $(PICTURE_DIR)/$(1).log 2>&1 \
  || { tail -5 $(PICTURE_DIR)/$(1).log; exit 1; }

picture: $(FINAL_DONE)
	mkdir -p $(PICTURE_DIR)
	$(call draw_picture,layout,layout$(PICTURE_SUFFIX).png)
	$(call draw_picture,lanes,floorplan_lanes$(PICTURE_SUFFIX).png)
	cp $(PICTURE_DIR)/layout$(PICTURE_SUFFIX).png $(PICTURE_DIR)/floorplan_lanes$(PICTURE_SUFFIX).png doc/

congestion: $(TREE_INPUT_DONE)
	mkdir -p $(FLOW)/congestion
	$(call run_layout,flow/congestion.tcl,$(FLOW)/congestion/congestion.log,PLACED=$(TREE_INPUT) RESULTS=$(FLOW)/congestion)
	$(call congestion_summary,$(FLOW)/congestion/congestion.log)
	cat $(FLOW)/congestion/pin_edges.txt

route-check: place
	rm -rf $(FLOW)/route_check && mkdir -p $(FLOW)/route_check
	$(call run_route_check,flow/route_check.tcl,$(FLOW)/route_check/route_check.log,PLACED=$(PLACE_DIR)/placed.odb RESULTS=$(FLOW)/route_check) \
	  || { tail -5 $(FLOW)/route_check/route_check.log; exit 1; }
	grep -E '^route check:' $(FLOW)/route_check/route_check.log

ci:
	bash .ci/run

# four-state check after reset
XSTATE_DIR ?= build/xstate
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/synth.v
# the sources of release 1.0 unless FOUR_STATE_ROOT names release 1.1's copy;
# FOUR_STATE_RTL_ROOT takes the RTL from elsewhere, under the same bench
FOUR_STATE_ROOT ?= .
FOUR_STATE_RTL_ROOT ?= $(FOUR_STATE_ROOT)
FOUR_STATE_TB := $(FOUR_STATE_ROOT)/tb/four_state_tb.sv +beats=$(FOUR_STATE_ROOT)/tests/cases/short_runs/beats.hex +beat_count=300
MACRO_MODELS := $(filter-out macros/ICGx1_ASAP7_75t_R.v,$(wildcard macros/*.v))

# one run on the RTL in rtl/ or in a patched copy: folder, RTL root, plusargs
define four_state_rtl
	rm -rf $(1) && mkdir -p $(1)
	$(call run_four_state,$(1),macros/*.v $(addprefix $(2)/,$(RTL_FILES)) $(FOUR_STATE_TB) $(3))
endef

# One run on FOUR_STATE_NETLIST: folder, plusargs. The kit's cell models stand in
# for the standard cells, the project's own for the macros. The macro defined
# ahead of the bench makes it read the flush registers by their netlist names.
define four_state_netlist
	test -f $(FOUR_STATE_NETLIST)
	rm -rf $(1) && mkdir -p $(1)
	bash scripts/four_state_cells.sh $(FLOW_HOME) $(1)/cells
	printf '`define FOUR_STATE_NETLIST\n' > $(1)/netlist_names.sv
	$(call run_four_state_gates,$(1),$(1)/cells/*.v $(MACRO_MODELS) $(FOUR_STATE_NETLIST) $(1)/netlist_names.sv $(FOUR_STATE_TB) $(2))
endef

FOUR_STATE_NETLIST_DONE := $(if $(filter $(SYNTH_DIR)/synth.v,$(FOUR_STATE_NETLIST)),$(SYNTH_DONE))

# power-up with one of rst_core_n and rst_rd_n asserted 4 ns after the other, or
# with rst_cfg_n asserted in the last clk_cfg cycle before rst_rd_n is released
FOUR_STATE_RD_LATE := +rd_reset_at_ns=4
FOUR_STATE_CORE_LATE := +core_reset_at_ns=4
FOUR_STATE_CFG_LATE := +cfg_reset_at_ns=6

.PHONY: four-state four-state-rtl four-state-netlist four-state-skew four-state-skew-rtl four-state-skew-netlist
.PHONY: four-state-broken four-state-broken-flush four-state-broken-channel

four-state: four-state-rtl four-state-netlist four-state-skew

four-state-rtl:
	$(call four_state_rtl,$(XSTATE_DIR)/rtl,$(FOUR_STATE_RTL_ROOT))

four-state-netlist: $(FOUR_STATE_NETLIST_DONE)
	$(call four_state_netlist,$(XSTATE_DIR)/netlist)

four-state-skew: four-state-skew-rtl four-state-skew-netlist

four-state-skew-rtl:
	$(call four_state_rtl,$(XSTATE_DIR)/rtl-rd-late,$(FOUR_STATE_ROOT),$(FOUR_STATE_RD_LATE))
	$(call four_state_rtl,$(XSTATE_DIR)/rtl-core-late,$(FOUR_STATE_ROOT),$(FOUR_STATE_CORE_LATE))
	$(call four_state_rtl,$(XSTATE_DIR)/rtl-cfg-late,$(FOUR_STATE_ROOT),$(FOUR_STATE_CFG_LATE))

four-state-skew-netlist: $(FOUR_STATE_NETLIST_DONE)
	$(call four_state_netlist,$(XSTATE_DIR)/netlist-rd-late,$(FOUR_STATE_RD_LATE))
	$(call four_state_netlist,$(XSTATE_DIR)/netlist-core-late,$(FOUR_STATE_CORE_LATE))
	$(call four_state_netlist,$(XSTATE_DIR)/netlist-cfg-late,$(FOUR_STATE_CFG_LATE))

# the RTL with one reset taken out must fail and name the output that went unknown
four-state-broken:
	rm -rf $(XSTATE_DIR)/broken-copy && mkdir -p $(XSTATE_DIR)/broken-copy
	cp -r rtl $(XSTATE_DIR)/broken-copy/
	patch -s -p1 -d $(XSTATE_DIR)/broken-copy < tests/cases/four_state_broken.patch
	$(call four_state_rtl,$(XSTATE_DIR)/broken,$(XSTATE_DIR)/broken-copy)

# the RTL without the flush rule for both resets must fail on the requester's state
four-state-broken-flush:
	rm -rf $(XSTATE_DIR)/broken-flush-copy && mkdir -p $(XSTATE_DIR)/broken-flush-copy
	cp -r rtl $(XSTATE_DIR)/broken-flush-copy/
	patch -s -p1 -d $(XSTATE_DIR)/broken-flush-copy < tests/cases/four_state_no_both_resets.patch
	$(call four_state_rtl,$(XSTATE_DIR)/broken-flush,$(XSTATE_DIR)/broken-flush-copy)

# Release 1.1's RTL whose read side loads its channel copy only while open
# must fail on the unknown copies.
four-state-broken-channel: $(ECO_SRC_DONE)
	rm -rf $(XSTATE_DIR)/broken-channel-copy && mkdir -p $(XSTATE_DIR)/broken-channel-copy
	cp -r $(ECO_SRC)/rtl $(XSTATE_DIR)/broken-channel-copy/
	patch -s -p1 -d $(XSTATE_DIR)/broken-channel-copy < tests/cases/four_state_channel_copy.patch
	$(MAKE) --no-print-directory four-state-rtl FOUR_STATE_ROOT=$(ECO_SRC) XSTATE_DIR=$(XSTATE_DIR)/broken-channel \
	  FOUR_STATE_RTL_ROOT=$(XSTATE_DIR)/broken-channel-copy

# clock, schedule and cell checks on a finished layout
CHECKS_DIR ?= $(FLOW)/checks
CHECK_DEF ?= $(FINAL_DIR)/seychelles_sde.def
CHECK_SPEF ?= $(FINAL_DIR)/seychelles_sde.spef
# the route step extracts one set of parasitics, which serves every corner
CHECK_SPEF_FF ?= $(CHECK_SPEF)
CHECK_SCHEDULE ?= $(FINAL_SCHEDULE)
CHECK_HOLD_BUFFERS ?= $(FINAL_DIR)/reports/hold_buffers.txt
CHECK_GROUPS ?=

.PHONY: check-clocks report-offsets report-classes check-cells check-scripts-broken bump-sources

# Clock arrivals of one corner, in a session of its own: corner, layout,
# parasitics (empty to estimate them from the placement) and output folder.
define clock_arrivals
	$(call run_report,flow/report_clocks.tcl,$(4)/clocks_$(1).log,LAYOUT=$(2) SPEF=$(3) CORNERS=$(1) RESULTS=$(4) ARRIVALS=$(4)/clock_arrivals_$(1).tsv) \
	  || { tail -5 $(4)/clocks_$(1).log; exit 1; }
endef

# An empty CHECK_SPEF estimates the parasitics from the placement, as for the
# tree before routing: make check-clocks CHECK_DEF=$(FLOW)/cts/cts.def CHECK_SPEF=
# CHECK_GROUPS may name a CSV file for the schedule's rows against the arrivals.
check-clocks:
	mkdir -p $(CHECKS_DIR)
	test -f $(CHECK_DEF) || { echo "check-clocks: no layout at $(CHECK_DEF)"; exit 1; }
	for spef in $(CHECK_SPEF) $(CHECK_SPEF_FF); do test -f $$spef || { echo "check-clocks: no parasitics at $$spef"; exit 1; }; done
	$(call clock_arrivals,SS,$(CHECK_DEF),$(CHECK_SPEF),$(CHECKS_DIR))
	$(call clock_arrivals,FF,$(CHECK_DEF),$(CHECK_SPEF_FF),$(CHECKS_DIR))
	python3 scripts/check_clocks.py --arrivals $(CHECKS_DIR)/clock_arrivals_SS.tsv --arrivals-ff $(CHECKS_DIR)/clock_arrivals_FF.tsv \
	  --schedule $(CHECK_SCHEDULE) $(addprefix --groups ,$(CHECK_GROUPS))

# Slack into, out of and around each lane's R3 phase loop, as built and with
# the schedule's offset taken out, at each corner in a session of its own.
define offsets_report
	$(call run_offsets_report,flow/report_offsets.tcl,$(CHECKS_DIR)/offsets_$(1).log,LAYOUT=$(CHECK_DEF) SPEF=$(2) CORNERS=$(1) \
	  HOLD_BUFFERS=$(CHECK_HOLD_BUFFERS) OFFSETS=$(CHECKS_DIR)/offsets_$(1).txt) || { tail -5 $(CHECKS_DIR)/offsets_$(1).log; exit 1; }
endef

report-offsets:
	mkdir -p $(CHECKS_DIR)
	for input in $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_SPEF_FF) $(CHECK_HOLD_BUFFERS); do \
	  test -f $$input || { echo "report-offsets: no $$input"; exit 1; }; done
	$(call offsets_report,SS,$(CHECK_SPEF))
	$(call offsets_report,FF,$(CHECK_SPEF_FF))
	cat $(CHECKS_DIR)/offsets_SS.txt

# Worst slack into and out of each scheduled register group and SRAM macro
# group, with the hold buffers in front of them, each corner in a session of
# its own: the figures that the schedule's reasons give.
define schedule_report
	$(call run_offsets_report,flow/report_schedule.tcl,$(CHECKS_DIR)/schedule_$(1).log,LAYOUT=$(CHECK_DEF) SPEF=$(2) CORNERS=$(1) \
	  HOLD_BUFFERS=$(CHECK_HOLD_BUFFERS) SCHEDULE_REPORT=$(CHECKS_DIR)/schedule_$(1).txt) || { tail -5 $(CHECKS_DIR)/schedule_$(1).log; exit 1; }
endef

.PHONY: report-schedule
report-schedule:
	mkdir -p $(CHECKS_DIR)
	for input in $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_SPEF_FF) $(CHECK_HOLD_BUFFERS); do \
	  test -f $$input || { echo "report-schedule: no $$input"; exit 1; }; done
	$(call schedule_report,SS,$(CHECK_SPEF))
	$(call schedule_report,FF,$(CHECK_SPEF_FF))
	cat $(CHECKS_DIR)/schedule_SS.txt $(CHECKS_DIR)/schedule_FF.txt

# clk_core endpoints under SLACK_LIMIT ps at SS, by the units that they run
# between: on the placement with ideal clocks when CHECK_SPEF is empty
SLACK_LIMIT ?= 100
report-classes:
	mkdir -p $(CHECKS_DIR)
	$(call run_offsets_report,flow/report_classes.tcl,$(CHECKS_DIR)/classes.log,LAYOUT=$(CHECK_DEF) SPEF=$(CHECK_SPEF) CORNERS=SS \
	  SLACK_LIMIT=$(SLACK_LIMIT) CLASSES=$(CHECKS_DIR)/classes.txt) || { tail -5 $(CHECKS_DIR)/classes.log; exit 1; }
	cat $(CHECKS_DIR)/classes.txt

check-cells:
	python3 scripts/check_cells.py --layout $(CHECK_DEF) $(addprefix --hold-buffers ,$(CHECK_HOLD_BUFFERS))

.PHONY: check-spares
check-spares:
	test -n "$(SPARE_PLAN)" || { echo "check-spares: this configuration has no spare plan"; exit 1; }
	python3 scripts/check_spares.py --layout $(CHECK_DEF) --plan $(SPARE_PLAN) --reach $(SPARE_REACH) $(if $(CHANGE_LIST),--used $(CHANGE_LIST))

# one case of a check script: name, exit status, a line that its output
# must hold, and the command
define script_case
	status=0; $(4) > $(CHECKS_DIR)/cases/$(1).txt 2>&1 || status=$$?; \
	if [ $$status -eq $(2) ] && grep -qF -- "$(3)" $(CHECKS_DIR)/cases/$(1).txt; then \
	  echo "as expected: $(1) exits $$status with \"$(3)\""; \
	else \
	  echo "NOT AS EXPECTED: $(1) exits $$status, expected $(2) with \"$(3)\""; cat $(CHECKS_DIR)/cases/$(1).txt; exit 1; \
	fi
endef
clocks_case = python3 scripts/check_clocks.py --arrivals tests/cases/check_clocks_$(1).tsv --arrivals-ff tests/cases/check_clocks_good_ff.tsv \
  --schedule tests/cases/check_clocks_$(2).csv
cells_case = python3 scripts/check_cells.py --layout tests/cases/check_cells_$(1).def --hold-buffers tests/cases/check_cells_$(2).txt
clocks_ff_case = python3 scripts/check_clocks.py --arrivals tests/cases/check_clocks_good.tsv --arrivals-ff tests/cases/check_clocks_$(1).tsv \
  --schedule tests/cases/check_clocks_good.csv
compare_case = python3 scripts/views_compare.py --sessions tests/cases --prefix views_compare_$(1)_ --corners SS $(2)
comma := ,
spares_case = python3 scripts/check_spares.py --layout tests/cases/check_spares_$(1).def --plan tests/cases/check_spares_$(2).csv $(3)
# The spare check's small layouts serve the floorplan check's scan items too,
# although they fail its outline, macro and pin items.
floorplan_spares_case = python3 scripts/check_floorplan.py --floorplan tests/cases/check_spares_$(1).def \
  --placed tests/cases/check_spares_$(1).def --config four_lanes_1100mhz_spares/config.mk --constraints four_lanes_1100mhz/func.sdc \
  --spares tests/cases/check_spares_good.csv $(2)

# each check passes on its good case and fails on every bad one with the item expected
check-scripts-broken:
	rm -rf $(CHECKS_DIR)/cases && mkdir -p $(CHECKS_DIR)/cases
	@$(call script_case,clocks_good,0,PASS schedule arrivals:,$(call clocks_case,good,good))
	@$(call script_case,clocks_late_sink,1,FAIL clk_core skew:,$(call clocks_case,late_sink,good))
	@$(call script_case,clocks_insertion,1,FAIL clk_core insertion mean:,$(call clocks_case,insertion,good))
	@$(call script_case,clocks_cfg_balance,1,FAIL clk_cfg balance:,$(call clocks_case,cfg_balance,good))
	@$(call script_case,clocks_missed_offset,1,FAIL schedule arrivals:,$(call clocks_case,missed_offset,good))
	@$(call script_case,clocks_offset_range,1,offset +120.0 ps is outside -60 to +90 ps,$(call clocks_case,good,offset_range))
	@$(call script_case,clocks_bad_rows_reason,1,u_carry_ram.u_macro: no reason,$(call clocks_case,good,bad_rows))
	@$(call script_case,clocks_bad_rows_kind,1,is neither a loop register nor an SRAM clock pin,$(call clocks_case,good,bad_rows))
	@$(call script_case,clocks_bad_rows_match,1,lanes[3].u_lane.u_r3.phase_q*: matches no clock sink,$(call clocks_case,good,bad_rows))
	@$(call script_case,clocks_bad_line,2,arrival '2x5.3' is not a number,$(call clocks_case,bad_line,good))
	@$(call script_case,clocks_no_schedule,2,cannot read the schedule,$(call clocks_case,good,missing))
	@$(call script_case,clocks_no_ff,2,--arrivals-ff,python3 scripts/check_clocks.py --arrivals tests/cases/check_clocks_good.tsv \
	  --schedule tests/cases/check_clocks_good.csv)
	@$(call script_case,cells_good,0,PASS hold buffers:,$(call cells_case,good,good_hold))
	@$(call script_case,cells_hold_area,1,of the standard-cell area,$(call cells_case,good,hold_area))
	@$(call script_case,cells_hold_missing,1,hold77 is not in the layout,$(call cells_case,good,hold_missing))
	@$(call script_case,cells_hold_kind,1,_1235_ is a NAND2xp5_ASAP7_75t_R,$(call cells_case,good,hold_missing))
	@$(call script_case,cells_slvt,1,FAIL slvt share:,$(call cells_case,slvt,good_hold))
	@$(call script_case,cells_no_list,2,cannot read the hold-buffer list,$(call cells_case,good,missing))
	@$(call script_case,cells_no_nets,2,the layout has no NETS section,$(call cells_case,no_nets,good_hold))
	@$(call script_case,cells_by_load,0,1 end on macro inputs,$(call cells_case,good,good_hold))
	@$(call script_case,clocks_ff_good,0,PASS schedule arrivals at FF:,$(call clocks_ff_case,good_ff))
	@$(call script_case,clocks_ff_short,1,FAIL schedule arrivals at FF:,$(call clocks_ff_case,ff_misses))
	@$(call script_case,clocks_ff_macro,1,FAIL unscheduled SRAM clock pins at FF:,$(call clocks_ff_case,ff_misses))
	@$(call script_case,clocks_ff_missing,2,no line for u_mark_queue.count_q[1],$(call clocks_ff_case,ff_missing))
	@$(call script_case,clocks_ff_no_arrival,1,has no arrival on clk_core at FF,$(call clocks_ff_case,ff_no_arrival))
	@$(call script_case,clocks_ff_columns,2,'arrival_ff_ps'],$(call clocks_ff_case,good))
	@$(call script_case,compare_good,0,PASS timed ports:,$(call compare_case,good,--modes func))
	@$(call script_case,compare_one_side,1,mark_valid hold: timed at the block only,$(call compare_case,one_side,--modes func))
	@$(call script_case,compare_no_session,2,cannot read a session,$(call compare_case,good,--modes func shift))
	mkdir -p $(CHECKS_DIR)/cases/views_partial/constraints
	while read -r name; do echo x > $(CHECKS_DIR)/cases/views_partial/$$name; done < tests/cases/views_manifest_partial.txt
	@$(call script_case,manifest_missing,1,seychelles_sde_tt.lib is missing,python3 scripts/views_manifest.py --views $(CHECKS_DIR)/cases/views_partial --route-key 0)
	@$(call script_case,manifest_unnamed,1,seychelles_sde_old.lef is not named in the manifest,python3 scripts/views_manifest.py --views $(CHECKS_DIR)/cases/views_partial --route-key 0)
	@$(call script_case,spares_good,0,PASS reach:,$(call spares_case,good,good,--reach 8 --map $(CHECKS_DIR)/cases/spares_good_map.csv))
	@$(call script_case,spares_good_map,0,spare_g01_nand2_0$(comma)nand2$(comma)NAND2x1_ASAP7_75t_L$(comma)20.250$(comma)1.350$(comma)unused,\
	  cat $(CHECKS_DIR)/cases/spares_good_map.csv)
	@$(call script_case,spares_missing,1,spare_g01_nand2_0 is not in the layout,$(call spares_case,missing,good,--reach 8))
	@$(call script_case,spares_loaded,1,spare_g00_buf_0/Y drives _0006_ with _0101_/B,\
	  $(call spares_case,loaded,good,--reach 8 --map $(CHECKS_DIR)/cases/spares_loaded_map.csv))
	@$(call script_case,spares_loaded_map,0,spare_g00_buf_0$(comma)buf$(comma)BUFx2_ASAP7_75t_L$(comma)5.454$(comma)1.350$(comma)used,\
	  cat $(CHECKS_DIR)/cases/spares_loaded_map.csv)
	@$(call script_case,spares_untied,1,spare_g01_flop_core_0/SE is on scan_en$(comma) driven by port scan_en,$(call spares_case,untied,good,--reach 8))
	@$(call script_case,spares_clock,1,spare_g00_flop_cfg_0/CLK traces back to port clk_core$(comma) not clk_cfg,$(call spares_case,clock,good,--reach 8))
	@$(call script_case,spares_reach,1,lies 5.643 um from g01$(comma) the nearest complete group,$(call spares_case,good,good,--reach 5))
	@$(call script_case,spares_resized,1,spare_g00_nand2_0 is a NAND2x2_ASAP7_75t_L$(comma) planned NAND2x1_ASAP7_75t_L,\
	  $(call spares_case,resized,good,--reach 8))
	@$(call script_case,spares_bad_row,2,line 12: x_um '20.5.74' is not a number,$(call spares_case,good,bad_row,--reach 8))
	@$(call script_case,spares_no_plan,2,cannot read the plan,$(call spares_case,good,missing,--reach 8))
	@$(call script_case,floorplan_spares_good,1,PASS scan cells:,$(call floorplan_spares_case,good))
	@$(call script_case,floorplan_spares_untied,1,spare flop spare_g01_flop_core_0 has SE on scan_en$(comma) not on a low tie of group g01,\
	  $(call floorplan_spares_case,untied))
	@$(call script_case,spares_used_good,0,PASS used: 1 spare named by tests/cases/check_spares_used.csv,\
	  $(call spares_case,used,good,--reach 22 --used tests/cases/check_spares_used.csv --map $(CHECKS_DIR)/cases/spares_used_map.csv))
	@$(call script_case,spares_used_map,0,spare_g01_flop_core_0$(comma)flop_core$(comma)SDFHx1_ASAP7_75t_R$(comma)18.900$(comma)1.350$(comma)used,\
	  cat $(CHECKS_DIR)/cases/spares_used_map.csv)
	@$(call script_case,spares_used_reach,1,lies 21.087 um from g00$(comma) the nearest group with an unused flop_core,\
	  $(call spares_case,used,good,--reach 8 --used tests/cases/check_spares_used.csv))
	@$(call script_case,spares_used_unlisted,1,spare_g01_flop_core_0/SE is on scan_en$(comma) driven by port scan_en,\
	  $(call spares_case,used,good,--reach 22))
	@$(call script_case,spares_used_still_tied,1,spare_g00_nand2_0 is listed as used but still tied off,\
	  $(call spares_case,used,good,--reach 22 --used tests/cases/check_spares_used_bad.csv))
	@$(call script_case,spares_used_no_list,2,cannot read the change list,\
	  $(call spares_case,used,good,--reach 22 --used tests/cases/check_spares_missing.csv))
	@$(call script_case,spares_used_far,1,spare_g00_nand2_0 lies 21.087 um from lanes[0].u_lane.u_d6.state_q[1],\
	  $(call spares_case,used_far,good,--reach 8 --used tests/cases/check_spares_used_far.csv))
	@$(call script_case,floorplan_spares_used,1,PASS scan cells:,$(call floorplan_spares_case,used,--used tests/cases/check_spares_used.csv))
	@$(call script_case,floorplan_spares_used_bad,1,spare flop spare_g01_flop_core_0 has SI on _0006_$(comma) not on a low tie of group g01,\
	  $(call floorplan_spares_case,used,--used tests/cases/check_spares_used_bad.csv))

# generated: the pin map of the layout that this configuration replaces, from
# that layout's routed DEF (make four-lanes-route first)
.PHONY: pin-map
pin-map:
	test -n "$(PIN_MAP)" || { echo "pin-map: this configuration takes no pin map"; exit 1; }
	python3 scripts/pin_map.py --layout $(PIN_MAP_SOURCE) $(if $(PIN_MAP_NAME),--source "$(PIN_MAP_NAME)") --out $(PIN_MAP)

# generated: the supply sources for static IR, from the floorplan and the placed grid
bump-sources: place
	python3 scripts/bump_sources.py --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACE_DIR)/placed.def \
	  --out $(BUMP_SOURCES)
	mkdir -p $(CHECKS_DIR)
	printf 'include = ["$(LIMITS)", "$(BUMP_SOURCES)"]\ndesign = "design.json"\n' \
	  > $(CHECKS_DIR)/bump_sources_only.toml
	signoff validate $(CHECKS_DIR)/bump_sources_only.toml

# Release 1.1: the channel select, as a functional change of the frozen
# layout. The frozen RTL and scripts stay as they are and rebuild release
# 1.0's layout; a copy of the sources with the patches of eco/ applied holds
# the changed RTL and tests, and the change is made on the routed layout.
.PHONY: eco-src eco-synth eco-netlist eco-route eco-equivalence eco-bench
eco-src: $(ECO_SRC_DONE)
eco-synth: $(ECO_SYNTH_DONE)
eco-netlist: $(ECO_NETLIST_DONE)
eco-route: $(ECO_ROUTE_DONE)

# the sources with the change applied, and the cases that its generator writes
$(ECO_SRC_DONE):
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests macros design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

# The changed RTL's netlist, with its clock gates named as the frozen
# netlist named the gates of the same registers, and the netlist that the
# layout takes on: the frozen one with the changed cones of eco/endpoints.txt.
$(ECO_SYNTH_DONE): $(SYNTH_DONE) | $(ECO_SRC_DONE)
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call run_synthesis_of,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))
	python3 eco/gate_names.py $(SYNTH_DIR)/synth.v $(ECO_SYNTH_DIR)/synth.v $(ECO_SYNTH_DIR)/synth_named.v
	python3 eco/hybrid.py --frozen $(SYNTH_DIR)/synth.v --changed $(ECO_SYNTH_DIR)/synth_named.v \
	  --endpoints eco/endpoints.txt --lef $(ECO_LEFS) --out $(ECO_SYNTH_DIR)/netlist.v
	touch $@

$(ECO_NETLIST_DONE): $(ECO_SYNTH_DONE) $(PLACE_DONE)
	rm -rf $(ECO_NETLIST_DIR) && mkdir -p $(ECO_NETLIST_DIR)
	$(call run_layout,eco/netlist.tcl,$(ECO_NETLIST_DIR)/netlist.log,NETLIST=$(ECO_SYNTH_DIR)/netlist.v \
	  CHAINS=$(PLACE_DIR)/reports/chains.json RESULTS=$(ECO_NETLIST_DIR)) \
	  || { tail -20 $(ECO_NETLIST_DIR)/netlist.log; exit 1; }
	grep -E '^eco netlist: [0-9]' $(ECO_NETLIST_DIR)/netlist.log
	touch $@

$(ECO_ROUTE_DONE): $(ECO_NETLIST_DONE) $(ROUTE_DONE)
	rm -rf $(ECO_ROUTE_DIR) && mkdir -p $(ECO_ROUTE_DIR)
	$(call run_layout,tools/eco_layout.tcl,$(ECO_ROUTE_DIR)/layout.log,CORNERS="SS FF" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FROZEN=$(ROUTE_DIR)/seychelles_sde.odb \
	  FROZEN_HOLD_BUFFERS=$(ROUTE_DIR)/reports/hold_buffers.txt ECO_NETLIST=$(ECO_NETLIST_DIR)/eco.v \
	  CHAINS=$(PLACE_DIR)/reports/chains.json RESULTS=$(ECO_ROUTE_DIR)) \
	  || { tail -20 $(ECO_ROUTE_DIR)/layout.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/gds.py -rd def_file=$(ECO_ROUTE_DIR)/seychelles_sde.def \
	  -rd gds_file=$(ECO_ROUTE_DIR)/seychelles_sde.gds -rd top=seychelles_sde > $(ECO_ROUTE_DIR)/gds.log 2>&1 \
	  || { tail -5 $(ECO_ROUTE_DIR)/gds.log; exit 1; }
	grep -E '^eco:' $(ECO_ROUTE_DIR)/layout.log
	cat $(ECO_ROUTE_DIR)/reports/slack.txt
	touch $@

# the routed netlist against the changed RTL
eco-equivalence: $(ECO_ROUTE_DONE)
	$(call run_equivalence_of,$(ECO)/equivalence,$(ECO_SYNTH_DIR),$(ECO_ROUTE_DIR)/seychelles_sde.v)

# the changed RTL's bench, coverage and mutants
eco-bench: $(ECO_SRC_DONE)
	signoff run signoff/seychelles_sde_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/eco_bench

# Release 2.0: the four-lane derivative. Its sources are release 1.1's (the
# copy above) with the patches of four_lanes/, and the cases that its
# generator writes at four lanes.
FOUR_LANES_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard four_lanes/*.patch))
FOUR_LANES_SRC_KEY := $(call key,$(FOUR_LANES_PATCHES) $(ECO_SOURCES))
FOUR_LANES_SRC_DONE := $(FOUR_LANES_SRC)/done.$(FOUR_LANES_SRC_KEY)
ifeq ($(CONFIGURATION),four_lanes)
ifeq ($(wildcard $(FOUR_LANES_SRC_DONE)),)
$(error the four-lane sources are not made: make four-lanes-TARGET makes them first)
endif
endif

.PHONY: four-lanes-src
four-lanes-src: $(FOUR_LANES_SRC_DONE)

$(FOUR_LANES_SRC_DONE):
	rm -rf $(FOUR_LANES_SRC) && mkdir -p $(FOUR_LANES_SRC)
	cp -r rtl tb model tests macros design.json $(FOUR_LANES_SRC)/
	for patch in $(FOUR_LANES_PATCHES); do patch -s -p1 -d $(FOUR_LANES_SRC) < $$patch || exit 1; done
	cd $(FOUR_LANES_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

four-lanes-%: $(FOUR_LANES_SRC_DONE)
	$(MAKE) --no-print-directory CONFIGURATION=four_lanes $*

# Release 2.1: the 1.1 GHz grade. Its sources are release 2.0's with the
# patches of four_lanes_1100mhz/.
GRADE_PATCHES := $(FOUR_LANES_PATCHES) $(sort $(wildcard four_lanes_1100mhz/*.patch))
GRADE_SRC_KEY := $(call key,$(GRADE_PATCHES) $(ECO_SOURCES))
GRADE_SRC_DONE := $(GRADE_SRC)/done.$(GRADE_SRC_KEY)
ifeq ($(CONFIGURATION),four_lanes_1100mhz)
ifeq ($(wildcard $(GRADE_SRC_DONE)),)
$(error the grade's sources are not made: make four-lanes-1100mhz-TARGET makes them first)
endif
endif

.PHONY: four-lanes-1100mhz-src
four-lanes-1100mhz-src: $(GRADE_SRC_DONE)

$(GRADE_SRC_DONE):
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb model tests macros design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	cd $(GRADE_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

four-lanes-1100mhz-%: $(GRADE_SRC_DONE)
	$(MAKE) --no-print-directory CONFIGURATION=four_lanes_1100mhz $*

# Release 2.2: the grade with spare-cell groups, from the grade's sources.
ifeq ($(CONFIGURATION),four_lanes_1100mhz_spares)
ifeq ($(wildcard $(GRADE_SRC_DONE)),)
$(error the grade's sources are not made: make four-lanes-1100mhz-spares-TARGET makes them first)
endif
endif

four-lanes-1100mhz-spares-%: $(GRADE_SRC_DONE)
	$(MAKE) --no-print-directory CONFIGURATION=four_lanes_1100mhz_spares $*

# generated: the spare plan, from the placed layout that SPARE_PLAN_LAYOUT
# names, release 2.1's unless the configuration sets its own (make
# four-lanes-1100mhz-place first)
SPARE_PLAN_LAYOUT ?= $(GRADE)/flow/place/placed.def
SPARE_PLAN_SOURCE ?= release 2.1's placed layout (make four-lanes-1100mhz-spares-spare-plan)
.PHONY: spare-plan
spare-plan:
	test -n "$(SPARE_PLAN)" || { echo "spare-plan: this configuration has no spare plan"; exit 1; }
	python3 scripts/spare_plan.py --placed $(SPARE_PLAN_LAYOUT) --reach $(SPARE_REACH) $(SPARE_PLAN_ARGS) \
	  --source "$(SPARE_PLAN_SOURCE)" --out $(SPARE_PLAN)

# a scratch trial of the metal-only stage on release 2.2's routed layout
include four_lanes_1100mhz_spares/trial/trial.mk

# Release 2.3: the lock-lost flag and ID version 0x03, made on release 2.2's
# routed layout in the metal layers alone (specification, Metal-only change of
# release 2.3). Its sources are the grade's with the patches of
# four_lanes_1100mhz_lock_lost/; the grade's own sources stay as they are.
LOCK_LOST_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard four_lanes_1100mhz_lock_lost/*.patch))
LOCK_LOST_SRC_KEY := $(call key,$(LOCK_LOST_PATCHES) $(ECO_SOURCES))
LOCK_LOST_SRC_DONE := $(LOCK_LOST_SRC)/done.$(LOCK_LOST_SRC_KEY)
ifeq ($(CONFIGURATION),four_lanes_1100mhz_lock_lost)
ifeq ($(wildcard $(LOCK_LOST_SRC_DONE)),)
$(error release 2.3's sources are not made: make four-lanes-1100mhz-lock-lost-TARGET makes them first)
endif
endif

.PHONY: four-lanes-1100mhz-lock-lost-src
four-lanes-1100mhz-lock-lost-src: $(LOCK_LOST_SRC_DONE)

$(LOCK_LOST_SRC_DONE):
	rm -rf $(LOCK_LOST_SRC) && mkdir -p $(LOCK_LOST_SRC)
	cp -r rtl tb model tests macros design.json $(LOCK_LOST_SRC)/
	for patch in $(LOCK_LOST_PATCHES); do patch -s -p1 -d $(LOCK_LOST_SRC) < $$patch || exit 1; done
	cd $(LOCK_LOST_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

four-lanes-1100mhz-lock-lost-%: $(LOCK_LOST_SRC_DONE)
	$(MAKE) --no-print-directory CONFIGURATION=four_lanes_1100mhz_lock_lost $*

# Release 2.4: release 2.3's sources with the macro clock gates of
# four_lanes_1100mhz_low_power/, built through every layer.
LOW_POWER_PATCHES := $(LOCK_LOST_PATCHES) $(sort $(wildcard four_lanes_1100mhz_low_power/*.patch))
LOW_POWER_SRC_KEY := $(call key,$(LOW_POWER_PATCHES) $(ECO_SOURCES))
LOW_POWER_SRC_DONE := $(LOW_POWER_SRC)/done.$(LOW_POWER_SRC_KEY)
ifeq ($(CONFIGURATION),four_lanes_1100mhz_low_power)
ifeq ($(wildcard $(LOW_POWER_SRC_DONE)),)
$(error release 2.4's sources are not made: make four-lanes-1100mhz-low-power-TARGET makes them first)
endif
endif

.PHONY: four-lanes-1100mhz-low-power-src
four-lanes-1100mhz-low-power-src: $(LOW_POWER_SRC_DONE)

$(LOW_POWER_SRC_DONE):
	rm -rf $(LOW_POWER_SRC) && mkdir -p $(LOW_POWER_SRC)
	cp -r rtl tb model tests macros design.json $(LOW_POWER_SRC)/
	for patch in $(LOW_POWER_PATCHES); do patch -s -p1 -d $(LOW_POWER_SRC) < $$patch || exit 1; done
	cd $(LOW_POWER_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

four-lanes-1100mhz-low-power-%: $(LOW_POWER_SRC_DONE)
	$(MAKE) --no-print-directory CONFIGURATION=four_lanes_1100mhz_low_power $*

# Exact macro clock gates on release 2.4's RTL: the directed gate cases with
# the gate monitor, the same on a copy whose readout read gate takes i0_valid
# (variant readout_read_unqualified), which must fail, and the monitor beside
# every run of the bench. gate-cases-of runs the cases on any source folder.
GATE_CLOCKS := +period_ns=0.90909 +rd_period_ns=0.83333
GATE_CASES_DIR ?= $(LOW_POWER)/gate_cases
GATE_EXACT_DIR ?= $(LOW_POWER)/gate_exact
# each run keeps about two cores busy
GATE_JOBS ?= 2

.PHONY: four-lanes-1100mhz-low-power-gate-cases four-lanes-1100mhz-low-power-gate-cases-broken
.PHONY: four-lanes-1100mhz-low-power-gate-exact gate-cases-of
four-lanes-1100mhz-low-power-gate-cases: $(LOW_POWER_SRC_DONE)
	$(call run_gate_cases,$(GATE_CASES_DIR),$(LOW_POWER_SRC),$(GATE_CLOCKS))

four-lanes-1100mhz-low-power-gate-cases-broken: $(LOW_POWER_SRC_DONE)
	rm -rf $(GATE_CASES_DIR)_broken && mkdir -p $(GATE_CASES_DIR)_broken
	cp -r $(LOW_POWER_SRC) $(GATE_CASES_DIR)_broken/src
	patch -s -p1 -d $(GATE_CASES_DIR)_broken/src < tests/cases/gate_variant_readout_read_unqualified.patch
	$(call run_gate_cases,$(GATE_CASES_DIR)_broken/run,$(GATE_CASES_DIR)_broken/src,$(GATE_CLOCKS))

four-lanes-1100mhz-low-power-gate-exact: $(LOW_POWER_SRC_DONE)
	$(call run_gate_exact,$(GATE_EXACT_DIR),four_lanes_1100mhz_low_power/design.json,$(MACRO_MODELS),$(GATE_CLOCKS),$(GATE_JOBS))

gate-cases-of:
	test -n "$(GATE_CASES_SRC)" -a -d "$(GATE_CASES_SRC)/rtl" || { echo "GATE_CASES_SRC names no source folder"; exit 1; }
	$(call run_gate_cases,$(GATE_CASES_DIR),$(GATE_CASES_SRC),$(GATE_CLOCKS))

# Marks against a full mark queue on release 2.4's RTL (tb/mark_space_tb.sv)
# at LANES 4, 3 and 2, and the same on a copy whose issue unit reserves as
# before the mend, which must fail with marks lost and the assertions on the
# free count and the frame FIFOs firing.
MARK_SPACE_DIR ?= $(LOW_POWER)/mark_space

.PHONY: four-lanes-1100mhz-low-power-mark-space four-lanes-1100mhz-low-power-mark-space-broken
four-lanes-1100mhz-low-power-mark-space: $(LOW_POWER_SRC_DONE)
	$(call run_mark_space,$(MARK_SPACE_DIR),$(LOW_POWER_SRC),$(GATE_CLOCKS))

four-lanes-1100mhz-low-power-mark-space-broken: $(LOW_POWER_SRC_DONE)
	rm -rf $(MARK_SPACE_DIR)_broken && mkdir -p $(MARK_SPACE_DIR)_broken
	cp -r $(LOW_POWER_SRC) $(MARK_SPACE_DIR)_broken/src
	patch -s -p1 -d $(MARK_SPACE_DIR)_broken/src < tests/cases/mark_space_old_reservation.patch
	$(call run_mark_space,$(MARK_SPACE_DIR)_broken/run,$(MARK_SPACE_DIR)_broken/src,$(GATE_CLOCKS))

# Issue unit rules on release 2.4's RTL (formal/issue_rules.sv): the unit and
# one lane from free inputs, proved by PDR, with covers that reach each rule's
# case. The broken target runs the same on a copy whose swap hold is one
# cycle, which must fail, and the variant target on a copy with the gate
# variant tag_ahead_set_any_tag, which must pass. A run passes only if every
# assertion is proved and every cover reached, so an undecided proof or a
# time-out fails. TMPDIR is short because the prover's engine can hang under
# a long one.
ISSUE_PROOF_DIR ?= $(LOW_POWER)/issue_proof

# proof: folder, source folder
define run_issue_proof
	rm -rf $(1) && mkdir -p $(1)
	TIMEFORMAT='issue proof: %R s'; time TMPDIR=/tmp ISSUE_RTL=$(abspath $(2)/rtl) ISSUE_MACROS=$(abspath $(2)/macros) ISSUE_FORMAL=$(CURDIR)/formal \
	  sby -j 2 --prefix $(1)/run formal/issue_rules.sby > $(1)/sby.log 2>&1 || status=$$?; \
	sby --statusfmt csv --latest $(1)/run_prove > $(1)/properties.csv 2>> $(1)/sby.log || status=$${status:-1}; \
	prove=$$(cut -d ' ' -f 1 $(1)/run_prove/status 2>/dev/null); cover=$$(cut -d ' ' -f 1 $(1)/run_cover/status 2>/dev/null); \
	asserts=$$(grep -c ': assert (' formal/issue_rules.sv); covers=$$(grep -c ': cover (' formal/issue_rules.sv); \
	proved=$$(grep -c ',ASSERT,PASS,' $(1)/properties.csv); reached=$$(grep -c ',COVER,PASS,' $(1)/properties.csv); \
	failed=$$(awk -F , '$$7 == "ASSERT" && $$8 == "FAIL" && $$9 !~ /induct/ { sub(/^issue_rules[.]/, "", $$5); print $$5 }' $(1)/properties.csv | sort | paste -sd ' '); \
	echo "issue proof: $$proved of $$asserts assertions proved, $$reached of $$covers covers reached"; \
	if [ -z "$$status" ] && [ "$$prove" = PASS ] && [ "$$cover" = PASS ] && [ "$$asserts" -gt 0 ] \
	  && [ "$$proved" -eq "$$asserts" ] && [ "$$reached" -eq "$$covers" ]; then \
	  echo "ISSUE PROOF PASS"; \
	else \
	  echo "ISSUE PROOF FAIL: prove $${prove:-ERROR}, cover $${cover:-ERROR}$${failed:+, counterexample to $$failed}"; \
	  grep -E 'summary: +(engine|counterexample)' $(1)/sby.log; \
	  exit 1; \
	fi
endef

.PHONY: four-lanes-1100mhz-low-power-issue-proof four-lanes-1100mhz-low-power-issue-proof-broken
.PHONY: four-lanes-1100mhz-low-power-issue-proof-variant
four-lanes-1100mhz-low-power-issue-proof: $(LOW_POWER_SRC_DONE)
	$(call run_issue_proof,$(ISSUE_PROOF_DIR),$(LOW_POWER_SRC))

four-lanes-1100mhz-low-power-issue-proof-broken: $(LOW_POWER_SRC_DONE)
	rm -rf $(ISSUE_PROOF_DIR)_broken && mkdir -p $(ISSUE_PROOF_DIR)_broken/src
	cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/macros $(ISSUE_PROOF_DIR)_broken/src/
	patch -s -p1 -d $(ISSUE_PROOF_DIR)_broken/src < tests/cases/issue_swap_spacing_broken.patch
	$(call run_issue_proof,$(ISSUE_PROOF_DIR)_broken/run,$(ISSUE_PROOF_DIR)_broken/src)

four-lanes-1100mhz-low-power-issue-proof-variant: $(LOW_POWER_SRC_DONE)
	rm -rf $(ISSUE_PROOF_DIR)_variant && mkdir -p $(ISSUE_PROOF_DIR)_variant/src
	cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/macros $(ISSUE_PROOF_DIR)_variant/src/
	patch -s -p1 -d $(ISSUE_PROOF_DIR)_variant/src < tests/cases/gate_variant_tag_ahead_set_any_tag.patch
	$(call run_issue_proof,$(ISSUE_PROOF_DIR)_variant/run,$(ISSUE_PROOF_DIR)_variant/src)

# hand-made variants of the macro clock gate enables, each on its own copy of
# the project, against their expected bench outcomes; outside CI
.PHONY: four-lanes-1100mhz-low-power-gate-variants
four-lanes-1100mhz-low-power-gate-variants: $(LOW_POWER_SRC_DONE)
	python3 scripts/gate_variants.py --config signoff/seychelles_sde_four_lanes_1100mhz_low_power.toml --src $(LOW_POWER_SRC) \
	  --variants tests/cases/gate_variants.csv --work $(LOW_POWER)/gate_variants --jobs $(THREADS)

ifneq ($(CHANGE_LIST),)
.PHONY: change equivalence-change change-list
change: $(CHANGE_DONE)

# generated: the change list, from the base's routed layout, spare plan and
# chain order (make four-lanes-1100mhz-spares-route first)
change-list:
	python3 four_lanes_1100mhz_lock_lost/make_changes.py --layout $(CHANGE_BASE)/route/seychelles_sde.def --plan $(SPARE_PLAN) \
	  --chains $(CHANGE_BASE)/place/reports/chains.json --out $(CHANGE_LIST) --registers $(CHANGE_REGISTERS) \
	  --source "release 2.2's routed layout (make four-lanes-1100mhz-lock-lost-change-list)"

# The change list applied to the base's routed database, the changed paths
# at each corner in a session of its own, the chains' order traced again
# from the changed netlist, and the GDS. The base's hold-buffer list stands,
# since the change adds no cell.
$(CHANGE_DONE):
	test -n "$(CHANGE_BASE_DONE)" -a -f $(CHANGE_BASE)/route/seychelles_sde.odb \
	  || { echo "change: no finished route in $(CHANGE_BASE)/route"; exit 1; }
	rm -rf $(CHANGE_DIR) && mkdir -p $(CHANGE_DIR)/reports
	$(call run_layout,flow/metal_change.tcl,$(CHANGE_DIR)/metal_change.log,CORNERS="SS FF" ROUTED=$(CHANGE_BASE)/route/seychelles_sde.odb \
	  CHANGES=$(CHANGE_LIST) RESULTS=$(CHANGE_DIR)) \
	  || { tail -20 $(CHANGE_DIR)/metal_change.log; exit 1; }
	for corner in SS FF; do for mode in func shift; do \
	  $(call run_report,flow/report_change.tcl,$(CHANGE_DIR)/reports/change_$${corner}_$$mode.log,CORNERS=$$corner MODE=$$mode \
	    MODE_SDC_DIR=$(MODE_SDC_DIR) LAYOUT=$(CHANGE_DIR)/seychelles_sde.odb SPEF=$(CHANGE_DIR)/seychelles_sde.spef CHANGES=$(CHANGE_LIST) \
	    OUT=$(CHANGE_DIR)/reports/change_$${corner}_$$mode.txt) || { tail -20 $(CHANGE_DIR)/reports/change_$${corner}_$$mode.log; exit 1; }; \
	done; done
	cp $(CHANGE_BASE)/route/reports/hold_buffers.txt $(CHANGE_DIR)/reports/
	python3 scripts/scan_shift.py order --netlist $(CHANGE_DIR)/seychelles_sde.v --chains $(CHANGE_BASE)/place/reports/chains.json \
	  --out $(CHANGE_DIR)/reports/chains.json
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/gds.py -rd def_file=$(CHANGE_DIR)/seychelles_sde.def \
	  -rd gds_file=$(CHANGE_DIR)/seychelles_sde.gds -rd top=seychelles_sde > $(CHANGE_DIR)/gds.log 2>&1 \
	  || { tail -5 $(CHANGE_DIR)/gds.log; exit 1; }
	grep -E '^metal change:' $(CHANGE_DIR)/metal_change.log
	cat $(CHANGE_DIR)/reports/slack.txt $(CHANGE_DIR)/reports/change_*_*.txt
	touch $@

# The changed routed netlist against the changed RTL's, with the used spare
# flops named as synthesis names the registers that they hold.
CHANGE_REGISTERS ?= $(dir $(CHANGE_LIST))registers.csv
equivalence-change: $(CHANGE_DONE) $(SYNTH_DONE)
	mkdir -p $(FLOW)/register_names
	python3 scripts/register_names.py --netlist $(CHANGE_DIR)/seychelles_sde.v --names $(CHANGE_REGISTERS) \
	  --synth $(SYNTH_DIR)/synth.v --out $(FLOW)/register_names/seychelles_sde.v
	$(call run_equivalence_of,$(FLOW)/equivalence_change,$(SYNTH_DIR),$(FLOW)/register_names/seychelles_sde.v)
endif
