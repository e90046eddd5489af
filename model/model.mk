MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc -O2 -mcx16

# models that must pass, each an edit of the constants of its source; the
# flush model's safety runs with traffic and its liveness on the handshake alone
model_flush_safety_edit := -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/'
model_flush_handshake_edit := -e 's/^  TRAFFIC: true;/  TRAFFIC: false;/'
# with no beats an open block has nothing left to do, which is not a deadlock;
# the safety run checks deadlock with traffic
model_flush_handshake_flags := --deadlock-detection off
model_flush_depth4_edit := -e 's/^  DEPTH: 2;/  DEPTH: 4;/' $(model_flush_safety_edit)
model_swap_one_lane_edit := -e 's/^  LANES: 2;/  LANES: 1;/' -e 's/^  COUNT: 2;/  COUNT: 4;/'

model_passing := flush_safety flush_handshake swap swap_one_lane

# the flush model at four entries takes about 15 minutes on four threads
model_deep := flush_depth4

# broken rules, each expected to fail with the given message
model_flush_two_level_edit := -e 's/^  LEVELS: 4;/  LEVELS: 2;/' -e 's/^  RESET_CLEARS_ACK: false;/  RESET_CLEARS_ACK: true;/'
model_flush_two_level_expect := deadlock

model_flush_reset_clears_pointer_edit := -e 's/^  RESET_CLEARS_POINTER: false;/  RESET_CLEARS_POINTER: true;/'
model_flush_reset_clears_pointer_expect := beat read twice or after the write side gave it up

model_flush_reset_raises_request_edit := -e 's/^  RESET_WAITS_FOR_ACK: true;/  RESET_WAITS_FOR_ACK: false;/'
model_flush_reset_raises_request_expect := acknowledge falls during the wait

model_flush_reset_clears_ack_edit := -e 's/^  RESET_CLEARS_ACK: false;/  RESET_CLEARS_ACK: true;/'
model_flush_reset_clears_ack_expect := acknowledge falls during the wait

# a reset state that does not depend on the state before drops a request the
# peer has seen, unless the peer is in reset too
model_flush_reset_always_pends_edit := -e 's/^  RESET_ALWAYS_PENDS: false;/  RESET_ALWAYS_PENDS: true;/'
model_flush_reset_always_pends_expect := beat read that was written before the last flush

# with both sides in reset: raise the request, clear the acknowledge, or trust
# a low acknowledge in PEND too early (three peer and two own edges)
model_flush_both_raises_request_edit := -e 's/^  BOTH_PENDS: true;/  BOTH_PENDS: false;/'
model_flush_both_raises_request_expect := acknowledge falls during the wait

model_flush_both_clears_ack_edit := -e 's/^  BOTH_CLEARS_ACK: false;/  BOTH_CLEARS_ACK: true;/'
model_flush_both_clears_ack_expect := acknowledge falls during the wait

model_flush_no_guard_edit := -e 's/^  PEND_GUARD: true;/  PEND_GUARD: false;/'
model_flush_no_guard_expect := acknowledge falls during the wait

model_flush_short_guard_edit := -e 's/^  PEND_PEER_EDGES: 4;/  PEND_PEER_EDGES: 3;/' -e 's/^  PEND_OWN_EDGES: 3;/  PEND_OWN_EDGES: 2;/'
model_flush_short_guard_expect := acknowledge falls during the wait

model_swap_no_hold_edit := -e 's/^  HOLD_RULE: true;/  HOLD_RULE: false;/'
model_swap_no_hold_expect := swap read of a segment never written back

model_swap_no_hold_new_segments_edit := $(model_swap_no_hold_edit) -e 's/^  SOURCE_RETURNS: true;/  SOURCE_RETURNS: false;/'
model_swap_no_hold_new_segments_expect := write-back holds another segment's slice

model_broken := flush_two_level flush_reset_clears_pointer flush_reset_raises_request \
  flush_reset_clears_ack flush_reset_always_pends flush_both_raises_request flush_both_clears_ack \
  flush_no_guard flush_short_guard swap_no_hold swap_no_hold_new_segments

model_all := $(model_passing) $(model_deep) $(model_broken)
model_flush_all := $(filter flush%,$(model_all))
model_swap_all := $(filter swap%,$(model_all))

.PHONY: model model-depth4 model-broken
.SECONDARY: $(model_all:%=$(MODEL_BUILD)/%.m) $(model_all:%=$(MODEL_BUILD)/%.c) $(model_all:%=$(MODEL_BUILD)/%)

model: $(model_passing:%=$(MODEL_BUILD)/%.pass)

model-depth4: $(model_deep:%=$(MODEL_BUILD)/%.pass)

model-broken: $(model_broken:%=$(MODEL_BUILD)/%.fail)

$(model_flush_all:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: model/flush.m model/model.mk
	@mkdir -p $(@D)
	sed -e '' $(model_$*_edit) $< > $@

$(model_swap_all:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: model/swap.m model/model.mk
	@mkdir -p $(@D)
	sed -e '' $(model_$*_edit) $< > $@

$(model_all:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --quiet $(model_$*_flags) --output $@ $<

$(model_all:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(model_passing:%=$(MODEL_BUILD)/%.pass) $(model_deep:%=$(MODEL_BUILD)/%.pass): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	if ./$< > $<.log 2>&1; then \
	  echo "model $*: pass, $$(grep -h 'states,' $<.log | awk '{print $$1}') states, $$(( $$(date +%s) - start )) s"; \
	  touch $@; \
	else \
	  echo "model $*: FAIL, see $<.log"; \
	  grep -h -A2 'error trace for' $<.log | tail -n 1; \
	  exit 1; \
	fi

$(model_broken:%=$(MODEL_BUILD)/%.fail): $(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%
	@rm -f $@
	@if ./$< > $<.log 2>&1; then \
	  echo "model $*: passed, but the broken rule must fail"; \
	  exit 1; \
	elif grep -qF "$(model_$*_expect)" $<.log; then \
	  echo "model $*: fails as expected ($(model_$*_expect)), $$(grep -c '^Rule' $<.log) steps"; \
	  touch $@; \
	else \
	  echo "model $*: failed for another reason, see $<.log"; \
	  exit 1; \
	fi
