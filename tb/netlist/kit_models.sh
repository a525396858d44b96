# CELL MODELS
# Yosys writes no model for the clock gates, and the latches are replaced so that an
# unknown clock is pessimistic, so rbd_kit_cells.sv holds both.
kit_models() {
  local output=$1
  local lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  local commands=""
  local count=0
  local path
  for path in "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_211120.lib.gz \
              "$lib_dir"/asap7sc7p5t_INVBUF_{L,R,SL}VT_TT_nldm_220122.lib.gz \
              "$lib_dir"/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_220123.lib; do
    if [ ! -r "$path" ]; then
      echo "FAULT kit Liberty $path not found"
      return 1
    fi
    commands+="read_liberty -ignore_miss_func $path; "
    count=$((count + 1))
  done
  yosys -q -l "${output%.v}.log" -p "${commands} delete DLL* DHL*; write_verilog -noattr $output" >/dev/null || {
    echo "FAULT yosys could not build cell models from $count Liberty files"
    return 1
  }

  # An edge to an unknown clock, as from a clock gate with an unknown enable, leaves the flop
  # unknown unless its next state equals its state. Yosys's models would load the next state.
  perl -0pi -e 's/(always \@\(posedge (\w+)\)\n\s+)(\w+) <= (\w+);/$1$3 <= ((^$2) === 1\x27bx) ? (($3 === $4) ? $3 : 1\x27bx) : $4;/g' "$output"
  if ! grep -q "=== 1'bx" "$output" || grep -A1 -E "always @\(posedge \w+\)$" "$output" | grep -q -E "^ +\w+ <= \w+;"; then
    echo "FAULT flop models not made pessimistic on unknown clocks"
    return 1
  fi
}

# Every cell type that a netlist uses must have a model: a kit cell, an own model or a block.
check_models() {
  local masters=$1
  shift
  local missing
  missing=$(comm -23 <(sort -u "$masters") <(cat "$@" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p; s/^`RBD_[A-Z]*(\([A-Za-z0-9_]*\).*/\1/p' | sort -u))
  if [ -n "$missing" ]; then
    echo "FAULT no model for: $(echo $missing)"
    return 1
  fi
}
