SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# synthesis: the netlist, register hints and the reference for equivalence
define run_synthesis
	LANES=$(LANES) SYNTH_SDC=$(SYNTH_SDC) $(SYNTHESIS_TOOL) tools/synth.tcl $(1) full $(SYNTH_RTL_FILES) > $(1)/synth.log 2>&1
endef

# synthesis of another copy of the RTL: folder, then the files
define run_synthesis_of
	LANES=$(LANES) SYNTH_SDC=$(SYNTH_SDC) $(SYNTHESIS_TOOL) tools/synth.tcl $(1) full $(2) > $(1)/synth.log 2>&1
endef

# cell counts by unit, with the units kept as modules
define run_unit_counts
	LANES=$(LANES) SYNTH_SDC=$(SYNTH_SDC) $(SYNTHESIS_TOOL) tools/synth.tcl $(1) units $(SYNTH_RTL_FILES) > $(1)/units.log 2>&1
endef

# Layout steps stop where a constraint names nothing or a list is empty
# (--no-guess), which is how SDC warnings fail the flow.
# The placement step ends on the placement and supply grid checks alone
# (slack before the clock tree is reported, not judged); the congestion and
# trial route steps on placement alone.
checks_flow/place.tcl := placement power_grid
checks_flow/spares.tcl := placement power_grid
checks_flow/cts.tcl := placement power_grid
checks_flow/route.tcl := placement power_grid routed route_violations
checks_flow/metal_change.tcl := placement power_grid routed route_violations
checks_flow/congestion.tcl := placement
checks_flow/route_check.tcl := placement

# The kit's fast RVT view of XOR2 and XNOR2 adds an unconditional group to
# the conditional ones that the slow view holds. Where both corners are
# loaded, that group is passed by (STA-1122) and the conditional groups time
# the cells at FF, so the steps that load the fast corner let the message
# pass (tools/README.rst). The kit's technology LEF has no antenna rules, so the
# router's antenna step has nothing to check (ANT-9700), and its density
# rules belong to metal fill (DRT-9890).
allow_flow/cts.tcl := --allow STA-1122
allow_flow/route.tcl := --allow STA-1122 --allow DRT-9890 --allow ANT-9700
allow_flow/metal_change.tcl := --allow STA-1122 --allow DRT-9890 --allow ANT-9700
# The timing views leave out the crossings' exceptions inside the block
# (LPN-0006), which only makes them more pessimistic than the layout.
allow_flow/views.tcl := --allow STA-1122 --allow LPN-0006

define run_layout
	$(FLOW_ENV) $(3) STEP_SCRIPT=$(1) STEP_CHECKS="$(checks_$(1))" $(LAYOUT_TOOL) --no-guess $(allow_$(1)) -exit tools/step.tcl > $(2) 2>&1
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

# The same proof for another netlist: folder, the synthesis folder that holds
# the reference, and the netlist.
define run_equivalence_of
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2)/reference.v $(2)/reference.v.boxes $(1)/in/
	cp $(3) $(1)/in/placed.v
	cp -r $(2)/hints $(1)/in/hints
	python3 tools/equivalence_job.py $(1)/in > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# The release's functional change: the netlist step links a netlist with no
# supply connections (ODB-0378 from the scan swap's global_connect). The
# layout step ends on the route's checks; its scan stitch changes nets whose
# extracted parasitics are then cut anew by estimates (STA-3192).
checks_tools/eco_layout.tcl := placement power_grid routed route_violations
allow_eco/netlist.tcl := --allow ODB-0378
allow_tools/eco_layout.tcl := --allow STA-1122 --allow DRT-9890 --allow ANT-9700 --allow STA-3192

# A report on a finished layout changes nothing, so it runs without a step's
# end-of-run checks. The fast corner's STA-1122 passes as in the steps.
define run_report
	$(FLOW_ENV) $(3) $(LAYOUT_TOOL) --no-guess --allow STA-1122 -exit $(1) > $(2) 2>&1
endef

# The offset report gives clock and data arcs zero delay in its own session,
# to take the offsets out, so it judges no slack and ends on the
# clocked-register check alone.
define run_offsets_report
	$(FLOW_ENV) $(3) STEP_SCRIPT=$(1) STEP_CHECKS=clocked $(LAYOUT_TOOL) --no-guess --allow STA-1122 -exit tools/step.tcl > $(2) 2>&1
endef

# The views check reports slack and judges none, so its sessions end on the
# clocked-register check alone. At the top, which holds only the block's
# timing view, the constraints' crossing exceptions name registers inside the
# block and match nothing (STA-0471, STA-0473), and the view has no arcs at
# the constant AXI response outputs (STA-9716).
allow_views_top := --allow STA-0471 --allow STA-0473 --allow STA-9716

define run_views_check
	$(FLOW_ENV) $(3) SIDE=$(4) STEP_SCRIPT=$(1) STEP_CHECKS=clocked $(LAYOUT_TOOL) --no-guess --allow STA-1122 $(allow_views_$(4)) \
	  -exit tools/step.tcl > $(2) 2>&1
endef

# Four-state check after reset: no two-state part and no register start value,
# so every flop without a reset starts unknown. Gate level leaves out the cell
# models' specify blocks and runs at zero delay.
SIMULATION_TOOL := poppy

define run_four_state
	TIMEFORMAT='$(1): %R s'; time $(SIMULATION_TOOL) sim $(3) --threads 2 --build-threads 2 --top four_state_tb $(2) \
	  > $(1)/four_state.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|four-state|FOUR-STATE)|: error' $(1)/four_state.log | head -n 40 || true; \
	exit $${status:-0}
endef

define run_four_state_gates
	$(call run_four_state,$(1),$(2),-nospecify)
endef

# Scan shift simulation of a netlist, at zero delay as above. The driver
# traces the chains and writes the stimulus and the file list before the run,
# and compares the recorded scan outputs after it.
define run_shift
	rm -rf $(3) && mkdir -p $(3)
	python3 scripts/scan_shift.py prepare --netlist $(1) --chains $(2) --out $(3)
	TIMEFORMAT='shift simulation: %R s'; time $(SIMULATION_TOOL) sim -nospecify --threads 2 --build-threads 2 \
	  --top sde_shift_tb -f $(3)/files.f > $(3)/simulation.log 2>&1 || { tail -20 $(3)/simulation.log; exit 1; }
	python3 scripts/scan_shift.py check --out $(3)
endef
