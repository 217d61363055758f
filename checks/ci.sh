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

# The full-size layout flow of release 1.1 and ECO 1 on it run beside the
# model and the function checks, which read only the sources. Placement ends
# first, and the early sign-off of the placed design then runs beside the rest
# of the flow.
make eco1-sources > build/ci/sources.log 2>&1 || { cat build/ci/sources.log; exit 1; }
rm -f build/ci/placed
( make place NUM="$NUM" > build/ci/place.log 2>&1 && touch build/ci/placed && \
  make eco1 NUM="$NUM" > build/ci/flow.log 2>&1 ) &
flow_pid=$!

( until [ -f build/ci/placed ] || ! kill -0 "$flow_pid" 2> /dev/null; do
    sleep 10
  done
  signoff run signoff/nlc.toml -j 4 --early build/flow/place/nlc.def \
    --out build/signoff/ci_early > build/ci/early.log 2>&1 ) &
early_pid=$!

# Reference model
step model python3 -m pytest -q model/test_model.py

# Sign-off function checks of the ECO configuration, with the patched bench
step signoff-function signoff run signoff/nlc_eco1.toml -j "${FUNCTION_CORES:-6}" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The patched bench at the other BRANCHES values
step branches-bench make eco1-branches-bench ECO1_BENCH_CORES=4

# Layout flow result
step flow wait "$flow_pid"
tail -n 40 build/ci/flow.log
step layout-gates python3 checks/layout_gates.py build/flow/eco/timing.rpt build/flow/route/route.rpt signoff/pending
step layout-gates-eco1 python3 checks/layout_gates.py build/flow/eco1/layout/timing.rpt build/flow/eco1/layout/route.rpt \
  signoff/pending
step_fails layout-gates-bad python3 checks/layout_gates.py tests/cases/layout_gates/bad_timing.rpt \
  tests/cases/layout_gates/bad_route.rpt signoff/pending

# Equivalence of the ECO netlist with the patched RTL, beside the netlist checks
make eco1-equivalence-patched NUM=4 > build/ci/equivalence.log 2>&1 &
equivalence_pid=$!

# Floorplan, scan and Vt targets
eco1_checks="CHECK_STAGE=eco1/layout CHECK_BUILD=build/checks_eco1"
step floorplan-scan make -f checks/checks.mk check-floorplan-scan check-vt-utilization $eco1_checks
step floorplan-scan-bad make -f checks/checks.mk check-floorplan-scan-moved-pin $eco1_checks

# OCC pulses on the ECO netlist at the clock OR cells
step occ-netlist make -f checks/checks.mk check-occ-netlist $eco1_checks
step occ-netlist-bad make -f checks/checks.mk check-occ-netlist-and-gate $eco1_checks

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
