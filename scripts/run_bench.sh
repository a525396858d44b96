#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run it once for each plusargs string.
#   scripts/run_bench.sh [-D NAME=VALUE]... [PLUSARGS]...
# Each PLUSARGS argument is one run, for example "+test=random +seed=2".
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

defines=()
while [ $# -gt 0 ] && [ "$1" = "-D" ]; do
  defines+=("$2")
  shift 2
done
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=random" "+test=spill_errors" "+test=swap" "+test=hot_bin"
        "+test=ring" "+test=bist" "+test=resets" "+test=spill_after_error" "+test=arrival_share"
        "+test=spill_reset" "+test=bist_restart")
fi

command -v verilator >/dev/null || { echo "run_bench: verilator not found" >&2; exit 2; }

# SOURCES
# RTL_DIR points the build at another copy of the RTL, such as a checkout of an older revision, and
# BENCH_BUILD_PREFIX keeps builds of several users apart.
rtl=${RTL_DIR:-rtl}
sources=("$rtl/rbd_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/rbd_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/rbd_bench_pkg.sv tb/models/fakeram7_64x256.sv tb/models/asap7_cells.sv)
for file in tb/*.sv; do
  [ "$file" = tb/rbd_bench_pkg.sv ] || sources+=("$file")
done
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "run_bench: missing $file" >&2; exit 2; }
done

# BUILD
tag=default
define_flags=()
for define in "${defines[@]}"; do
  define_flags+=("+define+$define")
done
if [ ${#defines[@]} -gt 0 ]; then
  tag=$(printf '%s_' "${defines[@]}" | tr -c 'A-Za-z0-9_\n' '_' | sed 's/_$//')
fi
[ "$rtl" = rtl ] || tag="${tag}_$(basename "$(dirname "$(realpath "$rtl")")")"
build="$root/build/bench/${BENCH_BUILD_PREFIX:-}$tag"
mkdir -p "$build"

# The bench's initial blocks become one coroutine of about 190,000 lines of C++, which gcc takes
# ten minutes or more to optimize, so the model is compiled without optimization. The runs are
# short and take longer, and BENCH_OPT gives another level when many runs follow one build.
jobs=${BENCH_JOBS:-4}
opt=${BENCH_OPT:--O0}
start=$(date +%s.%N)
if ! verilator --binary --timing -j "$jobs" --assert --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=$opt OPT_SLOW=$opt OPT_GLOBAL=$opt" \
      --top-module rbd_tb "${define_flags[@]}" --Mdir "$build/obj" -o rbd_tb \
      "${sources[@]}" >"$build/build.log" 2>&1; then
  tail -30 "$build/build.log" >&2
  echo "run_bench: build failed, see $build/build.log" >&2
  exit 2
fi
printf 'build %s: %.1f s\n' "$tag" "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
# Every run gets the core period last, as the sign-off bench does.
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/rbd_tb" $plusargs +period_ns=0.909 >"$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator's own summary lines start with a dash and are not part of the bench output.
  last=$(grep -v -e '^ *$' -e '^- ' "$log" | tail -1 || true)
  printf '%-40s %6.1f s  %s\n' "$name" "$seconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
done
printf 'runs %d, failed %d, run time %.1f s\n' "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
