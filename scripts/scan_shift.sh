#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "SCAN SHIFT FAIL: $*"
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
  rbd_slice) ;;
  rbd_top) [ -n "$slice_netlist" ] || fail "rbd_top needs the slice netlist as third argument" ;;
  *) fail "usage: $0 rbd_slice|rbd_top NETLIST [SLICE_NETLIST]" ;;
esac
[ -r "$netlist" ] || fail "cannot read netlist '$netlist'"
if [ -n "$slice_netlist" ]; then
  [ -r "$slice_netlist" ] || fail "cannot read slice netlist '$slice_netlist'"
fi
for tool in verilator yosys python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

netlists=("$(realpath "$netlist")")
[ -n "$slice_netlist" ] && netlists+=("$(realpath "$slice_netlist")")
stem=$(basename "$netlist" .v)
work=${RBD_SCAN_WORK:-$root/build/scan/work/shift_${level}_$stem}
rm -rf "$work"
mkdir -p "$work"
tool="python3 $root/tb/netlist/netlist_tool.py"
source "$root/tb/netlist/kit_models.sh"
start=$(date +%s)

# EXPECTED CHAIN COUNT
slice_chains=$(sed -n 's/.*localparam int SLICE_CHAINS = \([0-9]*\);.*/\1/p' rtl/rbd_pkg.sv)
spine_chains=$(sed -n 's/.*localparam int SPINE_CHAINS = \([0-9]*\);.*/\1/p' rtl/rbd_pkg.sv)
[ -n "$slice_chains" ] && [ -n "$spine_chains" ] || fail "chain counts not found in rtl/rbd_pkg.sv"
if [ "$level" = rbd_slice ]; then
  chains=$slice_chains
else
  chains=$((4 * slice_chains + spine_chains))
fi

# MODELS AND PORTS
kit_models "$work/cells.v" || fail "cell models not built"
$tool ports --top "$level" --dut "$work/rbd_dut.svh" --masters "$work/masters.txt" --physical "$work/physical.v" \
  "${netlists[@]}" \
  || fail "netlist ports not read"
check_models "$work/masters.txt" "$work/cells.v" tb/netlist/rbd_kit_cells.sv tb/models/fakeram7_64x256.sv \
  "${netlists[@]}" || fail "cell models missing"
for port in scan_in scan_out; do
  width=$(grep -E "^(logic|wire) (\[[0-9]+:0\] )?$port;" "$work/rbd_dut.svh" | sed -n 's/.*\[\([0-9]*\):0\].*/\1/p')
  [ "$((${width:--1} + 1))" -eq "$chains" ] || fail "$port has $((${width:--1} + 1)) bits, rtl/rbd_pkg.sv gives $chains chains"
done

# STRUCTURE
# Traced through buffers and inverters from each scan_in, for the length and polarity to expect.
block_option=()
[ "$level" = rbd_top ] && block_option=(--block rbd_slice)
structure_ok=1
$tool structure --top "$level" "${block_option[@]}" --output "$work/structure.txt" "${netlists[@]}" \
  | tee "$work/structure.log" || structure_ok=0
[ -s "$work/structure.txt" ] || fail "no chain structure traced"
traced=$(wc -l < "$work/structure.txt")
[ "$traced" -eq "$chains" ] || fail "$traced chains traced, $chains expected"
longest=$(awk 'BEGIN {m = 0} $2 > m {m = $2} END {print m}' "$work/structure.txt")
[ "$longest" -lt 800 ] && longest=800
cycles=$((longest + 300))

# SIMULATION
ring_define=()
[ "$level" = rbd_slice ] && ring_define=(-DRBD_RING_CLK_FROM_CORE)
$tool pattern --chains "$chains" --cycles "$cycles" --seed 7 --output "$work/pattern.txt" || fail "no pattern"
timeout 2400 verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rbd_scan_tb "${ring_define[@]}" -I"$work" -Mdir "$work/obj" -o scan_sim \
  rtl/rbd_pkg.sv tb/rbd_bench_pkg.sv tb/models/fakeram7_64x256.sv tb/netlist/rbd_kit_cells.sv \
  "$work/cells.v" "$work/physical.v" "${netlists[@]}" tb/netlist/rbd_scan_tb.sv > "$work/build.log" 2>&1 \
  || fail "verilator build failed, see $work/build.log"
built=$(date +%s)
timeout 1200 "$work/obj/scan_sim" +pattern="$work/pattern.txt" +capture="$work/capture.txt" +cycles="$cycles" \
  > "$work/sim.log" 2>&1 || fail "simulation failed, see $work/sim.log"
grep -q "^shift done" "$work/sim.log" || fail "simulation did not finish, see $work/sim.log"
finished=$(date +%s)

# CHAINS
report=${RBD_SCAN_REPORT:-}
if [ -z "$report" ]; then
  candidate=$(dirname "$(realpath "$netlist")" | sed 's#/results/\(.*\)$#/reports/\1#')/scan_chains.rpt
  [ -r "$candidate" ] && report=$candidate
fi
report_option=()
if [ -n "$report" ]; then
  report_option=(--report "$report")
else
  echo "stitch report: none found beside the netlist, not compared"
fi
analysis_ok=1
$tool analyse --chains "$chains" --pattern "$work/pattern.txt" --capture "$work/capture.txt" \
  --structure "$work/structure.txt" "${report_option[@]}" | tee "$work/chains.txt" || analysis_ok=0

echo "time: build $((built - start)) s, shift of $cycles cycles $((finished - built)) s"
faults=()
[ "$structure_ok" -eq 1 ] || faults+=("the traced chain structure is faulty")
[ "$analysis_ok" -eq 1 ] || faults+=("simulation failed $(grep -c -E '^(FAIL|FAULT)' "$work/chains.txt" || true) of the chain checks")
if [ ${#faults[@]} -gt 0 ]; then
  fail "$level: $(IFS=,; echo "${faults[*]}" | sed 's/,/, /g')"
fi
range=$(sed -n 's/^lengths: \(.*\) flops in.*/\1/p' "$work/chains.txt")
echo "SCAN SHIFT PASS: $level $chains chains, lengths $range flops"
