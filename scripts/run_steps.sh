#!/bin/bash
# Runs each named make target in turn, keeps its log and prints a closing count.
set -u

log_dir=build/steps
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failed_names+=("$step")
  fi
  printf '%-28s %s  %4d s\n' "$step" "$status" $(( $(date +%s) - start ))
  if [ "$status" = FAIL ]; then
    tail -n 30 "$log_dir/$step.log" | sed 's/^/    /'
  fi
done

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
  exit 1
fi
