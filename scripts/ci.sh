#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one failed, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# FUNCTION
step "sign-off function checks" make --no-print-directory signoff-function

# CELL LIST AND SYNTHESIS
step "cell-list check rejects a withdrawn cell" make --no-print-directory check-cells-bad
step "synthesis" make --no-print-directory synth
step "cell-list check on the synthesized netlist" make --no-print-directory check-cells

# LAYOUT THROUGH GLOBAL PLACEMENT
step "floorplan, global placement, scan chains and their targets" make --no-print-directory place-check
step "SLVT share check rejects an SLVT-heavy netlist" make --no-print-directory slvt-share-bad
step "SLVT share of the placed netlist" make --no-print-directory slvt-share SLVT_NETLIST=build/layout/place.v
step "sign-off early checks in all four modes on the placed design" make --no-print-directory signoff-early

# UNIT BENCHES AND OWN SIMULATIONS
step "unit benches and model self-test" make --no-print-directory unit
step "four-state reset simulation" make --no-print-directory reset-sim
step "scan shift through every chain of the placed netlist" make --no-print-directory scan-sim
step "chain view rejects two crossed chains" make --no-print-directory scan-view-bad CAPTURE_NETLIST=build/layout/place.v
step "capture patterns on every clock through the chains of the placed netlist" make --no-print-directory capture-sim CAPTURE_NETLIST=build/layout/place.v
step "capture simulation rejects a chain view with one inversion flipped" make --no-print-directory capture-sim-bad CAPTURE_NETLIST=build/layout/place.v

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

# UNIT EQUIVALENCE WITH RELEASE 1.1
step "sequential equivalence of the changed units with release 1.1" make --no-print-directory -j4 unit-equiv
step "unit equivalence rejects each unit with one load term taken off a gate" make --no-print-directory -j4 unit-equiv-bad

# EQUIVALENCE
step "equivalence of the placed netlist with the RTL" make --no-print-directory equiv-place

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
