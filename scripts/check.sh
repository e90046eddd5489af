#!/bin/bash
# The project's test command. Its steps run in lanes side by side. Layout
# steps that share a build folder stay in one lane, in order, because each
# make there may rebuild the stages that the next one reads. Each bench
# writes to a sign-off folder of its own and starts a lane of its own. The
# summary counts the steps of every lane.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-15}
logs=build/check
rm -rf "$logs" && mkdir -p "$logs"

step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# a check that must fail on its bad input, and say why
fails_with() {
  local expected=$1
  shift
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output" | tail -5
  [ "$status" -ne 0 ] && grep -qF -- "$expected" <<< "$output"
}

# a lane's threads: its share of THREADS in fifteenths, and at least one
share() {
  local part=$(((threads * $1 + 7) / 15))
  echo $((part > 0 ? part : 1))
}

# releases 1.0 and 1.1 in build/flow, build/eco and build/xstate
layouts_1() {
  export THREADS
  THREADS=$(share 2)
  step "reference model" /usr/bin/python3 -m pytest -q model/test_model.py
  step "flow through global placement" make place
  step "equivalence of the placed netlist" make equivalence
  step "early sign-off on the placed layout" make early
  step "floorplan and scan targets" make check-floorplan
  step "floorplan check fails on a grown outline" fails_with "not DIE_AREA" make check-floorplan-broken
  step "scan shift through every chain of the placed netlist" make shift
  step "scan shift fails on a broken chain" fails_with "shift: FAIL chain 5" make shift-broken
  step "chain order fails on a broken chain" fails_with "shift: FAULT chain 5" make shift-order-broken
  step "four-state check after reset on the RTL" make four-state-rtl
  step "four-state check with skewed resets on the RTL" make four-state-skew-rtl
  step "four-state check fails without a reset" fails_with "axi_bvalid is 1'bx" make four-state-broken
  step "four-state check fails without the flush rule for both resets" \
    fails_with "u_ingress.u_flush.requester_q is 3'b100 as the write side leaves reset" make four-state-broken-flush
  step "own layout checks fail on their bad inputs" make check-scripts-broken

  # release 1.1: the channel select, made on release 1.0's routed layout
  step "release 1.1: reference model" bash -c "cd build/eco/src && /usr/bin/python3 -m pytest -q model/test_model.py"
  step "release 1.1: the change made on the routed layout" make eco-route
  step "release 1.1: equivalence of the routed netlist with the changed RTL" make eco-equivalence
  step "release 1.1: four-state check after reset on the changed RTL" make four-state-rtl FOUR_STATE_ROOT=build/eco/src
  step "four-state check fails on an unknown channel copy" \
    fails_with "u_issue.channel_copy_q is 3'bxxx" make four-state-broken-channel
}

# Releases 2.0 and 2.1 in build/four_lanes and build/four_lanes_1100mhz. Their
# two early sign-off runs make this the longest layout lane, so it has a
# third thread.
layouts_2() {
  export THREADS
  THREADS=$(share 3)

  # release 2.0: the four-lane derivative through global placement
  step "release 2.0: reference model at four lanes" \
    bash -c "cd build/four_lanes/src && /usr/bin/python3 -m pytest -q model/test_model.py"
  step "release 2.0: flow through global placement" make four-lanes-place
  step "release 2.0: equivalence of the placed netlist" make four-lanes-equivalence
  step "release 2.0: early sign-off on the placed layout" make four-lanes-early
  step "release 2.0: floorplan and scan targets" make four-lanes-check-floorplan
  step "release 2.0: scan shift through every chain of the placed netlist" make four-lanes-shift
  step "release 2.0: four-state check after reset on the RTL" make four-lanes-four-state-rtl

  # release 2.1: the 1.1 GHz grade through global placement, in release 2.0's pins
  step "release 2.1: flow through global placement" make four-lanes-1100mhz-place
  step "release 2.1: equivalence of the placed netlist" make four-lanes-1100mhz-equivalence
  step "release 2.1: early sign-off on the placed layout" make four-lanes-1100mhz-early
  step "release 2.1: floorplan and scan targets" make four-lanes-1100mhz-check-floorplan
}

# The benches with coverage and mutants, each in a lane of two threads. A
# bench keeps two threads busy, and more shorten its mutants but hardly its
# builds. Release 2.2's layout steps, in build/four_lanes_1100mhz_spares,
# follow the shortest bench.
bench_1_0_and_layouts_2_2() {
  export THREADS
  THREADS=$(share 2)
  step "bench, coverage and mutants" make bench

  # release 2.2: the grade with spare cells, through the spare stage
  step "release 2.2: flow through the spare stage" make four-lanes-1100mhz-spares-spares
  step "release 2.2: spare cells present, tied, unloaded and within reach" make four-lanes-1100mhz-spares-check-spares \
    CHECK_DEF=build/four_lanes_1100mhz_spares/flow/spares/spared.def
  step "release 2.2: floorplan and scan targets" make four-lanes-1100mhz-spares-check-floorplan
  step "release 2.2: scan shift through every chain of the spared netlist" make four-lanes-1100mhz-spares-shift \
    SHIFT_NETLIST=build/four_lanes_1100mhz_spares/flow/spares/spared.v
}

