#!/bin/bash
# the project's test command: each step runs, and the summary counts them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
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

step "reference model" /usr/bin/python3 -m pytest -q model/test_model.py
step "bench, coverage and mutants" make bench
step "flow through global placement" make place
step "equivalence of the placed netlist" make equivalence
step "early sign-off on the placed layout" make early
step "floorplan and scan targets" make check-floorplan
step "floorplan check fails on a grown outline" fails_with "not DIE_AREA" make check-floorplan-broken
step "scan shift through every chain of the placed netlist" make shift
step "scan shift fails on a broken chain" fails_with "shift: FAIL chain 5" make shift-broken
step "four-state check after reset on the RTL" make four-state-rtl
step "four-state check with skewed resets on the RTL" make four-state-skew-rtl
step "four-state check fails without a reset" fails_with "axi_bvalid is 1'bx" make four-state-broken
step "four-state check fails without the flush rule for both resets" \
  fails_with "u_ingress.u_flush.requester_q is 3'b100 as the write side leaves reset" make four-state-broken-flush
step "own layout checks fail on their bad inputs" make check-scripts-broken

# release 1.1: the channel select, made on release 1.0's routed layout
step "release 1.1: reference model" bash -c "make eco-src && cd build/eco/src && /usr/bin/python3 -m pytest -q model/test_model.py"
step "release 1.1: bench, coverage and mutants of the changed RTL" make eco-bench
step "release 1.1: the change made on the routed layout" make eco-route
step "release 1.1: equivalence of the routed netlist with the changed RTL" make eco-equivalence
step "release 1.1: four-state check after reset on the changed RTL" make four-state-rtl FOUR_STATE_ROOT=build/eco/src
step "four-state check fails on an unknown channel copy" \
  fails_with "u_issue.channel_copy_q is 3'bxxx" make four-state-broken-channel

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
