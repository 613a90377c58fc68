#!/usr/bin/env bash
# Runs each named make target in turn, keeps going after a failure, and ends
# with one summary line. A step that times out or crashes counts as failed.
# Targets joined by '+' run side by side as one step, each with its own log;
# they must not share a build stage.
set -u
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=""

run_target() {
  local target=$1 status
  if timeout "${STEP_TIMEOUT:-3600}" make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
    status=PASS
  else
    status=FAIL
  fi
  echo "$status" > "$log_dir/$target.status"
}

for step in "$@"; do
  start=$(date +%s)
  IFS=+ read -r -a targets <<< "$step"
  for target in "${targets[@]}"; do
    rm -f "$log_dir/$target.status"
    run_target "$target" &
  done
  wait
  for target in "${targets[@]}"; do
    status=$(cat "$log_dir/$target.status" 2>/dev/null || echo FAIL)
    if [ "$status" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failed_names="$failed_names $target"
      tail -n 30 "$log_dir/$target.log"
    fi
    echo "step $target: $status in $(( $(date +%s) - start )) s (log $log_dir/$target.log)"
  done
done
[ -n "$failed_names" ] && echo "failed steps:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
