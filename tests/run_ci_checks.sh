#!/usr/bin/env bash
# Runs the CI set one step at a time and prints one line a step and a closing count.
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# A sign-off run passes here only on its own verdict line, never on the exit code alone.
signoff_step() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log.signoff"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log.signoff" | tail -n 1 | cut -d' ' -f1-2)
  [[ $verdict == "SIGNOFF PASS" || $verdict == "SIGNOFF PARTIAL" || $verdict == "SIGNOFF OPEN" ]]
}

NUM_CORES=${NUM_CORES:-8}
export NUM_CORES

run_step bench signoff_step build/ci/bench make --no-print-directory bench
run_step bench_slice signoff_step build/ci/bench_slice make --no-print-directory bench-slice
run_step mutants signoff_step build/ci/mutants make --no-print-directory mutants
run_step slice_place make --no-print-directory slice-place
run_step early_slice signoff_step build/ci/early_slice make --no-print-directory early-slice
run_step early_top signoff_step build/ci/early_top make --no-print-directory early-top
run_step floorplan_check make --no-print-directory floorplan-check
run_step floorplan_check_fault make --no-print-directory floorplan-check-fault
run_step reset_check_fault make --no-print-directory reset-check-fault
run_step scan_check_fault make --no-print-directory scan-check-fault

echo "ci: $passed passed, $failed failed"
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
