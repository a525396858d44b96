#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "BANK CAPTURE FAIL: $*"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

cd "$(dirname "$0")/.."
root=$PWD
netlist=${1:-}

# ARGUMENTS AND TOOLS
[ -n "$netlist" ] || fail "usage: $0 SLICE_NETLIST"
[ -r "$netlist" ] || fail "cannot read netlist '$netlist'"
netlist=$(realpath "$netlist")
for tool in iverilog vvp yosys python3 timeout /usr/bin/time; do
  command -v $tool >/dev/null || fail "$tool not found"
done
work=${RBD_CAPTURE_WORK:-$root/build/bank_capture}/$(basename "$(dirname "$netlist")")
rm -rf "$work"
mkdir -p "$work"
tool="python3 $root/tb/netlist/netlist_tool.py"
source "$root/tb/netlist/kit_models.sh"
echo "bank capture: $netlist, commit $(git rev-parse --short HEAD)"

# MODELS AND BUILD
# The macro model reads unknown data, so a read register that takes the macro instead of the
# bypass shows unknown bits.
kit_models "$work/cells.v" || fail "cell models not built"
$tool ports --top rbd_slice --dut "$work/rbd_dut.svh" --masters "$work/masters.txt" --physical "$work/physical.v" \
  "$netlist" || fail "netlist ports not read"
check_models "$work/masters.txt" "$work/cells.v" tb/netlist/rbd_kit_cells.sv tb/netlist/rbd_fakeram_x.sv \
  "$netlist" || fail "cell models missing"
/usr/bin/time -f "%e %M" -o "$work/build.time" timeout 1800 iverilog -g2012 -o "$work/capture.vvp" \
  -s rbd_capture_tb -I "$work" tb/netlist/rbd_fakeram_x.sv tb/netlist/rbd_kit_cells.sv "$work/cells.v" \
  "$work/physical.v" "$netlist" tb/netlist/rbd_capture_tb.sv > "$work/build.log" 2>&1 \
  || fail "iverilog failed, see $work/build.log"
read -r seconds kilobytes < "$work/build.time"
echo "build: $seconds s, $((kilobytes / 1024)) MB"

# RUNS
# One run for each bank, and one for bank 0 with test_mode low at the capture, which must fail.
capture_run() {
  local name=$1
  shift
  local status=0
  python3 scripts/bank_capture.py prepare --pattern "$work/$name.pattern" --expect "$work/$name.expect" \
    --labels "$work/$name.labels" "$@" "$netlist" > "$work/$name.prepare.log" 2>&1 \
    || fail "$name: patterns not made, see $work/$name.prepare.log"
  /usr/bin/time -f "%e %M" -o "$work/$name.time" timeout 3600 vvp -n "$work/capture.vvp" \
    +pattern="$work/$name.pattern" +capture="$work/$name.capture" > "$work/$name.sim.log" 2>&1 \
    || fail "$name: simulation failed, see $work/$name.sim.log"
  grep -q "^capture done" "$work/$name.sim.log" || fail "$name: simulation did not finish, see $work/$name.sim.log"
  python3 scripts/bank_capture.py compare --expect "$work/$name.expect" --capture "$work/$name.capture" \
    --labels "$work/$name.labels" > "$work/$name.compare.log" 2>&1 || status=$?
  grep -q "^FAULT" "$work/$name.compare.log" && fail "$name: $(grep "^FAULT" "$work/$name.compare.log" | head -1)"
  read -r seconds kilobytes < "$work/$name.time"
  echo "$name: $(tail -1 "$work/$name.compare.log") ($seconds s, $((kilobytes / 1024)) MB)"
  sed -n '1p' "$work/$name.prepare.log" | sed 's/^/    /'
  grep -E "^(ok|FAIL) " "$work/$name.compare.log" | sed 's/^/    /'
  return $status
}

failed=()
for bank in 0 1 2 3; do
  capture_run bank$bank --bank "$bank" --seed $((bank + 1)) || failed+=("bank $bank")
done
selftest_status=0
capture_run selftest --bank 0 --seed 1 --bypass-off || selftest_status=$?
grep -q "^FAIL read_data" "$work/selftest.compare.log" || selftest_status=0

# VERDICT
[ $selftest_status -ne 0 ] || failed+=("self-test without the bypass did not fail on read_data")
[ ${#failed[@]} -eq 0 ] || fail "$(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')"
echo "BANK CAPTURE PASS: rbd_slice banks 0 to 3 capture the collar through the bypass in test mode;" \
  "the self-test fails without it"
