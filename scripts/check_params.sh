#!/bin/bash
# Elaborates the design at 16 and 48 bins per slice and runs a short bench run at each.
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/params

# The kit cells and the bank macro come in as library black boxes.
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for lib in fakeram7_64x256.lib asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
    asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz; do
  [ -f "$lib_dir/$lib" ] || { echo "missing library $lib_dir/$lib" >&2; exit 1; }
  libs="$libs read_liberty -lib $lib_dir/$lib;"
done
rtl="rtl/rbd_pkg.sv $(ls rtl/*.sv | grep -v rbd_pkg.sv | tr '\n' ' ')"

for bins in 16 48; do
  echo "BINS_PER_SLICE=$bins"
  if ! yosys -q -p "$libs read_slang -D RBD_BINS_PER_SLICE=$bins $rtl --top rbd_top; hierarchy -top rbd_top" \
      > "build/params/yosys_$bins.log" 2>&1; then
    tail -20 "build/params/yosys_$bins.log"
    echo "elaboration failed at $bins bins" >&2
    exit 1
  fi
  if ! output=$(scripts/run_bench.sh -D RBD_BINS_PER_SLICE=$bins "+test=random" 2>&1); then
    echo "$output"
    echo "bench failed at $bins bins" >&2
    exit 1
  fi
  echo "$output"
  grep -q "BENCH PASS" <<<"$output" || { echo "no BENCH PASS at $bins bins" >&2; exit 1; }
done
