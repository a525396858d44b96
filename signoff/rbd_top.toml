include = "signoff/rbd_top.limits.toml"
design = "designs/rbd_top.json"
# The top reads about 130,000 cells and four slice layouts, so every tool gets four times
# its time-out.
patience = 4

[vars]
build = "build"
# The slice layout that the views come from: the ECO round of the routed slice.
slice_layout = "eco"
# The top layout: ECO round rep2 (threshold swaps) on round rep1 (clock ECO, hold delay, a
# route) on the routed base run of the repaired RTL. The ECO rounds of the earlier layout
# (variants eco to eco12, last signed off as run rbd_top_eco12) run at commit ed39479.
top_layout = "rep2"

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
# The slice's own whole run, which signoff's levels check reads. It counts only when that run
# has the slice GDS among its inputs, which a run records when the GDS lies under its project
# root: a clean clone needs the build folder linked in, not named by -D build (run
# rbd_top_eco_route).
report = "$build/signoff/rbd_slice/report.json"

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
from = ["u_slice*.scan_out", "u_spine.u_regs.credit_words*", "u_spine.u_regs.map_words*", "u_spine.u_regs.u_event_done.u_sync.sync_out"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "a scan chain that ends in the ring domain, in the spine or in a slice, reaches scan_out, which is only read while shifting, when core_clk clocks both domains"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "bist"]
reason = "scan_in is read only while shifting: func and bist hold scan_en at 0, so every scan flop behind a slice's scan input takes its functional input, and the port paths are false there (make scan-isolation checks both final netlists)"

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
# Generated by scripts/bump_sources.tcl from the floorplan: 9 x 9 bumps.
sources.VDD = [
  ["M9", 30.552, 35.800],
  ["M9", 30.552, 37.450],
  ["M9", 30.552, 39.100],
  ["M9", 30.552, 40.750],
  ["M9", 30.552, 42.400],
  ["M9", 30.552, 106.400],
  ["M9", 30.552, 110.400],
  ["M9", 30.552, 114.400],
  ["M9", 30.552, 118.400],
  ["M9", 30.552, 122.400],
  ["M9", 30.552, 186.400],
  ["M9", 30.552, 190.400],
  ["M9", 30.552, 194.400],
  ["M9", 30.552, 198.400],
  ["M9", 30.552, 202.400],
  ["M9", 30.552, 266.400],
  ["M9", 30.552, 270.400],
  ["M9", 30.552, 274.400],
  ["M9", 30.552, 278.400],
  ["M9", 30.552, 282.400],
  ["M9", 30.552, 346.400],
  ["M9", 30.552, 350.400],
  ["M9", 30.552, 354.400],
  ["M9", 30.552, 358.400],
  ["M9", 30.552, 362.400],
  ["M9", 70.552, 66.400],
  ["M9", 70.552, 70.400],
  ["M9", 70.552, 74.400],
  ["M9", 70.552, 78.400],
  ["M9", 70.552, 82.400],
  ["M9", 70.552, 146.400],
  ["M9", 70.552, 150.400],
  ["M9", 70.552, 154.400],
  ["M9", 70.552, 158.400],
  ["M9", 70.552, 162.400],
  ["M9", 70.552, 226.400],
  ["M9", 70.552, 230.400],
  ["M9", 70.552, 234.400],
  ["M9", 70.552, 238.400],
  ["M9", 70.552, 242.400],
  ["M9", 70.552, 306.400],
  ["M9", 70.552, 310.400],
  ["M9", 70.552, 314.400],
  ["M9", 70.552, 318.400],
  ["M9", 70.552, 322.400],
  ["M9", 110.552, 35.800],
  ["M9", 110.552, 37.450],
  ["M9", 110.552, 39.100],
  ["M9", 110.552, 40.750],
  ["M9", 110.552, 42.400],
  ["M9", 110.552, 106.400],
  ["M9", 110.552, 110.400],
  ["M9", 110.552, 114.400],
  ["M9", 110.552, 118.400],
  ["M9", 110.552, 122.400],
  ["M9", 110.552, 186.400],
  ["M9", 110.552, 190.400],
  ["M9", 110.552, 194.400],
  ["M9", 110.552, 198.400],
  ["M9", 110.552, 202.400],
  ["M9", 110.552, 266.400],
  ["M9", 110.552, 270.400],
  ["M9", 110.552, 274.400],
  ["M9", 110.552, 278.400],
  ["M9", 110.552, 282.400],
  ["M9", 110.552, 346.400],
  ["M9", 110.552, 350.400],
  ["M9", 110.552, 354.400],
  ["M9", 110.552, 358.400],
  ["M9", 110.552, 362.400],
  ["M9", 150.552, 66.400],
  ["M9", 150.552, 70.400],
  ["M9", 150.552, 74.400],
  ["M9", 150.552, 78.400],
  ["M9", 150.552, 82.400],
  ["M9", 150.552, 146.400],
  ["M9", 150.552, 150.400],
  ["M9", 150.552, 154.400],
  ["M9", 150.552, 158.400],
  ["M9", 150.552, 162.400],
  ["M9", 150.552, 226.400],
  ["M9", 150.552, 230.400],
  ["M9", 150.552, 234.400],
  ["M9", 150.552, 238.400],
  ["M9", 150.552, 242.400],
  ["M9", 150.552, 306.400],
  ["M9", 150.552, 310.400],
  ["M9", 150.552, 314.400],
  ["M9", 150.552, 318.400],
  ["M9", 150.552, 322.400],
  ["M9", 190.552, 35.800],
  ["M9", 190.552, 37.450],
  ["M9", 190.552, 39.100],
  ["M9", 190.552, 40.750],
  ["M9", 190.552, 42.400],
  ["M9", 190.552, 106.400],
  ["M9", 190.552, 110.400],
  ["M9", 190.552, 114.400],
  ["M9", 190.552, 118.400],
  ["M9", 190.552, 122.400],
  ["M9", 190.552, 186.400],
  ["M9", 190.552, 190.400],
  ["M9", 190.552, 194.400],
  ["M9", 190.552, 198.400],
  ["M9", 190.552, 202.400],
  ["M9", 190.552, 266.400],
  ["M9", 190.552, 270.400],
  ["M9", 190.552, 274.400],
  ["M9", 190.552, 278.400],
  ["M9", 190.552, 282.400],
  ["M9", 190.552, 346.400],
  ["M9", 190.552, 350.400],
  ["M9", 190.552, 354.400],
  ["M9", 190.552, 358.400],
  ["M9", 190.552, 362.400],
  ["M9", 230.552, 66.400],
  ["M9", 230.552, 70.400],
  ["M9", 230.552, 74.400],
  ["M9", 230.552, 78.400],
  ["M9", 230.552, 82.400],
  ["M9", 230.552, 146.400],
  ["M9", 230.552, 150.400],
  ["M9", 230.552, 154.400],
  ["M9", 230.552, 158.400],
  ["M9", 230.552, 162.400],
  ["M9", 230.552, 226.400],
  ["M9", 230.552, 230.400],
  ["M9", 230.552, 234.400],
  ["M9", 230.552, 238.400],
  ["M9", 230.552, 242.400],
  ["M9", 230.552, 306.400],
  ["M9", 230.552, 310.400],
  ["M9", 230.552, 314.400],
  ["M9", 230.552, 318.400],
  ["M9", 230.552, 322.400],
  ["M9", 270.552, 35.800],
  ["M9", 270.552, 37.450],
  ["M9", 270.552, 39.100],
  ["M9", 270.552, 40.750],
  ["M9", 270.552, 42.400],
  ["M9", 270.552, 106.400],
  ["M9", 270.552, 110.400],
  ["M9", 270.552, 114.400],
  ["M9", 270.552, 118.400],
  ["M9", 270.552, 122.400],
  ["M9", 270.552, 186.400],
  ["M9", 270.552, 190.400],
  ["M9", 270.552, 194.400],
  ["M9", 270.552, 198.400],
  ["M9", 270.552, 202.400],
  ["M9", 270.552, 266.400],
  ["M9", 270.552, 270.400],
  ["M9", 270.552, 274.400],
  ["M9", 270.552, 278.400],
  ["M9", 270.552, 282.400],
  ["M9", 270.552, 346.400],
  ["M9", 270.552, 350.400],
  ["M9", 270.552, 354.400],
  ["M9", 270.552, 358.400],
  ["M9", 270.552, 362.400],
  ["M9", 310.552, 66.400],
  ["M9", 310.552, 70.400],
  ["M9", 310.552, 74.400],
  ["M9", 310.552, 78.400],
  ["M9", 310.552, 82.400],
  ["M9", 310.552, 146.400],
  ["M9", 310.552, 150.400],
  ["M9", 310.552, 154.400],
  ["M9", 310.552, 158.400],
  ["M9", 310.552, 162.400],
  ["M9", 310.552, 226.400],
  ["M9", 310.552, 230.400],
  ["M9", 310.552, 234.400],
  ["M9", 310.552, 238.400],
  ["M9", 310.552, 242.400],
  ["M9", 310.552, 306.400],
  ["M9", 310.552, 310.400],
  ["M9", 310.552, 314.400],
  ["M9", 310.552, 318.400],
  ["M9", 310.552, 322.400],
  ["M9", 350.552, 35.800],
  ["M9", 350.552, 37.450],
  ["M9", 350.552, 39.100],
  ["M9", 350.552, 40.750],
  ["M9", 350.552, 42.400],
  ["M9", 350.552, 106.400],
  ["M9", 350.552, 110.400],
  ["M9", 350.552, 114.400],
  ["M9", 350.552, 118.400],
  ["M9", 350.552, 122.400],
  ["M9", 350.552, 186.400],
  ["M9", 350.552, 190.400],
  ["M9", 350.552, 194.400],
  ["M9", 350.552, 198.400],
  ["M9", 350.552, 202.400],
  ["M9", 350.552, 266.400],
  ["M9", 350.552, 270.400],
  ["M9", 350.552, 274.400],
  ["M9", 350.552, 278.400],
  ["M9", 350.552, 282.400],
  ["M9", 350.552, 346.400],
  ["M9", 350.552, 350.400],
  ["M9", 350.552, 354.400],
  ["M9", 350.552, 358.400],
  ["M9", 350.552, 362.400],
]
sources.VSS = [
  ["M9", 24.552, 66.400],
  ["M9", 24.552, 70.400],
  ["M9", 24.552, 74.400],
  ["M9", 24.552, 78.400],
  ["M9", 24.552, 82.400],
  ["M9", 24.552, 146.400],
  ["M9", 24.552, 150.400],
  ["M9", 24.552, 154.400],
  ["M9", 24.552, 158.400],
  ["M9", 24.552, 162.400],
  ["M9", 24.552, 226.400],
  ["M9", 24.552, 230.400],
  ["M9", 24.552, 234.400],
  ["M9", 24.552, 238.400],
  ["M9", 24.552, 242.400],
  ["M9", 24.552, 306.400],
  ["M9", 24.552, 310.400],
  ["M9", 24.552, 314.400],
  ["M9", 24.552, 318.400],
  ["M9", 24.552, 322.400],
  ["M9", 64.552, 29.800],
  ["M9", 64.552, 32.950],
  ["M9", 64.552, 36.100],
  ["M9", 64.552, 39.250],
  ["M9", 64.552, 42.400],
  ["M9", 64.552, 106.400],
  ["M9", 64.552, 110.400],
  ["M9", 64.552, 114.400],
  ["M9", 64.552, 118.400],
  ["M9", 64.552, 122.400],
  ["M9", 64.552, 186.400],
  ["M9", 64.552, 190.400],
  ["M9", 64.552, 194.400],
  ["M9", 64.552, 198.400],
  ["M9", 64.552, 202.400],
  ["M9", 64.552, 266.400],
  ["M9", 64.552, 270.400],
  ["M9", 64.552, 274.400],
  ["M9", 64.552, 278.400],
  ["M9", 64.552, 282.400],
  ["M9", 64.552, 346.400],
  ["M9", 64.552, 350.400],
  ["M9", 64.552, 354.400],
  ["M9", 64.552, 358.400],
  ["M9", 64.552, 362.400],
  ["M9", 104.552, 66.400],
  ["M9", 104.552, 70.400],
  ["M9", 104.552, 74.400],
  ["M9", 104.552, 78.400],
  ["M9", 104.552, 82.400],
  ["M9", 104.552, 146.400],
  ["M9", 104.552, 150.400],
  ["M9", 104.552, 154.400],
  ["M9", 104.552, 158.400],
  ["M9", 104.552, 162.400],
  ["M9", 104.552, 226.400],
  ["M9", 104.552, 230.400],
  ["M9", 104.552, 234.400],
  ["M9", 104.552, 238.400],
  ["M9", 104.552, 242.400],
  ["M9", 104.552, 306.400],
  ["M9", 104.552, 310.400],
  ["M9", 104.552, 314.400],
  ["M9", 104.552, 318.400],
  ["M9", 104.552, 322.400],
  ["M9", 144.552, 29.800],
  ["M9", 144.552, 32.950],
  ["M9", 144.552, 36.100],
  ["M9", 144.552, 39.250],
  ["M9", 144.552, 42.400],
  ["M9", 144.552, 106.400],
  ["M9", 144.552, 110.400],
  ["M9", 144.552, 114.400],
  ["M9", 144.552, 118.400],
  ["M9", 144.552, 122.400],
  ["M9", 144.552, 186.400],
  ["M9", 144.552, 190.400],
  ["M9", 144.552, 194.400],
  ["M9", 144.552, 198.400],
  ["M9", 144.552, 202.400],
  ["M9", 144.552, 266.400],
  ["M9", 144.552, 270.400],
  ["M9", 144.552, 274.400],
  ["M9", 144.552, 278.400],
  ["M9", 144.552, 282.400],
  ["M9", 144.552, 346.400],
  ["M9", 144.552, 350.400],
  ["M9", 144.552, 354.400],
  ["M9", 144.552, 358.400],
  ["M9", 144.552, 362.400],
  ["M9", 184.552, 66.400],
  ["M9", 184.552, 70.400],
  ["M9", 184.552, 74.400],
  ["M9", 184.552, 78.400],
  ["M9", 184.552, 82.400],
  ["M9", 184.552, 146.400],
  ["M9", 184.552, 150.400],
  ["M9", 184.552, 154.400],
  ["M9", 184.552, 158.400],
  ["M9", 184.552, 162.400],
  ["M9", 184.552, 226.400],
  ["M9", 184.552, 230.400],
  ["M9", 184.552, 234.400],
  ["M9", 184.552, 238.400],
  ["M9", 184.552, 242.400],
  ["M9", 184.552, 306.400],
  ["M9", 184.552, 310.400],
  ["M9", 184.552, 314.400],
  ["M9", 184.552, 318.400],
  ["M9", 184.552, 322.400],
  ["M9", 224.552, 29.800],
  ["M9", 224.552, 32.950],
  ["M9", 224.552, 36.100],
  ["M9", 224.552, 39.250],
  ["M9", 224.552, 42.400],
  ["M9", 224.552, 106.400],
  ["M9", 224.552, 110.400],
  ["M9", 224.552, 114.400],
  ["M9", 224.552, 118.400],
  ["M9", 224.552, 122.400],
  ["M9", 224.552, 186.400],
  ["M9", 224.552, 190.400],
  ["M9", 224.552, 194.400],
  ["M9", 224.552, 198.400],
  ["M9", 224.552, 202.400],
  ["M9", 224.552, 266.400],
  ["M9", 224.552, 270.400],
  ["M9", 224.552, 274.400],
  ["M9", 224.552, 278.400],
  ["M9", 224.552, 282.400],
  ["M9", 224.552, 346.400],
  ["M9", 224.552, 350.400],
  ["M9", 224.552, 354.400],
  ["M9", 224.552, 358.400],
  ["M9", 224.552, 362.400],
  ["M9", 264.552, 66.400],
  ["M9", 264.552, 70.400],
  ["M9", 264.552, 74.400],
  ["M9", 264.552, 78.400],
  ["M9", 264.552, 82.400],
  ["M9", 264.552, 146.400],
  ["M9", 264.552, 150.400],
  ["M9", 264.552, 154.400],
  ["M9", 264.552, 158.400],
  ["M9", 264.552, 162.400],
  ["M9", 264.552, 226.400],
  ["M9", 264.552, 230.400],
  ["M9", 264.552, 234.400],
  ["M9", 264.552, 238.400],
  ["M9", 264.552, 242.400],
  ["M9", 264.552, 306.400],
  ["M9", 264.552, 310.400],
  ["M9", 264.552, 314.400],
  ["M9", 264.552, 318.400],
  ["M9", 264.552, 322.400],
  ["M9", 304.552, 29.800],
  ["M9", 304.552, 32.950],
  ["M9", 304.552, 36.100],
  ["M9", 304.552, 39.250],
  ["M9", 304.552, 42.400],
  ["M9", 304.552, 106.400],
  ["M9", 304.552, 110.400],
  ["M9", 304.552, 114.400],
  ["M9", 304.552, 118.400],
  ["M9", 304.552, 122.400],
  ["M9", 304.552, 186.400],
  ["M9", 304.552, 190.400],
  ["M9", 304.552, 194.400],
  ["M9", 304.552, 198.400],
  ["M9", 304.552, 202.400],
  ["M9", 304.552, 266.400],
  ["M9", 304.552, 270.400],
  ["M9", 304.552, 274.400],
  ["M9", 304.552, 278.400],
  ["M9", 304.552, 282.400],
  ["M9", 304.552, 346.400],
  ["M9", 304.552, 350.400],
  ["M9", 304.552, 354.400],
  ["M9", 304.552, 358.400],
  ["M9", 304.552, 362.400],
  ["M9", 344.552, 66.400],
  ["M9", 344.552, 70.400],
  ["M9", 344.552, 74.400],
  ["M9", 344.552, 78.400],
  ["M9", 344.552, 82.400],
  ["M9", 344.552, 146.400],
  ["M9", 344.552, 150.400],
  ["M9", 344.552, 154.400],
  ["M9", 344.552, 158.400],
  ["M9", 344.552, 162.400],
  ["M9", 344.552, 226.400],
  ["M9", 344.552, 230.400],
  ["M9", 344.552, 234.400],
  ["M9", 344.552, 238.400],
  ["M9", 344.552, 242.400],
  ["M9", 344.552, 306.400],
  ["M9", 344.552, 310.400],
  ["M9", 344.552, 314.400],
  ["M9", 344.552, 318.400],
  ["M9", 344.552, 322.400],
]
