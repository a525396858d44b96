include = "signoff/rbd_top.limits.toml"
design = "designs/rbd_top.json"
# The top reads about 130,000 cells and four slice layouts, so every tool gets four times
# its time-out.
patience = 4

[vars]
build = "build"
# The slice layout that the views come from: the ECO round of the routed slice.
slice_layout = "eco"
# The top layout: the routed base run. The ECO round (variant eco) has not finished its route.
top_layout = "base"

[files]
synth = "$build/rbd_top/results/asap7/rbd_top/base/1_2_yosys.v"
odb = "$build/rbd_top/results/asap7/rbd_top/$top_layout/6_final.odb"
gds = "$build/rbd_top/results/asap7/rbd_top/$top_layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rbd_top/rbd_top.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/rbd_top/rbd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rbd_top/rbd_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/rbd_bench_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "rbd_slice"
lef = "$build/rbd_slice/views/rbd_slice.lef"
gds = "$build/rbd_slice/results/asap7/rbd_slice/$slice_layout/6_final.gds"
lib = { slow = "$build/rbd_slice/views/rbd_slice_slow.lib", fast = "$build/rbd_slice/views/rbd_slice_fast.lib", typical = "$build/rbd_slice/views/rbd_slice_typical.lib" }

# Shift keeps the functional port figures, and the tester takes 40% of the period on the scan pins.
[[timing.port]]
name = "clu*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "spill_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.363]
output_ns = [0.0, 0.363]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.363]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_slice*.core_rst_n", "u_slice*.ring_rst_n"]
modes = ["func", "bist"]
reason = "each slice takes both resets at its pins and synchronizes them inside with rbd_reset_sync, which the slice's own crossings check judged at its level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "both resets are asynchronous inputs, each synchronized by rbd_reset_sync in the core and the ring domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "resets are not used while shifting, and the scan flops have no reset pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_regs.apply_toggle", "u_spine.u_regs.snapshot_toggle", "u_spine.u_regs.swap_toggle", "u_spine.u_regs.done_toggle"]
reason = "apply, snapshot and BIST commands and their done replies cross as toggles into rbd_event_sync"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regs.shadow_*"]
reason = "ring-domain shadows are held until apply, and the core copies load only on the synchronized apply event"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regs.core_snapshot*"]
reason = "the core snapshot is held until its done toggle is synchronized into the ring domain, whose event alone opens the ring copy's clock gate"

