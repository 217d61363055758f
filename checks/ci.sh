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

mkdir -p build/signoff build/ci

# The full-size layout flow runs beside the model and the function checks,
# which read only the sources. Placement ends first, and the early sign-off
# of the placed design then runs beside the rest of the flow.
rm -f build/ci/placed
( make place NUM="$NUM" > build/ci/place.log 2>&1 && touch build/ci/placed && \
  make eco NUM="$NUM" > build/ci/flow.log 2>&1 && \
  make eco2-sources eco2-plan eco2-layout NUM="$NUM" > build/ci/eco2.log 2>&1 ) &
flow_pid=$!

( until [ -f build/ci/placed ] || ! kill -0 "$flow_pid" 2> /dev/null; do
    sleep 10
  done
  signoff run signoff/nlc.toml -j 4 --early build/flow/place/nlc.def \
    --out build/signoff/ci_early > build/ci/early.log 2>&1 ) &
early_pid=$!

# Reference model
step model python3 -m pytest -q model/test_model.py

# Sign-off function checks
step signoff-function signoff run signoff/nlc.toml -j "${FUNCTION_CORES:-6}" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The bench at the other BRANCHES values
step branches-bench make branches-bench

# Layout flow result: slack and router gates after detailed routing and after
# the repair rounds
step flow wait "$flow_pid"
tail -n 40 build/ci/flow.log
step layout-gates-route python3 checks/layout_gates.py build/flow/route/timing.rpt build/flow/route/route.rpt \
  signoff/pending
step layout-gates python3 checks/layout_gates.py build/flow/eco/timing.rpt build/flow/route/route.rpt signoff/pending
step_fails layout-gates-bad python3 checks/layout_gates.py tests/cases/layout_gates/bad_timing.rpt \
  tests/cases/layout_gates/bad_route.rpt signoff/pending

# Equivalence of the last netlist with the RTL and its planted fault, beside the
# netlist checks
step eco2-start make eco2-start eco2-start-bad
tail -n 30 build/ci/eco2.log
step eco2-layout-gates python3 checks/layout_gates.py build/flow/eco2/layout/timing.rpt \
  build/flow/eco2/layout/route.rpt signoff/pending

make equivalence NUM=4 > build/ci/equivalence.log 2>&1 &
equivalence_pid=$!

# Floorplan, scan, Vt and spare targets
step floorplan-scan make -f checks/checks.mk check-floorplan-scan check-vt-utilization
step floorplan-scan-bad make -f checks/checks.mk check-floorplan-scan-moved-pin check-floorplan-scan-armed
step spares make -f checks/checks.mk check-spares
step spares-bad make -f checks/checks.mk check-spares-missing check-spares-open-input check-spares-unlisted

# OCC pulses on the layout netlist at the clock OR cells
step eco2-spares make -f checks/checks.mk check-spares check-floorplan-scan CHECK_STAGE=eco2/layout \
  CHECK_SPARES_USED=build/flow/eco2/layout/spares_used.txt CHECK_CHAINS=build/flow/eco2/layout/scan_chains.rpt \
  CHECK_BUILD=build/checks_eco2
step eco2-bench signoff run signoff/nlc_eco2.toml -j "${FUNCTION_CORES:-6}" --only design,bench \
  --out build/signoff/ci_eco2_bench

step occ-netlist make -f checks/checks.mk check-occ-netlist
step occ-netlist-bad make -f checks/checks.mk check-occ-netlist-and-gate

step equivalence wait "$equivalence_pid"
tail -n 12 build/ci/equivalence.log

# Constraints and taps on the placed design
step signoff-early wait "$early_pid"
cat build/ci/early.log

for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
