#!/usr/bin/env bash
# Builds both levels to GDS, A0 and B0, runs the sign-off command on each and then the project's own checks.
# A sign-off run that ends OPEN (every failure on the pending list) counts as run; FAIL or ERROR
# fails this script. An own check that fails counts as open only where every rule that failed has
# a row in signoff/pending keyed CHECK:CORNER_OR_LEVEL:RULE (for example
# flat_timing:slow:setup_across_slices), and where no case of it crashed or stopped early.
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
NUM_CORES=${NUM_CORES:-8}
export NUM_CORES
results=()
failed=0

record() {
  results+=("$(printf '%-26s %s' "$1" "$2")")
}

pending_row() {
  grep -q "^$1[[:space:]]" signoff/pending
}

# A sign-off run, judged by its verdict line alone.
signoff_level() {
  local level=$1
  local log=build/signoff_logs/$level.log
  rm -rf "build/signoff/$level"
  signoff run "signoff/$level.toml" -j "$NUM_CORES" --out "build/signoff/$level" 2>&1 | tee "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1 | cut -d' ' -f1-2)
  case $verdict in
    "SIGNOFF PASS" | "SIGNOFF OPEN") record "signoff $level" "$verdict" ;;
    *) record "signoff $level" "${verdict:-no verdict}"; failed=1 ;;
  esac
}

# The pending key of a failed rule line: "FAIL flat_timing slow setup across slices: ..." gives
# flat_timing:slow:setup_across_slices.
rule_key() {
  sed -n 's/^FAIL \([^:]*\): .*$/\1/p' | awk '{ key = $1 ":" $2 ":" $3; for (i = 4; i <= NF; i++) key = key "_" $i; print key }'
}

# An own check: a make target whose failure is open only if pending lists each failed rule.
own_check() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  if "$@" >"$log" 2>&1; then
    record "$name" PASS
    return
  fi
  local keys unlisted=()
  keys=$(rule_key <"$log")
  if [[ -z $keys ]] || grep -q -E '^[a-z_0-9 ]+: FAIL \((exit|no PASS)' "$log"; then
    record "$name" "FAIL (a case did not finish; see $log)"
    failed=1
    return
  fi
  for key in $keys; do
    pending_row "$key" || unlisted+=("$key")
  done
  if ((${#unlisted[@]})); then
    record "$name" "FAIL (not listed: ${unlisted[*]})"
    failed=1
  else
    record "$name" "FAIL (every failed rule listed in signoff/pending)"
  fi
}

# LAYOUT
make --no-print-directory slice-views || { echo "run_signoff: the slice did not build"; exit 1; }
signoff_level phc_slice
make --no-print-directory top-final || { echo "run_signoff: the top did not build"; exit 1; }
signoff_level phc_top

# B0 REVISION
make --no-print-directory slice-b0 || { echo "run_signoff: the B0 slice did not build"; exit 1; }
signoff_level phc_slice_b0
make --no-print-directory top-b0 || { echo "run_signoff: the B0 top did not build"; exit 1; }
signoff_level phc_top_b0

# OWN CHECKS
own_check scan_shift_simulation make --no-print-directory scan-check
own_check four_state_reset make --no-print-directory reset-check
own_check flat_timing make --no-print-directory flat-timing
own_check port_register_skew make --no-print-directory port-skew
own_check hold_buffer_area make --no-print-directory hold-buffers
own_check slvt_share make --no-print-directory slvt-share
own_check b0_hold_buffer_area make --no-print-directory hold-buffers-b0
own_check b0_slvt_share make --no-print-directory slvt-share-b0
own_check b0_fit make --no-print-directory b0-fit
own_check floorplan_figures make --no-print-directory floorplan-check FLOORPLAN_CHECK_LEVELS="phc_slice phc_top"
own_check channel_width make --no-print-directory channel-check

printf '%s\n' "${results[@]}"
if ((failed)); then
  echo "run_signoff: FAIL"
  exit 1
fi
echo "run_signoff: every check ran; failures are on the pending list"
