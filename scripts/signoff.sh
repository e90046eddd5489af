#!/bin/bash
# make signoff: the layout to GDS, the sign-off command, and the project's own
# checks, of release 1.1, or of the four-lane derivative (four_lanes), its
# 1.1 GHz grade (four_lanes_1100mhz), the grade with spare cells
# (four_lanes_1100mhz_spares), its metal-only change
# (four_lanes_1100mhz_lock_lost) or its power recovery
# (four_lanes_1100mhz_low_power). A failing own check whose key stands in
# signoff/pending is reported as open; any other failure fails the run.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=${SIGNOFF_OUT:-build/signoff}/full
flow=${FLOW:-build/flow}
failed=0
open=0

pending_reason() {
  [ -f signoff/pending ] && awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending
}

step() {
  local key=$1 name=$2
  shift 2
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed"
    return
  fi
  local reason
  reason=$(pending_reason "$key")
  if [ -n "$reason" ]; then
    echo "=== $name: OPEN, pending as $key: $reason"
    open=$((open + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
  fi
}

release() {
  # release 1.0's layout, and release 1.1's change made on it
  make THREADS="$threads" FLOW="$flow" route eco-route || { echo "=== the layout did not build"; exit 1; }
  local eco=${ECO:-build/eco}
  local src=$eco/src
  local routed=$eco/route/seychelles_sde.v

  step signoff "sign-off" signoff run signoff/seychelles_sde_eco.toml -j "$threads" --out "$out" ${SIGNOFF_ARGS:-}
  step equivalence "equivalence of the routed netlist with the changed RTL" make THREADS="$threads" FLOW="$flow" eco-equivalence
  step floorplan "floorplan and scan targets" python3 scripts/check_floorplan.py --floorplan "$flow/floorplan/floorplan.def" \
    --placed "$eco/route/seychelles_sde.def" --config flow/config.mk --constraints constraints/interfaces.sdc
  step clocks "clock insertion, skew and schedule at SS and FF" make FLOW="$flow" check-clocks
  step cells "hold-buffer area and SLVT share" make FLOW="$flow" check-cells
  step shift "scan shift on the routed netlist" make FLOW="$flow" shift SHIFT_NETLIST="$routed" \
    SHIFT_CHAINS="$eco/route/reports/chains.json"
  step four_state_rtl "four-state check on the changed RTL" make FLOW="$flow" four-state-rtl FOUR_STATE_ROOT="$src"
  step four_state_synth "four-state check on the netlist that the layout took on" make FLOW="$flow" four-state-netlist \
    FOUR_STATE_ROOT="$src" FOUR_STATE_NETLIST="$eco/synth/netlist.v"
  step four_state_netlist "four-state check on the routed netlist" make FLOW="$flow" four-state-netlist \
    FOUR_STATE_ROOT="$src" FOUR_STATE_NETLIST="$routed"
  step four_state_skew "four-state check with the resets skewed, RTL and routed netlist" make FLOW="$flow" four-state-skew \
    FOUR_STATE_ROOT="$src" FOUR_STATE_NETLIST="$routed"
  step views "hand-off folder with the schedule and hold-buffer reports" make THREADS="$threads" FLOW="$flow" views
  step views_check "timing views read at an empty top" make THREADS="$threads" FLOW="$flow" views-check
}

# releases 2.0, 2.1, 2.2 and 2.4: a configuration with a whole flow of its own,
# given its folder, its make prefix and the folder of its mode constraints
own_layout() {
  local configuration=$1 prefix=$2 modes=$3
  shift 3
  local spares=()
  [ -f "$configuration/spare_plan.csv" ] && spares=(--spares "$configuration/spare_plan.csv")
  make THREADS="$threads" "$@" "$prefix-route" || { echo "=== the layout did not build"; exit 1; }
  local flow=build/$configuration/flow
  local routed=$flow/route/seychelles_sde.v

  step signoff "sign-off" signoff run "signoff/seychelles_sde_$configuration.toml" -j "$threads" \
    --out "build/$configuration/signoff/full" ${SIGNOFF_ARGS:-}
  step equivalence "equivalence of the routed netlist with the RTL" make THREADS="$threads" "$prefix-equivalence-routed"
  step floorplan "floorplan and scan targets" python3 scripts/check_floorplan.py --floorplan "$flow/floorplan/floorplan.def" \
    --placed "$flow/route/seychelles_sde.def" --config "$configuration/config.mk" --constraints "$modes/func.sdc" "${spares[@]}"
  if [ ${#spares[@]} -gt 0 ]; then
    step spares "spare cells present, tied, unloaded and within reach" make "$prefix-check-spares"
  fi
  step clocks "clock insertion, skew and schedule at SS and FF" make "$prefix-check-clocks"
  step cells "hold-buffer area and SLVT share" make "$prefix-check-cells"
  step shift "scan shift on the routed netlist" make "$prefix-shift" SHIFT_NETLIST="$routed"
  if grep -q '^export MACRO_GATE_REACH' "$configuration/config.mk"; then
    step gated_clocks "macro clock gates on the workload, routed netlist" make "$prefix-gated-clocks"
    step gate_enables "macro gate enables at SS and FF" make "$prefix-gate-enables"
  fi
  step four_state_rtl "four-state check on the RTL" make "$prefix-four-state-rtl"
  step four_state_synth "four-state check on the synthesized netlist" make "$prefix-four-state-netlist"
  step four_state_netlist "four-state check on the routed netlist" make "$prefix-four-state-netlist" \
    FOUR_STATE_NETLIST="$routed"
  step four_state_skew "four-state check with the resets skewed, RTL and routed netlist" make "$prefix-four-state-skew" \
    FOUR_STATE_NETLIST="$routed"
  step views "hand-off folder with the schedule and hold-buffer reports" make THREADS="$threads" "$prefix-views"
  step views_check "timing views read at an empty top" make THREADS="$threads" "$prefix-views-check"
}

# release 2.3: a change list made on another configuration's routed layout,
# given its folder, its make prefix, the folder of its mode constraints and
# the base's make prefix
metal_change() {
  local configuration=$1 prefix=$2 modes=$3 base=$4
  make THREADS="$threads" "$base-route" "$prefix-synth" "$prefix-change" || { echo "=== the layout did not build"; exit 1; }
  local flow=build/$configuration/flow
  local changed=$flow/change/seychelles_sde.v
  local base_flow
  base_flow=$(sed -n 's/^export CHANGE_BASE = //p' "$configuration/config.mk")

  step signoff "sign-off" signoff run "signoff/seychelles_sde_$configuration.toml" -j "$threads" \
    --out "build/$configuration/signoff/full" ${SIGNOFF_ARGS:-}
  step equivalence "equivalence of the changed routed netlist with the changed RTL" make THREADS="$threads" "$prefix-equivalence-change"
  step floorplan "floorplan and scan targets, with the spares that the change uses" python3 scripts/check_floorplan.py \
    --floorplan "$base_flow/floorplan/floorplan.def" --placed "$flow/change/seychelles_sde.def" --config "$configuration/config.mk" \
    --constraints "$modes/func.sdc" --spares four_lanes_1100mhz_spares/spare_plan.csv --used "$configuration/changes.csv"
  step spares "spare cells: the used ones within reach, the rest tied, unloaded and within reach" make "$prefix-check-spares"
  step clocks "clock insertion, skew and schedule at SS and FF" make "$prefix-check-clocks"
  step cells "hold-buffer area and SLVT share" make "$prefix-check-cells"
  step shift "scan shift on the changed netlist, with the stitched flops" make "$prefix-shift" SHIFT_NETLIST="$changed" \
    SHIFT_CHAINS="$flow/change/reports/chains.json"
  step four_state_rtl "four-state check on the changed RTL" make "$prefix-four-state-rtl"
  step four_state_synth "four-state check on the changed RTL's netlist" make "$prefix-four-state-netlist"
  step four_state_netlist "four-state check on the changed routed netlist" make "$prefix-four-state-netlist" \
    FOUR_STATE_NETLIST="$changed"
  step four_state_skew "four-state check with the resets skewed, changed RTL and routed netlist" make "$prefix-four-state-skew" \
    FOUR_STATE_NETLIST="$changed"
  step views "hand-off folder with the schedule and hold-buffer reports" make THREADS="$threads" "$prefix-views"
  step views_check "timing views read at an empty top" make THREADS="$threads" "$prefix-views-check"
}

case "${1:-release}" in
  four_lanes) own_layout four_lanes four-lanes four_lanes ;;
  # the grade's [frozen] table compares its layout with release 2.0's, and
  # release 2.2's with release 2.1's
  four_lanes_1100mhz) own_layout four_lanes_1100mhz four-lanes-1100mhz four_lanes_1100mhz four-lanes-route ;;
  four_lanes_1100mhz_spares) own_layout four_lanes_1100mhz_spares four-lanes-1100mhz-spares four_lanes_1100mhz \
    four-lanes-1100mhz-route ;;
  # release 2.3 is made on release 2.2's routed layout, and its [frozen]
  # table compares with that layout
  four_lanes_1100mhz_lock_lost) metal_change four_lanes_1100mhz_lock_lost four-lanes-1100mhz-lock-lost four_lanes_1100mhz \
    four-lanes-1100mhz-spares ;;
  # release 2.4 is built again in every layer, and its [frozen] table
  # compares with release 2.3's changed layout
  four_lanes_1100mhz_low_power) own_layout four_lanes_1100mhz_low_power four-lanes-1100mhz-low-power four_lanes_1100mhz \
    four-lanes-1100mhz-spares-route four-lanes-1100mhz-lock-lost-change ;;
  *) release ;;
esac

echo "own checks and sign-off: $failed failed, $open open"
[ "$failed" -eq 0 ]
