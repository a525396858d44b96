#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "BIST RING FAIL: $*"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

cd "$(dirname "$0")/.."
root=$PWD
level=${1:-}
netlist=${2:-}
slice_netlist=${3:-}

# ARGUMENTS AND TOOLS
case "$level" in
  rbd_slice)
    [ -z "$slice_netlist" ] || fail "rbd_slice takes one netlist"
    ;;
  rbd_top)
    [ -z "$netlist" ] || [ -n "$slice_netlist" ] || fail "rbd_top gates need the slice netlist as third argument"
    ;;
  *)
    fail "usage: $0 rbd_slice|rbd_top [NETLIST [SLICE_NETLIST]] (no netlist runs the RTL)"
    ;;
esac
netlists=()
for path in "$netlist" "$slice_netlist"; do
  [ -z "$path" ] && continue
  [ -r "$path" ] || fail "cannot read netlist '$path'"
  netlists+=("$(realpath "$path")")
done
view=rtl
[ ${#netlists[@]} -gt 0 ] && view=gates
for tool in verilator python3 yosys timeout /usr/bin/time; do
  command -v $tool >/dev/null || fail "$tool not found"
done

cases=tests/cases
for file in bist_ring_faults.txt bist_ring_clean_expected.txt bist_ring_faults_expected.txt \
            bist_ring_wrong_expected.txt; do
  [ -r "$cases/$file" ] || fail "missing $cases/$file"
done
work=${RBD_BIST_WORK:-$root/build/bist_ring}/${level}_$view
rm -rf "$work"
mkdir -p "$work"

# SOURCES
sources=(rtl/rbd_pkg.sv tb/rbd_bench_pkg.sv tb/models/fakeram7_64x256.sv)
if [ "$view" = rtl ]; then
  for file in rtl/*.sv; do
    [ "$file" = rtl/rbd_pkg.sv ] || sources+=("$file")
  done
  sources+=(tb/models/asap7_cells.sv)
else
  tool="python3 $root/tb/netlist/netlist_tool.py"
  source "$root/tb/netlist/kit_models.sh"
  kit_models "$work/cells.v" || fail "cell models not built"
  $tool ports --top "$level" --dut "$work/rbd_dut.svh" --masters "$work/masters.txt" --physical "$work/physical.v" \
    "${netlists[@]}" || fail "netlist ports not read"
  check_models "$work/masters.txt" "$work/cells.v" tb/netlist/rbd_kit_cells.sv tb/models/fakeram7_64x256.sv \
    "${netlists[@]}" || fail "cell models missing"
  sources+=(tb/netlist/rbd_kit_cells.sv "$work/cells.v" "$work/physical.v" "${netlists[@]}")
fi
sources+=(tb/rbd_bist_ring_tb.sv)
level_define=()
[ "$level" = rbd_slice ] && level_define=(-DRBD_BIST_SLICE)

# BUILD
# Time and peak memory of each step come from /usr/bin/time.
measure() {
  local log=$1
  shift
  /usr/bin/time -f "%e %M" -o "$log.time" "$@"
}

usage() {
  read -r seconds kilobytes < "$1.time"
  echo "$seconds s, $((kilobytes / 1024)) MB"
}

echo "bist ring: $level $view${netlists[*]:+ (${netlists[*]})}, commit $(git rev-parse --short HEAD)"
measure "$work/build" timeout 3600 verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps \
  --x-initial unique -Wno-fatal -Wno-lint -Wno-style --top-module rbd_bist_ring_tb "${level_define[@]}" \
  --Mdir "$work/obj" -o bist_sim "${sources[@]}" > "$work/build.log" 2>&1 \
  || fail "verilator build failed, see $work/build.log"
echo "build: $(usage "$work/build")"

# RUNS
# Each run starts from a random state of every flop and memory, with its own seed.
declare -A outcome
run() {
  local name=$1
  local seed=$2
  shift 2
  local log="$work/$name.log"
  local status=0
  measure "$log" timeout 7200 "$work/obj/bist_sim" "$@" +seed=$seed +verilator+rand+reset+2 \
    +verilator+seed+$seed > "$log" 2>&1 || status=$?
  [ -s "$log.time" ] || fail "$name: no time record"
  local verdict
  verdict=$(grep -E "^BIST RING (PASS|FAIL)" "$log" | tail -1 || true)
  [ -n "$verdict" ] || fail "$name: no verdict line, see $log"
  outcome[$name]=$verdict
  printf '%-9s %s (%s)\n' "$name" "$verdict" "$(usage "$log")"
  grep -E "^(FIGURE|macro accesses)" "$log" | sed 's/^/    /' || true
  if [ $status -ne 0 ] && [[ $verdict == "BIST RING PASS"* ]]; then
    fail "$name: exit status $status after its verdict, see $log"
  fi
}

run clean 1 +expect=$cases/bist_ring_clean_expected.txt
run faults 2 +faults=$cases/bist_ring_faults.txt +expect=$cases/bist_ring_faults_expected.txt
run selftest 3 +faults=$cases/bist_ring_faults.txt +expect=$cases/bist_ring_wrong_expected.txt

# VERDICT
# The wrong expectations move macro 0.1 to address 62 and call macro 2.3 a pass, so the self-test
# must fail on exactly those macros that the level has.
faults=()
for name in clean faults; do
  [[ ${outcome[$name]} == "BIST RING PASS"* ]] || faults+=("$name run failed")
done
wanted="0.1"
[ "$level" = rbd_top ] && wanted="0.1 2.3"
seen=$(sed -n 's/.* ERROR macro \([0-9]\.[0-9]\): .*/\1/p' "$work/selftest.log" | sort -u | tr '\n' ' ' | sed 's/ $//')
if [[ ${outcome[selftest]} != "BIST RING FAIL"* ]] || [ "$seen" != "$wanted" ]; then
  faults+=("self-test on wrong expectations flagged macros '$seen', not '$wanted'")
fi
[ ${#faults[@]} -eq 0 ] || fail "$level $view: $(IFS=,; echo "${faults[*]}" | sed 's/,/, /g')"
cycles=$(sed -n 's/^FIGURE bist_cycles \([0-9]*\)/\1/p' "$work/clean.log")
macros=$(grep -c "^macro [0-9]" "$work/clean.log")
echo "BIST RING PASS: $level $view, $macros macros clean and with one stuck-at fault each, BIST_CYCLES $cycles," \
  "self-test fails on macros $wanted"
