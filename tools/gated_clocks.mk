# Macro clock gates on the bench's workload, at zero delay as in flow.mk:
# netlist, folder, design description. The driver finds the gate and root
# clock of each macro clock pin and writes a monitor of their edges, which
# runs as a second top beside the bench, and judges the counts after the run.
# This file stands apart from flow.mk, which keys synthesis.
define run_gated_clocks
	rm -rf $(2) && mkdir -p $(2)
	bash scripts/four_state_cells.sh $(FLOW_HOME) $(2)/cells
	python3 scripts/gated_clocks.py prepare --netlist $(1) --design $(3) --models $(2)/cells/*.v $(MACRO_MODELS) --out $(2)
	TIMEFORMAT='gated clocks simulation: %R s'; time $(SIMULATION_TOOL) sim -nospecify --threads 4 --build-threads 4 \
	  --timescale-override $$(cat $(2)/timescale.txt) $$(sed 's/^/--top /' $(2)/tops.txt) -f $(2)/files.f \
	  > $(2)/simulation.log 2>&1 || { tail -20 $(2)/simulation.log; exit 1; }
	python3 scripts/gated_clocks.py check --out $(2)
endef
