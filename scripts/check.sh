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

step "reference model" /usr/bin/python3 -m pytest -q model/test_model.py
step "bench, coverage and mutants" make bench
step "flow through global placement" make place
step "equivalence of the placed netlist" make equivalence
step "early sign-off on the placed layout" make early
step "floorplan and scan targets" make check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
