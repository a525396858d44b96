include = "signoff/rbd_top.limits.toml"
design = "designs/rbd_top.json"

[vars]
build = "build"

[files]
synth = "$build/rbd_top/results/asap7/rbd_top/base/1_2_yosys.v"
odb = "$build/rbd_top/results/asap7/rbd_top/base/6_final.odb"
gds = "$build/rbd_top/results/asap7/rbd_top/base/6_final.gds"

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
gds = "$build/rbd_slice/results/asap7/rbd_slice/base/6_final.gds"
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
names = ["clu0_pkt_bin[6]", "clu0_pkt_bin[5]", "clu1_pkt_bin[6]", "clu1_pkt_bin[5]", "clu2_pkt_bin[6]", "clu2_pkt_bin[5]", "clu3_pkt_bin[6]", "clu3_pkt_bin[5]"]
reason = "the top two bits of a packet's physical bin are the number of the slice that sends it"