[[crossing]]
scheme = "other"
from = ["u_slice*.scan_out", "u_spine.u_regs.credit_words*", "u_spine.u_regs.ring_snapshot*", "u_spine.u_regs.u_event_done.toggle_seen"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "a scan chain that ends in the ring domain, in the spine or in a slice, reaches scan_out, which is only read while shifting, when core_clk clocks both domains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by placement, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core to the ring domain"

[[allow]]
what = "constant_output"
names = ["spill_awlen", "spill_awsize", "spill_awburst", "spill_wstrb", "spill_wlast", "spill_arlen", "spill_arsize", "spill_arburst", "spill_awid", "spill_arid"]
reason = "every spill transfer is one 256-bit beat with all strobes, so burst fields and the fixed write and read IDs are constants"

[[allow]]
what = "constant_output"
names = ["spill_awaddr[0]", "spill_awaddr[1]", "spill_awaddr[2]", "spill_awaddr[3]", "spill_awaddr[4]", "spill_araddr[0]", "spill_araddr[1]", "spill_araddr[2]", "spill_araddr[3]", "spill_araddr[4]"]
reason = "each spill entry is one 32-byte ray record at the spill base plus 32 times its index, so the five low address bits are 0"

[[allow]]
what = "unread_input"
names = ["spill_bid[0]", "spill_bid[1]", "spill_bid[2]", "spill_bid[3]", "spill_rid[0]", "spill_rid[1]", "spill_rid[2]", "spill_rid[3]", "spill_rlast"]
reason = "the spill port uses one write ID and one read ID with responses in order and single-beat reads, so response IDs and rlast carry nothing"

[[allow]]
what = "constant_output"
names = ["clu0_pkt_bin[6]", "clu0_pkt_bin[5]", "clu1_pkt_bin[6]", "clu1_pkt_bin[5]", "clu2_pkt_bin[6]", "clu2_pkt_bin[5]", "clu3_pkt_bin[6]", "clu3_pkt_bin[5]"]
reason = "the top two bits of a packet's physical bin are the number of the slice that sends it"

# The package feeds the die through its bumps, so the drop is read from the points on the M9
# straps under each pad (make top-sources prints them).
[power]
# Generated by scripts/bump_sources.tcl from the floorplan: 8 x 9 bumps.
sources.VDD = [
  ["M9", 38.456, 27.160],
  ["M9", 38.456, 28.810],
  ["M9", 38.456, 30.460],
  ["M9", 38.456, 32.110],
  ["M9", 38.456, 33.760],
  ["M9", 38.456, 97.760],
  ["M9", 38.456, 101.760],
  ["M9", 38.456, 105.760],
  ["M9", 38.456, 109.760],
  ["M9", 38.456, 113.760],
  ["M9", 38.456, 177.760],
  ["M9", 38.456, 181.760],
  ["M9", 38.456, 185.760],
  ["M9", 38.456, 189.760],
  ["M9", 38.456, 193.760],
  ["M9", 38.456, 257.760],
  ["M9", 38.456, 261.760],
  ["M9", 38.456, 265.760],
  ["M9", 38.456, 269.760],
  ["M9", 38.456, 273.760],
  ["M9", 38.456, 337.760],
  ["M9", 38.456, 341.760],
  ["M9", 38.456, 345.760],
  ["M9", 38.456, 349.760],
  ["M9", 38.456, 353.760],
  ["M9", 78.456, 57.760],
  ["M9", 78.456, 61.760],
  ["M9", 78.456, 65.760],
  ["M9", 78.456, 69.760],
  ["M9", 78.456, 73.760],
  ["M9", 78.456, 137.760],
  ["M9", 78.456, 141.760],
  ["M9", 78.456, 145.760],
  ["M9", 78.456, 149.760],
  ["M9", 78.456, 153.760],
  ["M9", 78.456, 217.760],
  ["M9", 78.456, 221.760],
  ["M9", 78.456, 225.760],
  ["M9", 78.456, 229.760],
  ["M9", 78.456, 233.760],
  ["M9", 78.456, 297.760],
  ["M9", 78.456, 301.760],
  ["M9", 78.456, 305.760],
  ["M9", 78.456, 309.760],
  ["M9", 78.456, 313.760],
  ["M9", 118.456, 27.160],
  ["M9", 118.456, 28.810],
  ["M9", 118.456, 30.460],
  ["M9", 118.456, 32.110],
  ["M9", 118.456, 33.760],
  ["M9", 118.456, 97.760],
  ["M9", 118.456, 101.760],
  ["M9", 118.456, 105.760],
  ["M9", 118.456, 109.760],
  ["M9", 118.456, 113.760],
  ["M9", 118.456, 177.760],
  ["M9", 118.456, 181.760],
  ["M9", 118.456, 185.760],
  ["M9", 118.456, 189.760],
  ["M9", 118.456, 193.760],
  ["M9", 118.456, 257.760],
  ["M9", 118.456, 261.760],
  ["M9", 118.456, 265.760],
  ["M9", 118.456, 269.760],
  ["M9", 118.456, 273.760],
  ["M9", 118.456, 337.760],
  ["M9", 118.456, 341.760],
  ["M9", 118.456, 345.760],
  ["M9", 118.456, 349.760],
  ["M9", 118.456, 353.760],
  ["M9", 158.456, 57.760],
  ["M9", 158.456, 61.760],
  ["M9", 158.456, 65.760],
  ["M9", 158.456, 69.760],
  ["M9", 158.456, 73.760],
  ["M9", 158.456, 137.760],
  ["M9", 158.456, 141.760],
  ["M9", 158.456, 145.760],
  ["M9", 158.456, 149.760],
  ["M9", 158.456, 153.760],
  ["M9", 158.456, 217.760],
  ["M9", 158.456, 221.760],
  ["M9", 158.456, 225.760],
  ["M9", 158.456, 229.760],
  ["M9", 158.456, 233.760],
  ["M9", 158.456, 297.760],
  ["M9", 158.456, 301.760],
  ["M9", 158.456, 305.760],
  ["M9", 158.456, 309.760],
  ["M9", 158.456, 313.760],
  ["M9", 198.456, 27.160],
  ["M9", 198.456, 28.810],
  ["M9", 198.456, 30.460],
  ["M9", 198.456, 32.110],
  ["M9", 198.456, 33.760],
  ["M9", 198.456, 97.760],
  ["M9", 198.456, 101.760],
  ["M9", 198.456, 105.760],
  ["M9", 198.456, 109.760],
  ["M9", 198.456, 113.760],
  ["M9", 198.456, 177.760],
  ["M9", 198.456, 181.760],
  ["M9", 198.456, 185.760],
  ["M9", 198.456, 189.760],
  ["M9", 198.456, 193.760],
  ["M9", 198.456, 257.760],
  ["M9", 198.456, 261.760],
  ["M9", 198.456, 265.760],
  ["M9", 198.456, 269.760],
  ["M9", 198.456, 273.760],
  ["M9", 198.456, 337.760],
  ["M9", 198.456, 341.760],
  ["M9", 198.456, 345.760],
  ["M9", 198.456, 349.760],
  ["M9", 198.456, 353.760],
  ["M9", 238.456, 57.760],
  ["M9", 238.456, 61.760],
  ["M9", 238.456, 65.760],
  ["M9", 238.456, 69.760],
  ["M9", 238.456, 73.760],
  ["M9", 238.456, 137.760],
  ["M9", 238.456, 141.760],
  ["M9", 238.456, 145.760],
  ["M9", 238.456, 149.760],
  ["M9", 238.456, 153.760],
  ["M9", 238.456, 217.760],
  ["M9", 238.456, 221.760],
  ["M9", 238.456, 225.760],
  ["M9", 238.456, 229.760],
  ["M9", 238.456, 233.760],
  ["M9", 238.456, 297.760],
  ["M9", 238.456, 301.760],
  ["M9", 238.456, 305.760],
  ["M9", 238.456, 309.760],
  ["M9", 238.456, 313.760],
  ["M9", 278.456, 27.160],
  ["M9", 278.456, 28.810],
  ["M9", 278.456, 30.460],
  ["M9", 278.456, 32.110],
  ["M9", 278.456, 33.760],
  ["M9", 278.456, 97.760],
  ["M9", 278.456, 101.760],
  ["M9", 278.456, 105.760],
  ["M9", 278.456, 109.760],
  ["M9", 278.456, 113.760],
  ["M9", 278.456, 177.760],
  ["M9", 278.456, 181.760],
  ["M9", 278.456, 185.760],
  ["M9", 278.456, 189.760],
  ["M9", 278.456, 193.760],
  ["M9", 278.456, 257.760],
  ["M9", 278.456, 261.760],
  ["M9", 278.456, 265.760],
  ["M9", 278.456, 269.760],
  ["M9", 278.456, 273.760],
  ["M9", 278.456, 337.760],
  ["M9", 278.456, 341.760],
  ["M9", 278.456, 345.760],
  ["M9", 278.456, 349.760],
  ["M9", 278.456, 353.760],
  ["M9", 318.456, 57.760],
  ["M9", 318.456, 61.760],
  ["M9", 318.456, 65.760],
  ["M9", 318.456, 69.760],
  ["M9", 318.456, 73.760],
  ["M9", 318.456, 137.760],
  ["M9", 318.456, 141.760],
  ["M9", 318.456, 145.760],
  ["M9", 318.456, 149.760],
  ["M9", 318.456, 153.760],
  ["M9", 318.456, 217.760],
  ["M9", 318.456, 221.760],
  ["M9", 318.456, 225.760],
  ["M9", 318.456, 229.760],
  ["M9", 318.456, 233.760],
  ["M9", 318.456, 297.760],
  ["M9", 318.456, 301.760],
  ["M9", 318.456, 305.760],
  ["M9", 318.456, 309.760],
  ["M9", 318.456, 313.760],
]
sources.VSS = [
  ["M9", 32.456, 57.760],
  ["M9", 32.456, 61.760],
  ["M9", 32.456, 65.760],
  ["M9", 32.456, 69.760],
  ["M9", 32.456, 73.760],
  ["M9", 32.456, 137.760],
  ["M9", 32.456, 141.760],
  ["M9", 32.456, 145.760],
  ["M9", 32.456, 149.760],
  ["M9", 32.456, 153.760],
  ["M9", 32.456, 217.760],
  ["M9", 32.456, 221.760],
  ["M9", 32.456, 225.760],
  ["M9", 32.456, 229.760],
  ["M9", 32.456, 233.760],
  ["M9", 32.456, 297.760],
  ["M9", 32.456, 301.760],
  ["M9", 32.456, 305.760],
  ["M9", 32.456, 309.760],
  ["M9", 32.456, 313.760],
  ["M9", 72.456, 21.160],
  ["M9", 72.456, 24.310],
  ["M9", 72.456, 27.460],
  ["M9", 72.456, 30.610],
  ["M9", 72.456, 33.760],
  ["M9", 72.456, 97.760],
  ["M9", 72.456, 101.760],
  ["M9", 72.456, 105.760],
  ["M9", 72.456, 109.760],
  ["M9", 72.456, 113.760],
  ["M9", 72.456, 177.760],
  ["M9", 72.456, 181.760],
  ["M9", 72.456, 185.760],
  ["M9", 72.456, 189.760],
  ["M9", 72.456, 193.760],
  ["M9", 72.456, 257.760],
  ["M9", 72.456, 261.760],
  ["M9", 72.456, 265.760],
  ["M9", 72.456, 269.760],
  ["M9", 72.456, 273.760],
  ["M9", 72.456, 337.760],
  ["M9", 72.456, 341.760],
  ["M9", 72.456, 345.760],
  ["M9", 72.456, 349.760],
  ["M9", 72.456, 353.760],
  ["M9", 112.456, 57.760],
  ["M9", 112.456, 61.760],
  ["M9", 112.456, 65.760],
  ["M9", 112.456, 69.760],
  ["M9", 112.456, 73.760],
  ["M9", 112.456, 137.760],
  ["M9", 112.456, 141.760],
  ["M9", 112.456, 145.760],
  ["M9", 112.456, 149.760],
  ["M9", 112.456, 153.760],
  ["M9", 112.456, 217.760],
  ["M9", 112.456, 221.760],
  ["M9", 112.456, 225.760],
  ["M9", 112.456, 229.760],
  ["M9", 112.456, 233.760],
  ["M9", 112.456, 297.760],
  ["M9", 112.456, 301.760],
  ["M9", 112.456, 305.760],
  ["M9", 112.456, 309.760],
  ["M9", 112.456, 313.760],
  ["M9", 152.456, 21.160],
  ["M9", 152.456, 24.310],
  ["M9", 152.456, 27.460],
  ["M9", 152.456, 30.610],
  ["M9", 152.456, 33.760],
  ["M9", 152.456, 97.760],
  ["M9", 152.456, 101.760],
  ["M9", 152.456, 105.760],
  ["M9", 152.456, 109.760],
  ["M9", 152.456, 113.760],
  ["M9", 152.456, 177.760],
  ["M9", 152.456, 181.760],
  ["M9", 152.456, 185.760],
  ["M9", 152.456, 189.760],
  ["M9", 152.456, 193.760],
  ["M9", 152.456, 257.760],
  ["M9", 152.456, 261.760],
  ["M9", 152.456, 265.760],
  ["M9", 152.456, 269.760],
  ["M9", 152.456, 273.760],
  ["M9", 152.456, 337.760],
  ["M9", 152.456, 341.760],
  ["M9", 152.456, 345.760],
  ["M9", 152.456, 349.760],
  ["M9", 152.456, 353.760],
  ["M9", 192.456, 57.760],
  ["M9", 192.456, 61.760],
  ["M9", 192.456, 65.760],
  ["M9", 192.456, 69.760],
  ["M9", 192.456, 73.760],
  ["M9", 192.456, 137.760],
  ["M9", 192.456, 141.760],
  ["M9", 192.456, 145.760],
  ["M9", 192.456, 149.760],
  ["M9", 192.456, 153.760],
  ["M9", 192.456, 217.760],
  ["M9", 192.456, 221.760],
  ["M9", 192.456, 225.760],
  ["M9", 192.456, 229.760],
  ["M9", 192.456, 233.760],
  ["M9", 192.456, 297.760],
  ["M9", 192.456, 301.760],
  ["M9", 192.456, 305.760],
  ["M9", 192.456, 309.760],
  ["M9", 192.456, 313.760],
  ["M9", 232.456, 21.160],
  ["M9", 232.456, 24.310],
  ["M9", 232.456, 27.460],
  ["M9", 232.456, 30.610],
  ["M9", 232.456, 33.760],
  ["M9", 232.456, 97.760],
  ["M9", 232.456, 101.760],
  ["M9", 232.456, 105.760],
  ["M9", 232.456, 109.760],
  ["M9", 232.456, 113.760],
  ["M9", 232.456, 177.760],
  ["M9", 232.456, 181.760],
  ["M9", 232.456, 185.760],
  ["M9", 232.456, 189.760],
  ["M9", 232.456, 193.760],
  ["M9", 232.456, 257.760],
  ["M9", 232.456, 261.760],
  ["M9", 232.456, 265.760],
  ["M9", 232.456, 269.760],
  ["M9", 232.456, 273.760],
  ["M9", 232.456, 337.760],
  ["M9", 232.456, 341.760],
  ["M9", 232.456, 345.760],
  ["M9", 232.456, 349.760],
  ["M9", 232.456, 353.760],
  ["M9", 272.456, 57.760],
  ["M9", 272.456, 61.760],
  ["M9", 272.456, 65.760],
  ["M9", 272.456, 69.760],
  ["M9", 272.456, 73.760],
  ["M9", 272.456, 137.760],
  ["M9", 272.456, 141.760],
  ["M9", 272.456, 145.760],
  ["M9", 272.456, 149.760],
  ["M9", 272.456, 153.760],
  ["M9", 272.456, 217.760],
  ["M9", 272.456, 221.760],
  ["M9", 272.456, 225.760],
  ["M9", 272.456, 229.760],
  ["M9", 272.456, 233.760],
  ["M9", 272.456, 297.760],
  ["M9", 272.456, 301.760],
  ["M9", 272.456, 305.760],
  ["M9", 272.456, 309.760],
  ["M9", 272.456, 313.760],
  ["M9", 312.456, 21.160],
  ["M9", 312.456, 24.310],
  ["M9", 312.456, 27.460],
  ["M9", 312.456, 30.610],
  ["M9", 312.456, 33.760],
  ["M9", 312.456, 97.760],
  ["M9", 312.456, 101.760],
  ["M9", 312.456, 105.760],
  ["M9", 312.456, 109.760],
  ["M9", 312.456, 113.760],
  ["M9", 312.456, 177.760],
  ["M9", 312.456, 181.760],
  ["M9", 312.456, 185.760],
  ["M9", 312.456, 189.760],
  ["M9", 312.456, 193.760],
  ["M9", 312.456, 257.760],
  ["M9", 312.456, 261.760],
  ["M9", 312.456, 265.760],
  ["M9", 312.456, 269.760],
  ["M9", 312.456, 273.760],
  ["M9", 312.456, 337.760],
  ["M9", 312.456, 341.760],
  ["M9", 312.456, 345.760],
  ["M9", 312.456, 349.760],
  ["M9", 312.456, 353.760],
]
