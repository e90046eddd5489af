SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
LANES ?=
export FLOW_HOME THREADS

include flow/config.mk
include tools/flow.mk
-include model/model.mk

FLOW ?= build/flow
SIGNOFF_OUT ?= build/signoff
SYNTH_DIR := $(FLOW)/synth
FLOORPLAN_DIR := $(FLOW)/floorplan
PLACE_DIR := $(FLOW)/place
EQUIVALENCE_DIR := $(FLOW)/equivalence
PICTURE_DIR := $(FLOW)/picture
UNITS_DIR := $(FLOW)/units

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_ENV := FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS)

# Each stage is keyed on the content of its inputs and of the stage before
# it, so a stamp named after that key stands for a result that is up to date.
key = $(shell cat $(sort $(1)) | sha256sum | cut -c1-16)
SYNTH_KEY := $(shell echo lanes=$(LANES) $(call key,design.json $(RTL_FILES) tools/synth.tcl tools/flow.mk $(wildcard constraints/*.sdc)) | sha256sum | cut -c1-16)
FLOORPLAN_KEY := $(shell echo $(SYNTH_KEY) $(call key,flow/config.mk tools/step.tcl flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl) | sha256sum | cut -c1-16)
PLACE_KEY := $(shell echo $(FLOORPLAN_KEY) $(call key,flow/place.tcl) | sha256sum | cut -c1-16)
EQUIVALENCE_KEY := $(shell echo $(PLACE_KEY) $(call key,tools/equivalence_job.py) | sha256sum | cut -c1-16)

SYNTH_DONE := $(SYNTH_DIR)/done.$(SYNTH_KEY)
FLOORPLAN_DONE := $(FLOORPLAN_DIR)/done.$(FLOORPLAN_KEY)
PLACE_DONE := $(PLACE_DIR)/done.$(PLACE_KEY)
EQUIVALENCE_DONE := $(EQUIVALENCE_DIR)/done.$(EQUIVALENCE_KEY)

.PHONY: synth floorplan place equivalence early check-floorplan bench check units picture congestion route-check ci

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
place: $(PLACE_DONE)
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

$(EQUIVALENCE_DONE): $(PLACE_DONE)
	$(call run_equivalence,$(EQUIVALENCE_DIR))
	touch $@

early: place
	signoff run signoff/seychelles_sde.toml --early $(PLACE_DIR)/placed.def --out $(SIGNOFF_OUT)/early

# The flow does not stitch the scan chains yet, so their item holds only the
# placeholders and is reported as pending; it turns into a failure once any
# chain is stitched wrong, or if this flag is dropped before they are stitched.
check-floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	  --placed $(PLACE_DIR)/placed.def --config flow/config.mk --pending chains

bench:
	signoff run signoff/seychelles_sde.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/bench

check:
	bash scripts/check.sh

units:
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	$(call run_unit_counts,$(UNITS_DIR))
	cat $(UNITS_DIR)/units_summary.txt

picture: place
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT=$(PLACE_DIR)/placed.def PICTURE_DIR=$(realpath .)/$(PICTURE_DIR) \
	  openroad -exit -no_init flow/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1
	cp $(PICTURE_DIR)/layout.png doc/layout.png

congestion: place
	mkdir -p $(FLOW)/congestion
	$(call run_layout,flow/congestion.tcl,$(FLOW)/congestion/congestion.log,PLACED=$(PLACE_DIR)/placed.odb RESULTS=$(FLOW)/congestion)
	$(call congestion_summary,$(FLOW)/congestion/congestion.log)
	cat $(FLOW)/congestion/pin_edges.txt

route-check: place
	rm -rf $(FLOW)/route_check && mkdir -p $(FLOW)/route_check
	$(call run_route_check,flow/route_check.tcl,$(FLOW)/route_check/route_check.log,PLACED=$(PLACE_DIR)/placed.odb RESULTS=$(FLOW)/route_check) \
	  || { tail -5 $(FLOW)/route_check/route_check.log; exit 1; }
	grep -E '^route check:' $(FLOW)/route_check/route_check.log

ci:
	bash .ci/run
