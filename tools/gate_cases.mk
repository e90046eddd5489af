# Exact macro clock gates on the RTL: the directed gate cases, and the gate
# monitor beside every run of the bench, as a second top. Registers start at
# 0, because the lane assertion carry_port_free fails at the first edge from
# an unknown start, before any reset has arrived. This file stands apart from
# flow.mk, which keys synthesis.
GATE_START := --x-initial 0

# the RTL of a source folder, from its design description
define gate_rtl_list
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1)
endef

# directed cases: folder, source folder, clock plusargs
define run_gate_cases
	rm -rf $(1) && mkdir -p $(1)
	$(call gate_rtl_list,$(2)) > $(1)/rtl.f
	TIMEFORMAT='gate cases: %R s'; time $(SIMULATION_TOOL) sim $(GATE_START) --threads 1 --build-threads 2 --timescale 1ns/1ps \
	  +define+GATE_DUT=gate_cases_tb.dut --top gate_cases_tb --top gate_exact_monitor \
	  $(2)/macros/*.v -f $(1)/rtl.f $(2)/tb/sde_tb_pkg.sv tb/gate_exact_monitor.sv tb/gate_cases_tb.sv +cases=$(2)/tests/cases/ $(3) \
	  > $(1)/simulation.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|gate cases|gate exact|GATE)' $(1)/simulation.log | head -n 120 || true; \
	grep -q '^GATE CASES PASS' $(1)/simulation.log && grep -q '^GATE EXACT PASS' $(1)/simulation.log || status=$${status:-1}; \
	exit $${status:-0}
endef

# the monitor beside each of the bench's runs: folder, design description,
# macro models, clock plusargs, runs side by side
define run_gate_exact
	rm -rf $(1) && mkdir -p $(1)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' $(2) > $(1)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(2) > $(1)/runs.txt
	TIMEFORMAT='gate exact, every run: %R s'; time xargs -d '\n' -P $(5) -I RUN sh -c \
	  'name=$$(echo "$$1" | sed "s/^+test=\([^ ]*\).*/\1/"); \
	   $(SIMULATION_TOOL) sim $(GATE_START) --threads 1 --build-threads 1 --timescale 1ns/1fs \
	     --top seychelles_sde_tb --top gate_exact_monitor $(3) -f $(1)/files.f tb/gate_exact_monitor.sv $$1 $(4) \
	     > $(1)/$$name.log 2>&1; echo $$? > $(1)/$$name.status' sh RUN < $(1)/runs.txt
	failed=0; for log in $(1)/*.log; do \
	  name=$$(basename $$log .log); \
	  if [ "$$(cat $(1)/$$name.status)" = 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^GATE EXACT PASS' $$log; then \
	    echo "gate exact: $$name passes"; \
	  else \
	    failed=1; echo "gate exact: $$name FAILS:"; { grep -E '^(ERROR|BENCH FAIL|GATE EXACT FAIL)' $$log || true; } | head -n 6; \
	  fi; \
	done; \
	runs=$$(wc -l < $(1)/runs.txt); logs=$$(ls $(1)/*.log | wc -l); \
	if [ "$$runs" -eq 0 ] || [ "$$logs" -ne "$$runs" ]; then echo "gate exact: $$logs logs for $$runs runs of the bench"; failed=1; fi; \
	exit $$failed
endef
