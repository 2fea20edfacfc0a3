#!/usr/bin/env bash
# Continuous integration steps

set -u
log_dir=${CI_LOG_DIR:-build/ci}
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Run one make target with its output in a log of its own, and note the result
run_step() {
  local step=$1
  local start=$SECONDS
  echo "=== $step started"
  if make --no-print-directory PLACE_STAGE="$CI_PLACE_STAGE" "$step" > "$log_dir/$step.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$log_dir/$step.result"
  else
    echo "FAILED $((SECONDS - start))" > "$log_dir/$step.result"
  fi
  echo "=== $step $(cat "$log_dir/$step.result") s"
}

# Run steps one after another, stopping at the first failure
run_sequence() {
  local step
  for step in "$@"; do
    run_step "$step"
    grep -q '^passed' "$log_dir/$step.result" || return 1
  done
}

# Start the function checks beside the flow, since neither reads the other
function_step=${CI_FUNCTION_STEP:-signoff-function}
run_step "$function_step" &
function_job=$!

# Build the placed design, then check it in parallel
if run_sequence $CI_FLOW_STEPS; then
  for step in $CI_PLACED_STEPS; do
    run_step "$step" &
  done
fi
wait

# Print each log after the runs, so that the steps' output does not interleave
passed=0
failed=0
failures=""
for step in $function_step $CI_FLOW_STEPS $CI_PLACED_STEPS; do
  echo
  echo "=== $step"
  if [ -f "$log_dir/$step.log" ]; then
    cat "$log_dir/$step.log"
  fi
  if [ -f "$log_dir/$step.result" ] && grep -q '^passed' "$log_dir/$step.result"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(cut -d' ' -f2 "$log_dir/$step.result") s"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    if [ -f "$log_dir/$step.result" ]; then
      echo "=== $step FAILED in $(cut -d' ' -f2 "$log_dir/$step.result") s"
    else
      echo "=== $step FAILED: not run, since an earlier step failed"
    fi
  fi
done
echo
[ -z "$failures" ] || echo "Failed:$failures"
echo "$passed passed, $failed failed in $SECONDS s"
[ $failed -eq 0 ]
