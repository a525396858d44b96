#!/bin/bash
# Elaborates the design at 16 and 48 bins per slice and runs a short bench run at each.
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/params

# Kit cells and the memory model stand in for the library during elaboration.
models="tb/models/asap7_cells.sv tb/rbd_bench_pkg.sv tb/models/fakeram7_64x256.sv"
rtl="rtl/rbd_pkg.sv $(ls rtl/*.sv | grep -v rbd_pkg.sv | tr '\n' ' ')"

for bins in 16 48; do
  echo "BINS_PER_SLICE=$bins"
  if ! yosys -q -p "read_slang -D RBD_BINS_PER_SLICE=$bins $rtl $models --top rbd_top; hierarchy -top rbd_top" \
      > "build/params/yosys_$bins.log" 2>&1; then
    tail -20 "build/params/yosys_$bins.log"
    echo "elaboration failed at $bins bins" >&2
    exit 1
  fi
  if ! output=$(scripts/run_bench.sh -D RBD_BINS_PER_SLICE=$bins "+test=random +short=1" 2>&1); then
    echo "$output"
    echo "bench failed at $bins bins" >&2
    exit 1
  fi
  echo "$output"
  grep -q "BENCH PASS" <<<"$output" || { echo "no BENCH PASS at $bins bins" >&2; exit 1; }
done