bench_1_1() {
  step "release 1.1: bench, coverage and mutants of the changed RTL" make THREADS="$(share 2)" eco-bench
}

bench_2_0() {
  step "release 2.0: bench, coverage and mutants at four lanes" make THREADS="$(share 2)" four-lanes-bench
}

bench_2_1() {
  step "release 2.1: bench, coverage and mutants at 1.1 GHz" make THREADS="$(share 2)" four-lanes-1100mhz-bench
}

bench_2_3() {
  step "release 2.3: bench, coverage and mutants of the lock-lost RTL" make THREADS="$(share 2)" four-lanes-1100mhz-lock-lost-bench
}

# release 2.4: the gated RTL's bench, then its synthesized netlist through
# the gated-clock check, which must also fail on a gate held open, the gate
# monitor on the RTL and the proof of the issue unit's rules
bench_2_4() {
  export THREADS
  THREADS=$(share 2)
  step "release 2.4: bench, coverage and mutants of the gated RTL" make four-lanes-1100mhz-low-power-bench
  step "release 2.4: synthesis of the gated RTL" make four-lanes-1100mhz-low-power-synth
  step "release 2.4: macro clock gates on the workload, synthesized netlist" make four-lanes-1100mhz-low-power-gated-clocks-synth
  step "release 2.4: gated-clock check fails on a gate held open" \
    fails_with "(the gate never shuts)" make four-lanes-1100mhz-low-power-gated-clocks-broken
  step "release 2.4: every gate open exactly in its access cycles, directed cases" make four-lanes-1100mhz-low-power-gate-cases
  step "release 2.4: gate cases fail on a readout read gate that ignores the lane's enable" \
    fails_with "lanes[2].u_readout_low read gate open without access" make four-lanes-1100mhz-low-power-gate-cases-broken
  step "release 2.4: every gate open exactly in its access cycles, in every bench run" make four-lanes-1100mhz-low-power-gate-exact
  step "release 2.4: issue unit rules proved, swap hold, tag after a first beat, no beat in a flush" \
    make four-lanes-1100mhz-low-power-issue-proof
  step "release 2.4: issue unit proof fails on a swap hold of one cycle" \
    fails_with "ISSUE PROOF FAIL: prove FAIL, cover PASS, counterexample to same_tag_after_first swap_spacing" \
    make four-lanes-1100mhz-low-power-issue-proof-broken
  step "release 2.4: issue unit proof holds for the look-ahead bit set for any tag" make four-lanes-1100mhz-low-power-issue-proof-variant
  step "release 2.4: no mark lost against a full queue, LANES 4, 3 and 2" make four-lanes-1100mhz-low-power-mark-space
  step "release 2.4: mark space fails with the reservation before the mend" \
    fails_with "LANES 4: MARK SPACE FAIL: 1492 marks lost" make four-lanes-1100mhz-low-power-mark-space-broken
}

# the sources that the lanes read are made before they start
if ! make -j 4 eco-src four-lanes-src four-lanes-1100mhz-src four-lanes-1100mhz-lock-lost-src \
    four-lanes-1100mhz-low-power-src > "$logs/sources.log" 2>&1; then
  cat "$logs/sources.log"
  echo "the changed sources were not made"
  exit 1
fi

lanes=(layouts_1 layouts_2 bench_1_0_and_layouts_2_2 bench_1_1 bench_2_0 bench_2_1 bench_2_3 bench_2_4)
for lane in "${lanes[@]}"; do
  "$lane" > "$logs/$lane.log" 2>&1 &
done
wait
for lane in "${lanes[@]}"; do
  cat "$logs/$lane.log"
done

# A step that started and printed no result ended with its lane, which
# counts as a failure.
results=$(for lane in "${lanes[@]}"; do grep -E '^=== ' "$logs/$lane.log"; done)
passed=$(grep -cE ': passed in [0-9]+ s$' <<< "$results")
failed=$(grep -cE ': FAILED in [0-9]+ s$' <<< "$results")
unfinished=$(($(grep -cvE ': (passed|FAILED) in [0-9]+ s$' <<< "$results") - passed - failed))
echo "$passed passed, $failed failed"
[ "$unfinished" -eq 0 ] || echo "$unfinished started but not finished"
[ "$failed" -eq 0 ] && [ "$unfinished" -eq 0 ] && [ "$passed" -gt 0 ]
