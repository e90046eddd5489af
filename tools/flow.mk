SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# synthesis: the netlist, register hints and the reference for equivalence
define run_synthesis
	LANES=$(LANES) $(SYNTHESIS_TOOL) tools/synth.tcl $(1) full $(RTL_FILES) > $(1)/synth.log 2>&1
endef

# cell counts by unit, with the units kept as modules
define run_unit_counts
	LANES=$(LANES) $(SYNTHESIS_TOOL) tools/synth.tcl $(1) units $(RTL_FILES) > $(1)/units.log 2>&1
endef

# Layout steps stop where a constraint names nothing or a list is empty
# (--no-guess), which is how SDC warnings fail the flow.
# The placement step ends on the placement and supply grid checks alone
# (slack before the clock tree is reported, not judged); the congestion and
# trial route steps on placement alone.
checks_flow/place.tcl := placement power_grid
checks_flow/congestion.tcl := placement
checks_flow/route_check.tcl := placement

define run_layout
	$(FLOW_ENV) $(3) STEP_SCRIPT=$(1) STEP_CHECKS="$(checks_$(1))" $(LAYOUT_TOOL) --no-guess -exit tools/step.tcl > $(2) 2>&1
endef

# overflow, track use and the tightest area of global routing
define congestion_summary
	grep -E 'GRT-9038|^Total|GRT-9011' $(1) | tail -4
endef

# The kit's density rules for M5 and Pad are left to metal fill, so the trial
# route lets the router's note that it holds none of them pass.
define run_route_check
	$(FLOW_ENV) $(3) STEP_SCRIPT=$(1) STEP_CHECKS="$(checks_$(1))" $(LAYOUT_TOOL) --no-guess --allow DRT-9890 -exit tools/step.tcl > $(2) 2>&1
endef

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(PLACE_DIR)/placed.v $(1)/in/
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	python3 tools/equivalence_job.py $(1)/in > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef
