#!/bin/bash
# Runs each argument, a list of make targets, as its own sequence, the sequences side by side.
# Leading NAME=VALUE words of a sequence set its environment, and AFTER=N,M holds it back until
# sequences N and M have ended. Each sequence prints through run_steps.sh into its own file,
# shown when all have ended.
set -u

out_dir=build/steps
mkdir -p "$out_dir"
rm -f "$out_dir"/group_*.out "$out_dir"/group_*.status

# A follower waits for the status file that its leaders write when they end, pass or fail.
run_sequence() {
  local group=$1
  shift
  local after=""
  local settings=()
  while [ $# -gt 0 ] && [[ $1 == *=* ]]; do
    case $1 in
      AFTER=*) after=${1#AFTER=} ;;
      *) settings+=("$1") ;;
    esac
    shift
  done
  [ $# -gt 0 ] || { echo "sequence $group names no make target"; return 1; }
  local leader
  for leader in ${after//,/ }; do
    if ! [[ $leader =~ ^[0-9]+$ ]] || [ "$leader" -lt 1 ] || [ "$leader" -ge "$group" ]; then
      echo "sequence $group: AFTER=$after must name earlier sequences"
      return 1
    fi
    until [ -f "$out_dir/group_$leader.status" ]; do
      sleep 5
    done
  done
  echo "start $(date +%T), ${settings[*]:-no settings}${after:+, after sequence $after}"
  env "${settings[@]}" scripts/run_steps.sh "$@"
}

pids=()
group=0
for steps in "$@"; do
  group=$((group + 1))
  (
    status=0
    # shellcheck disable=SC2086
    run_sequence $group $steps >"$out_dir/group_$group.out" 2>&1 || status=$?
    echo "$status" >"$out_dir/group_$group.status"
    exit "$status"
  ) &
  pids+=($!)
done

failed=0
group=0
for pid in "${pids[@]}"; do
  group=$((group + 1))
  if ! wait "$pid"; then
    failed=$((failed + 1))
  fi
  echo "== sequence $group"
  cat "$out_dir/group_$group.out"
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed of $group sequences failed"
  exit 1
fi
echo "PASS: all $group sequences passed"
