#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : the test steps of every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

NUM=${NUM:-8}
passed=0
failed=0
failures=()

# $1 name, rest: command; a step passes only on exit 0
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

# $1 name, rest: command that must fail on its planted bad input
step_fails() {
  local name=$1
  shift
  step "$name" bash -c '! "$@"' _ "$@"
}

# $1 flag file, $2 flow pid: waits until the flow has placed a level
wait_placed() {
  until [ -f "$1" ] || ! kill -0 "$2" 2> /dev/null; do
    sleep 10
  done
  [ -f "$1" ]
}

mkdir -p build/signoff build/ci

# The full-size flow of both levels runs beside the model and the function
# checks, which read only the sources. The partition goes to its final views,
# which the top places, and the top to detailed routing. Each level's early
# sign-off runs once that level is placed.
rm -f build/ci/placed_branch build/ci/placed_b2
( make branch-place NUM="$NUM" > build/ci/branch_place.log 2>&1 && touch build/ci/placed_branch && \
  make branch-views NUM="$NUM" > build/ci/branch_flow.log 2>&1 && \
  make b2-place NUM="$NUM" > build/ci/b2_place.log 2>&1 && touch build/ci/placed_b2 && \
  make b2-route NUM="$NUM" > build/ci/b2_flow.log 2>&1 ) &
flow_pid=$!

( wait_placed build/ci/placed_branch "$flow_pid" && \
  signoff run signoff/nlc_branch.toml -j 2 --early build/branch/place/nlc_branch.def \
    --out build/signoff/ci_early_branch > build/ci/early_branch.log 2>&1 ) &
early_branch_pid=$!

( wait_placed build/ci/placed_b2 "$flow_pid" && \
  signoff run signoff/nlc_b2.toml -j 2 --early build/b2/place/nlc.def \
    --out build/signoff/ci_early_b2 > build/ci/early_b2.log 2>&1 ) &
early_b2_pid=$!

# Reference model
step model python3 -m pytest -q model/test_model.py

# Sign-off function checks; the top's bench tests both partition copies
step signoff-function signoff run signoff/nlc_b2.toml -j "${FUNCTION_CORES:-6}" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The bench at the other BRANCHES values
step branches-bench make branches-bench

# Layout flow result: slack and router gates after detailed routing, at
# each level
step flow wait "$flow_pid"
tail -n 20 build/ci/branch_flow.log build/ci/b2_flow.log
for level in branch b2; do
  step layout-gates-$level python3 checks/layout_gates.py build/$level/route/timing.rpt build/$level/route/route.rpt \
    signoff/pending
done
step_fails layout-gates-bad python3 checks/layout_gates.py tests/cases/layout_gates/bad_timing.rpt \
  tests/cases/layout_gates/bad_route.rpt signoff/pending
step layout-gates-bounded make -f checks/checks.mk check-layout-gates-bounded

# Equivalence of the last netlist with the RTL and its planted fault, beside
# the project's checks
make equivalence NUM=4 > build/ci/equivalence.log 2>&1 &
equivalence_pid=$!

# Floorplan, layer, scan and spare targets of each routed level, and the scan
# shift and OCC pulses on the linked netlists of the routed levels
CHECKS=(make -f checks/checks.mk CHECK_B2_STAGE=route CHECK_BRANCH_STAGE=route CHECK_THREADS=2)
step floorplan-scan "${CHECKS[@]}" check-floorplan-scan
step floorplan-scan-bad "${CHECKS[@]}" check-floorplan-scan-m7 check-floorplan-scan-moved-pin \
  check-floorplan-scan-armed
step spares "${CHECKS[@]}" check-spares
step spares-bad "${CHECKS[@]}" check-spares-unmarked check-spares-open-input
step scan-shift "${CHECKS[@]}" check-scan-shift
step occ-netlist "${CHECKS[@]}" check-occ-netlist
step occ-netlist-bad "${CHECKS[@]}" check-occ-netlist-and-gate
step reset-pins "${CHECKS[@]}" check-reset-pins
step reset-pins-bad "${CHECKS[@]}" check-reset-pins-cut-hold

step equivalence wait "$equivalence_pid"
tail -n 20 build/ci/equivalence.log

# Constraints and taps on the placed design of each level
step signoff-early-branch wait "$early_branch_pid"
cat build/ci/early_branch.log
step signoff-early-b2 wait "$early_b2_pid"
cat build/ci/early_b2.log

for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
