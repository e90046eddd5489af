# Marks against a full mark queue on the RTL: mark_space_tb at LANES 4, 3
# and 2 side by side, each on a case that the source folder's reference model
# writes into the run folder. Registers start at 0, as in gate_cases.mk, whose
# gate_rtl_list gives the RTL of a source folder.
MARK_SPACE_START := --x-initial 0
MARK_SPACE_LANES := 4 3 2

# folder, source folder, clock plusargs
define run_mark_space
	rm -rf $(1) && mkdir -p $(1)
	$(call gate_rtl_list,$(2)) > $(1)/rtl.f
	TIMEFORMAT='mark space, LANES $(MARK_SPACE_LANES): %R s'; time printf '%s\n' $(MARK_SPACE_LANES) | xargs -P 3 -I {} sh -c \
	  'mkdir -p $(1)/lanes$$1 && python3 $(2)/model/gen_mark_space.py --lanes $$1 $(1)/lanes$$1 > $(1)/lanes$$1/case.log 2>&1 \
	   && $(SIMULATION_TOOL) sim $(MARK_SPACE_START) --threads 1 --build-threads 2 --timescale 1ns/1ps -G LANES=$$1 --top mark_space_tb \
	     $(2)/macros/*.v -f $(1)/rtl.f $(2)/tb/sde_tb_pkg.sv tb/mark_space_tb.sv +cases=$(1)/lanes$$1 $(3) \
	     > $(1)/lanes$$1/simulation.log 2>&1; echo $$? > $(1)/lanes$$1/status' sh {}
	echo "mark space: assertions in the RTL:" $$(grep -ho -E '^ *(free_not_negative|push_into_full) *:' $(2)/rtl/*.sv | tr -d ' :' | sort -u || echo none)
	failed=0; for lanes in $(MARK_SPACE_LANES); do \
	  folder=$(1)/lanes$$lanes; \
	  sed "s/^/LANES $$lanes: /" $$folder/case.log || true; \
	  grep -E '^(mark space|MARK SPACE)' $$folder/simulation.log 2>/dev/null | grep -v 'check failed' | sed "s/^/LANES $$lanes: /" || true; \
	  grep -E '^ERROR' $$folder/simulation.log 2>/dev/null | grep -v AssertFail | head -n 4 | sed "s/^/LANES $$lanes: /" || true; \
	  awk '/AssertFail/ { getline; sub(/.*Scope: /, ""); print }' $$folder/simulation.log 2>/dev/null | sort | uniq -c \
	    | sed "s/^ */LANES $$lanes: assertion failures: /" || true; \
	  if [ "$$(cat $$folder/status 2>/dev/null)" = 0 ] && [ "$$(grep -E '^MARK SPACE' $$folder/simulation.log | tail -n 1 || true)" = "MARK SPACE PASS" ]; then \
	    echo "mark space: LANES $$lanes passes"; \
	  else \
	    failed=1; echo "mark space: LANES $$lanes FAILS"; \
	  fi; \
	done; \
	exit $$failed
endef
