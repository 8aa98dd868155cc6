#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one failed, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

# The function checks run beside everything else from the start. The other two lanes start once the
# cell list, the synthesized netlist and the placed netlist exist, because most of their steps read
# these, and two makes that both found one missing would build it at the same time.
# The thread settings add up to 15 at most. The function checks of both releases take 7 throughout,
# placement takes its own 8 before the other lanes start, and those lanes take 4 each.
FUNCTION_CORES=7
EARLY_CORES=4

LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"
results=$LOG_DIR/shared.results

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "pass $name" >> "$results"
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Each lane writes its own log and results, and the log is printed whole when the lane ends.
lane_pids=()
lane_names=()

start_lane() {
  local name=$1
  (
    results=$LOG_DIR/$name.results
    start=$SECONDS
    "lane_$name"
    echo "=== lane $name: $((SECONDS - start)) s"
  ) > "$LOG_DIR/$name.log" 2>&1 &
  lane_pids+=("$!")
  lane_names+=("$name")
}

# LANE 1: FUNCTION
lane_function() {
  step "sign-off function checks" make --no-print-directory signoff-function SIGNOFF_CORES=$FUNCTION_CORES
  step "release 1.5 patches apply to copies of the RTL and bench, and the RTL patch refuses a copy with changed context" make --no-print-directory idle-copies idle-patch-bad
  step "sign-off function checks of release 1.5 on the patched copies" make --no-print-directory idle-function SIGNOFF_CORES=$FUNCTION_CORES
}

# LANE 2: PLACED DESIGN
lane_placed() {
  step "sign-off early checks in all four modes on the placed design" make --no-print-directory signoff-early SIGNOFF_CORES=$EARLY_CORES

  # SPARE GROUPS
  step "spare groups within reach of every control register on the placed design, and the check rejects one group taken out" make --no-print-directory spare-spread spare-spread-bad SPARE_DEF=build/layout/place.def

  # NETLIST SIMULATIONS
  step "four-state reset simulation" make --no-print-directory reset-sim
  step "four-state reset simulation of the placed netlist with its spare flops, and the check rejects a spare flop tied high" make --no-print-directory reset-sim reset-sim-bad RESET_NETLIST=build/layout/place.v
  step "scan shift through every chain of the placed netlist" make --no-print-directory scan-sim
  step "chain view rejects two crossed chains" make --no-print-directory scan-view-bad CAPTURE_NETLIST=build/layout/place.v
  step "capture patterns on every clock through the chains of the placed netlist" make --no-print-directory capture-sim CAPTURE_NETLIST=build/layout/place.v
  step "capture simulation rejects a chain view with one inversion flipped" make --no-print-directory capture-sim-bad CAPTURE_NETLIST=build/layout/place.v

  # EQUIVALENCE
  step "equivalence of the placed netlist with the RTL" make --no-print-directory equiv-place

  # UNIT EQUIVALENCE WITH RELEASE 1.1
  step "sequential equivalence of the changed units with release 1.1" make --no-print-directory -j4 unit-equiv
  step "unit equivalence rejects each unit with one load term taken off a gate" make --no-print-directory -j4 unit-equiv-bad
}

# LANE 3: RTL CHECKS
lane_rtl() {
  step "unit benches and model self-test" make --no-print-directory unit
  step "every document parses without warnings, and the check rejects two broken copies" make --no-print-directory doc-check doc-check-bad

  # SWITCHING ACTIVITY
  step "activity of the macro ports and register groups in the workload run" make --no-print-directory activity
  step "activity report rejects a register missing from the dump and two windows that do not fit the run" make --no-print-directory activity-bad

  # MUTANT PROOFS
  step "proofs of the mutants that the bench cannot see" make --no-print-directory -j4 mutant-proofs
  step "enable model of the clock gates refuses five netlists it cannot model" make --no-print-directory mutant-gate-enables-bad
  step "proofs and unit tests of the survivors of the gated RTL" make --no-print-directory -j2 mutant-survivors-lane mutant-survivors-core
  step "DMRS bench on the patched copies of two release 1.2 survivors" make --no-print-directory -j2 mutant-survivors-release12

  # MUTANT PROOF ASSUMPTIONS
  step "input assumptions of the mutant proofs in the eleven bench runs" make --no-print-directory -j2 assumption-sim
  step "assumption check rejects each of eight patched copies of the RTL" make --no-print-directory assumption-sim-bad

  # CLOCK GATING
  step "gating checks in the eleven bench runs" make --no-print-directory gating-sim
  step "gating report rejects an exempt group that is checked, an exempt name without a gate and a group left out" make --no-print-directory gating-exempt-bad
  step "gating checks reject each patched copy of the RTL" make --no-print-directory gating-sim-bad
  step "port traces of release 1.0 and the working RTL in both simulators" make --no-print-directory gating-trace
  step "port trace comparison rejects a closed table gate" make --no-print-directory gating-trace-bad
}

start_lane function

# CELL LIST AND SYNTHESIS
step "cell-list check rejects a withdrawn cell" make --no-print-directory check-cells-bad
step "synthesis" make --no-print-directory synth
step "cell-list check on the synthesized netlist" make --no-print-directory check-cells

# LAYOUT THROUGH GLOBAL PLACEMENT
step "floorplan, global placement, scan chains and their targets" make --no-print-directory place-check
step "SLVT share check rejects an SLVT-heavy netlist" make --no-print-directory slvt-share-bad
step "SLVT share of the placed netlist" make --no-print-directory slvt-share SLVT_NETLIST=build/layout/place.v

start_lane placed

# After a failed step above, both lanes would try to build what it left missing, so they run one
# after the other.
if grep -q '^FAIL' "$results"; then
  while kill -0 "${lane_pids[-1]}" 2> /dev/null; do
    sleep 10
  done
fi
start_lane rtl

# A lane whose shell ends with a non-zero status was cut short, and counts as failed.
for index in "${!lane_pids[@]}"; do
  name=${lane_names[$index]}
  status=0
  wait "${lane_pids[$index]}" || status=$?
  cat "$LOG_DIR/$name.log"
  if [ "$status" -ne 0 ]; then
    echo "FAIL lane $name, which ended with status $status" >> "$LOG_DIR/$name.results"
  fi
done

# SUMMARY
passed=0
failed=0
failures=()
for name in shared "${lane_names[@]}"; do
  [ -f "$LOG_DIR/$name.results" ] || continue
  while read -r verdict step_name; do
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$step_name")
    fi
  done < "$LOG_DIR/$name.results"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
