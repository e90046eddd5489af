# A scratch trial of the metal-only stage on release 2.2's routed layout: the
# grade's sources with the patch of four_lanes_1100mhz_spares/trial/, their
# netlist, and the change list made on the routed database by spare cells
# alone. Nothing here is released. make spares-trial-TARGET makes TARGET.
TRIAL := build/four_lanes_1100mhz_spares_trial
TRIAL_SRC := $(TRIAL)/src
TRIAL_SYNTH_DIR := $(TRIAL)/synth
TRIAL_ROUTE_DIR := $(TRIAL)/route
TRIAL_DIR := four_lanes_1100mhz_spares/trial
TRIAL_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard $(TRIAL_DIR)/*.patch))
TRIAL_CHANGES := $(TRIAL_DIR)/changes.csv
TRIAL_SIGNOFF_CONFIG := signoff/seychelles_sde_four_lanes_1100mhz_spares_trial.toml
TRIAL_SIGNOFF_CHECKS := frozen,equiv,slack,routing,drc,lvs
# the Makefile, and this file unless the Makefile includes it
TRIAL_MAKEFILES := -f Makefile $(if $(shell grep -s 'trial/trial.mk' Makefile),,-f $(TRIAL_DIR)/trial.mk)

# The grade's sources are another configuration's and are never remade
# here: the configuration below stops if they are not up to date.
ifneq ($(CONFIGURATION),four_lanes_1100mhz_spares)
spares-trial-%:
	$(MAKE) --no-print-directory $(TRIAL_MAKEFILES) CONFIGURATION=four_lanes_1100mhz_spares spares-trial-$*
else

TRIAL_SRC_KEY := $(call key,$(TRIAL_PATCHES) $(ECO_SOURCES) four_lanes_1100mhz/design.json)
TRIAL_SYNTH_KEY := $(shell echo $(TRIAL_SRC_KEY) $(call key,tools/synth.tcl tools/flow.mk $(wildcard constraints/*.sdc) $(SYNTH_SDC)) | sha256sum | cut -c1-16)
# The stage starts from the release's routed database, which must be there
# already: it is read and never rebuilt here, so its own stamp keys the stage.
BASE_ROUTE_DONE := $(wildcard $(ROUTE_DIR)/done.*)
TRIAL_ROUTE_KEY := $(shell echo $(BASE_ROUTE_DONE) $(call key,$(TRIAL_CHANGES) flow/metal_change.tcl flow/report_change.tcl flow/setup.tcl \
  flow/report_slack.tcl flow/gds.py tools/step.tcl tools/flow.mk $(FLOW_CONFIG) four_lanes_1100mhz/config.mk four_lanes/config.mk flow/config.mk) | sha256sum | cut -c1-16)
TRIAL_SRC_DONE := $(TRIAL_SRC)/done.$(TRIAL_SRC_KEY)
TRIAL_SYNTH_DONE := $(TRIAL_SYNTH_DIR)/done.$(TRIAL_SYNTH_KEY)
TRIAL_ROUTE_DONE := $(TRIAL_ROUTE_DIR)/done.$(TRIAL_ROUTE_KEY)
TRIAL_RTL_FILES := $(addprefix $(TRIAL_SRC)/,$(RTL_FILES))

.PHONY: spares-trial-src spares-trial-synth spares-trial-route spares-trial-signoff
spares-trial-src: $(TRIAL_SRC_DONE)
spares-trial-synth: $(TRIAL_SYNTH_DONE)
spares-trial-route: $(TRIAL_ROUTE_DONE)

# the grade's sources with the trial's patch, and the grade's design file
# pointed at them
$(TRIAL_SRC_DONE):
	rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC)
	cp -r rtl tb model tests macros design.json $(TRIAL_SRC)/
	for patch in $(TRIAL_PATCHES); do patch -s -p1 -d $(TRIAL_SRC) < $$patch || exit 1; done
	cd $(TRIAL_SRC) && python3 model/gen_cases.py > gen_cases.log
	sed 's|build/four_lanes_1100mhz/src/|$(TRIAL_SRC)/|' four_lanes_1100mhz/design.json > $(TRIAL)/design.json
	touch $@

$(TRIAL_SYNTH_DONE): $(TRIAL_SRC_DONE)
	rm -rf $(TRIAL_SYNTH_DIR) && mkdir -p $(TRIAL_SYNTH_DIR)
	$(call run_synthesis_of,$(TRIAL_SYNTH_DIR),$(TRIAL_RTL_FILES))
	cat $(TRIAL_SYNTH_DIR)/results.txt
	touch $@

# the change on the routed database, then the changed paths at each corner in
# a session of its own, and the GDS
$(TRIAL_ROUTE_DONE):
	test -n "$(BASE_ROUTE_DONE)" -a -f $(ROUTE_DIR)/seychelles_sde.odb || { echo "spares-trial-route: no finished route in $(ROUTE_DIR)"; exit 1; }
	rm -rf $(TRIAL_ROUTE_DIR) && mkdir -p $(TRIAL_ROUTE_DIR)
	$(call run_layout,flow/metal_change.tcl,$(TRIAL_ROUTE_DIR)/metal_change.log,CORNERS="SS FF" ROUTED=$(ROUTE_DIR)/seychelles_sde.odb \
	  CHANGES=$(TRIAL_CHANGES) RESULTS=$(TRIAL_ROUTE_DIR)) \
	  || { tail -20 $(TRIAL_ROUTE_DIR)/metal_change.log; exit 1; }
	for corner in SS FF; do \
	  $(call run_report,flow/report_change.tcl,$(TRIAL_ROUTE_DIR)/reports/change_$$corner.log,CORNERS=$$corner \
	    LAYOUT=$(TRIAL_ROUTE_DIR)/seychelles_sde.odb SPEF=$(TRIAL_ROUTE_DIR)/seychelles_sde.spef CHANGES=$(TRIAL_CHANGES) \
	    OUT=$(TRIAL_ROUTE_DIR)/reports/change_$$corner.txt) || { tail -20 $(TRIAL_ROUTE_DIR)/reports/change_$$corner.log; exit 1; }; \
	done
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/gds.py -rd def_file=$(TRIAL_ROUTE_DIR)/seychelles_sde.def \
	  -rd gds_file=$(TRIAL_ROUTE_DIR)/seychelles_sde.gds -rd top=seychelles_sde > $(TRIAL_ROUTE_DIR)/gds.log 2>&1 \
	  || { tail -5 $(TRIAL_ROUTE_DIR)/gds.log; exit 1; }
	grep -E '^metal change:' $(TRIAL_ROUTE_DIR)/metal_change.log
	cat $(TRIAL_ROUTE_DIR)/reports/slack.txt $(TRIAL_ROUTE_DIR)/reports/change_SS.txt $(TRIAL_ROUTE_DIR)/reports/change_FF.txt
	touch $@

# the stage must refuse a change list that names the wrong net for a pin
.PHONY: spares-trial-broken
spares-trial-broken:
	test -n "$(BASE_ROUTE_DONE)" -a -f $(ROUTE_DIR)/seychelles_sde.odb || { echo "spares-trial-broken: no finished route in $(ROUTE_DIR)"; exit 1; }
	rm -rf $(TRIAL)/broken && mkdir -p $(TRIAL)/broken
	! $(call run_layout,flow/metal_change.tcl,$(TRIAL)/broken/metal_change.log,CORNERS="SS FF" ROUTED=$(ROUTE_DIR)/seychelles_sde.odb \
	  CHANGES=tests/cases/metal_change_wrong_net.csv RESULTS=$(TRIAL)/broken)
	grep -F "spare_g64_nor2_0/B is on 'spare_g64_tie_lo_1_low', and the list says 'spare_g64_tie_lo_2_low'" $(TRIAL)/broken/metal_change.log

spares-trial-signoff: $(TRIAL_SYNTH_DONE) $(TRIAL_ROUTE_DONE)
	signoff run $(TRIAL_SIGNOFF_CONFIG) --only $(TRIAL_SIGNOFF_CHECKS) -j $(THREADS) --out $(TRIAL)/signoff

endif
