#!/bin/bash
# Elaborates the design at 16 and 48 bins per slice and runs short bench runs at each.
set -euo pipefail
cd "$(dirname "$0")/.."

# RTL_DIR and PARAMS_OUT point the check at another copy of the RTL and another log folder.
rtl_dir=${RTL_DIR:-rtl}
out=${PARAMS_OUT:-build/params}
mkdir -p "$out"

# The kit cells and the bank macro come in as library black boxes.
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for lib in fakeram7_64x256.lib asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
    asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz; do
  [ -f "$lib_dir/$lib" ] || { echo "missing library $lib_dir/$lib" >&2; exit 1; }
  libs="$libs read_liberty -lib $lib_dir/$lib;"
done
[ -f "$rtl_dir/rbd_pkg.sv" ] || { echo "missing $rtl_dir/rbd_pkg.sv" >&2; exit 1; }
rtl="$rtl_dir/rbd_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v rbd_pkg.sv | tr '\n' ' ')"

runs=("+test=random" "+test=swap")

check_bins() {
  local bins=$1
  echo "BINS_PER_SLICE=$bins"
  if ! yosys -q -p "$libs read_slang -D RBD_BINS_PER_SLICE=$bins $rtl --top rbd_top; hierarchy -top rbd_top" \
      > "$out/yosys_$bins.log" 2>&1; then
    tail -20 "$out/yosys_$bins.log"
    echo "elaboration failed at $bins bins"
    return 1
  fi
  local output
  if ! output=$(scripts/run_bench.sh -D RBD_BINS_PER_SLICE=$bins "${runs[@]}" 2>&1); then
    echo "$output"
    echo "bench failed at $bins bins"
    return 1
  fi
  echo "$output"

  # One pass line for every run
  local passed
  passed=$(grep -c ' BENCH PASS$' <<<"$output" || true)
  if [ "$passed" -ne ${#runs[@]} ]; then
    echo "$passed of ${#runs[@]} runs passed at $bins bins"
    return 1
  fi
}

# BOTH SIZES SIDE BY SIDE
# Each size builds its own bench on half of the cores, and its log is printed when both end.
export BENCH_JOBS=$(( ${NUM_CORES:-4} / 2 > 0 ? ${NUM_CORES:-4} / 2 : 1 ))
pids=()
for bins in 16 48; do
  check_bins $bins > "$out/bins_$bins.out" 2>&1 &
  pids+=($!)
done

failed=0
index=0
for bins in 16 48; do
  status=0
  wait "${pids[$index]}" || status=$?
  index=$((index + 1))
  cat "$out/bins_$bins.out"
  if [ $status -ne 0 ]; then
    echo "check failed at $bins bins" >&2
    failed=1
  fi
done
exit $failed
