#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "RESET X FAIL: $*"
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
for tool in iverilog vvp yosys python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

netlists=("$(realpath "$netlist")")
[ -n "$slice_netlist" ] && netlists+=("$(realpath "$slice_netlist")")
stem=$(basename "$netlist" .v)
work=${RBD_RESET_WORK:-$root/build/scan/work/reset_${level}_$stem}
rm -rf "$work"
mkdir -p "$work"
tool="python3 $root/tb/netlist/netlist_tool.py"
source "$root/tb/netlist/kit_models.sh"
start=$(date +%s)

# RESET LENGTH
reset_line=$(awk '/Minimum assertion, with both clocks running/ {found = 1; next} found && /ns/ {print; exit}' doc/spec.rst)
reset_ns=$(echo "$reset_line" | sed -n 's/^ *- *\([0-9.]*\) ns.*/\1/p')
[ -n "$reset_ns" ] || fail "minimum reset assertion not found in doc/spec.rst"
ring_cycles=32

# MODELS AND PORTS
# The bench's macro model needs unpacked structs, which Icarus lacks, so rbd_fakeram_x.sv stands in.
kit_models "$work/cells.v" || fail "cell models not built"
$tool ports --top "$level" --dut "$work/rbd_dut.svh" --masters "$work/masters.txt" --physical "$work/physical.v" \
  --checks "$work/rbd_reset_checks.svh" --classes "$work/classes.txt" "${netlists[@]}" \
  || fail "netlist ports not read"
check_models "$work/masters.txt" "$work/cells.v" tb/netlist/rbd_kit_cells.sv tb/netlist/rbd_fakeram_x.sv \
  "${netlists[@]}" || fail "cell models missing"
grep -q "^control" "$work/classes.txt" || fail "no control outputs found"
echo "control outputs: $(sed -n 's/^control //p' "$work/classes.txt" | tr '\n' ' ')"
echo "payload outputs, checked while their valid is high: $(sed -n 's/^payload \([^ ]*\) while \(.*\)/\1 (\2)/p' "$work/classes.txt" | tr '\n' ' ')"
echo "test outputs, not checked: $(sed -n 's/^test //p' "$work/classes.txt" | tr '\n' ' ')"

# SIMULATION
timeout 1800 iverilog -g2012 -o "$work/reset.vvp" -s rbd_reset_tb -I "$work" \
  tb/netlist/rbd_fakeram_x.sv tb/netlist/rbd_kit_cells.sv "$work/cells.v" "$work/physical.v" "${netlists[@]}" \
  tb/netlist/rbd_reset_tb.sv > "$work/build.log" 2>&1 || fail "iverilog failed, see $work/build.log"
built=$(date +%s)
timeout 2400 vvp -n "$work/reset.vvp" +reset_ns="$reset_ns" +ring_cycles="$ring_cycles" > "$work/sim.log" 2>&1 \
  || fail "simulation failed, see $work/sim.log"
finished=$(date +%s)
grep -v '\$finish called' "$work/sim.log" || true
summary=$(grep "^reset check done" "$work/sim.log") || fail "simulation did not finish, see $work/sim.log"
unknown=$(echo "$summary" | sed -n 's/.*after it, \([0-9]*\) unknown values.*/\1/p')
[ -n "$unknown" ] || fail "summary line not understood"
echo "time: build $((built - start)) s, simulation $((finished - built)) s"
[ "$unknown" -eq 0 ] || fail "$level shows $unknown unknown control values after a $reset_ns ns reset"
echo "RESET X PASS: $level, no unknown control output in $ring_cycles ring_clk cycles after a $reset_ns ns reset"
