#!/usr/bin/env bash
set -u

model_dir=${MODEL_DIR:-$(cd "$(dirname "$0")" && pwd)}
build_dir=${BUILD_DIR:-$(cd "$model_dir/.." && pwd)/build/model}
threads=2
time_limit=${TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (the Debian package rumur provides the model checker)" >&2
    exit 2
  fi
done
mkdir -p "$build_dir" || exit 2

passed=0
failed=0

# Writes a copy of a model with its constants changed. Every substitution
# must match exactly one line, or the copy would silently check the wrong size.
configure() {
  local source=$1 target=$2
  shift 2
  cp "$source" "$target" || return 1
  local setting name value
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $name: " "$target")" != 1 ]; then
      echo "run_models: constant $name not found once in $source" >&2
      return 1
    fi
    sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$target" || return 1
    if ! grep -q "^  $name: $value;" "$target"; then
      echo "run_models: constant $name not set in $target" >&2
      return 1
    fi
  done
}

# run NAME MODEL [RUMUR OPTIONS]
run() {
  local name=$1 model=$2
  shift 2
  local log="$build_dir/$name.log"
  local start end status

  if ! rumur --threads "$threads" --colour off --quiet "$@" --output "$build_dir/$name.c" "$model" > "$log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier (see $log)"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: verifier did not compile (see $log)"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1 < /dev/null
  status=$?
  end=$(date +%s)

  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  if [ "$status" = 124 ]; then
    echo "FAIL $name: time-out after ${time_limit} s"
    failed=$((failed + 1))
  elif [ "$status" != 0 ]; then
    local reason
    reason=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[[:space:]]+/, ""); print; exit }' "$log")
    echo "FAIL $name: verifier exit status $status, ${reason:-no error line found}"
    failed=$((failed + 1))
  elif ! grep -q "No error found" "$log" || [ -z "$states" ]; then
    echo "FAIL $name: no result line in $log"
    failed=$((failed + 1))
  else
    echo "PASS $name: $states states, $((end - start)) s"
    passed=$((passed + 1))
  fi
}

# MESSAGE MODEL
# Data at three values. Progress at one value, because no data value steers
# the control and liveness over the full data space takes too long.
configure "$model_dir/phc_messages.m" "$build_dir/messages_data.m" || exit 2
run messages_data "$build_dir/messages_data.m"

configure "$model_dir/phc_messages.m" "$build_dir/messages_progress.m" \
  VALUES=1 CHECK_PROGRESS=true || exit 2
run messages_progress "$build_dir/messages_progress.m"

# PIPELINE MODEL
# Data at two values, bounded to 18 cycles from reset and from a warm cache.
# Control and progress at one value, complete, with the full table sizes.
configure "$model_dir/phc_pipeline.m" "$build_dir/pipeline_data.m" || exit 2
run pipeline_data "$build_dir/pipeline_data.m" --bound 18

configure "$model_dir/phc_pipeline.m" "$build_dir/pipeline_control.m" \
  MSHRS=2 MAX_IN_FLIGHT=3 VALUES=1 CHECK_PROGRESS=true || exit 2
run pipeline_control "$build_dir/pipeline_control.m"

configure "$model_dir/phc_pipeline.m" "$build_dir/pipeline_prefetch.m" \
  MSHRS=2 VALUES=1 CHECK_PROGRESS=true PREFETCH_OPS=true || exit 2
run pipeline_prefetch "$build_dir/pipeline_prefetch.m"

echo "models: $passed passed, $failed failed"
[ "$failed" = 0 ]
