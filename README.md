# Sukabumi-RBD

Sukabumi-RBD is the direction-binned ray distributor that feeds one group of
four ray-tracing clusters. Each cluster hands its secondary rays (256-bit
records) to its own slice, which quantizes the origin, adds the direction
octant and hashes the key through a programmable GF(2) matrix into one of 128
bins. The spine's five-port crossbar carries each ray to the slice that owns
its bin. Bins of eight slots live in four 64 x 256 SRAM banks a slice, and a
full bin leaves for its cluster as an eight-ray packet. Rays that find their
bin full spill over AXI4 to L2 and re-enter later, and the spine swaps hot
bins between slices. A register ring on its own clock configures the block,
reads its counters and runs the memory BIST.

The block is built in ASAP7 at 1.1 GHz as two levels: the hardened slice
`rbd_slice`, placed four times (west copies R0, east copies MY), and the top
`rbd_top`, which holds the spine logic and the four slices.

![Slice routed](runs/rbd_slice_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The slice goes from RTL to GDS and has a
whole `signoff run`: 24 checks pass, and it misses setup by 4 ps on three
endpoints, the slew limit by 4 ps on five pins and the port skew limit on two
registers. The top has its clock tree but is not routed yet, and its timing
misses by more than 100 ps. Open items stand in
[signoff/pending](signoff/pending) with their figures.

RTL freeze is **not declared**: the top's remaining setup misses start in
the crossbar's input skids and map-read enables, which need RTL changes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_rays_per_cycle`) | at least 3.9 rays a cycle | 3.953 | `signoff run`, both levels, run `rbd_slice_second` |
| Uniformly random bins (`bench_random_rays_per_cycle`) | no bound | 2.588 rays a cycle | same run |
| BIST, all 16 macros at once (`bench_bist_cycles`) | at most 2,000 core cycles | 1,284 | same run |
| Intake to SRAM write | at most 12 cycles | 11 register stages; worst 12 by the bench's count | `test=workload`, same run |
| Ready bin to first beat | at most 6 cycles | 5 register stages; worst 6 by the bench's count | `test=workload`, same run |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 30 of 30 and 19 of 20; top 28 of 30 and 18 of 20 | [runs/bench_and_mutants.rst](runs/bench_and_mutants.rst) |
| Coverage | 90% of lines and branches | slice 100% and 99.6%; top 100% and 99.8% | `signoff run --only coverage`, commit 3ac61e8 |
| 16 and 48 bins per slice | elaborate and pass a short run | pass | `make params`, commit 9b5dd03 |
| Slice setup WNS at SS, func and bist | at least 0 | **-4.0 ps** on 3 endpoints (open) | `signoff run`, run `rbd_slice_second` |
| Slice hold WNS, every mode and corner | at least 0 | +6.2 ps (func, FF) | same run |
| Slice DRC, LVS, equivalence, crossings, gate runs | pass | pass | same run |
| Slice IR drop | at most 0.8% | 0.50% | same run |
| Slice power, workload at TT | no bound | 44.0 mW | same run |
| Slice utilization | 54% at RTL freeze | 59.6% (112.32 x 190.08 um gives 54%) | same run |
| Top setup WNS at SS, func and bist | no worse than -45 ps placed; at least 0 routed | **-131.8 ps** after the tree, repair still running (open) | run `rbd_top_routed`, flow's own estimate |
| Slice cells at synthesis | at most 72,000 (1.5 x 48,000) | 32,337 | run `rbd_slice_routed` |
| Top (spine) cells at synthesis | at most 48,000 (1.5 x 32,000) | **85,912** (open) | run `rbd_top_routed` |
| Scan chains | at most 800 flops, within 10% | 9 slice chains of 736 to 737, 21 spine chains of 746 to 747 | `scripts/scan_shift.sh` on the routed slice and an earlier placed top |

The run records are in [runs/](runs/), one `.rst` each, with the table
[runs/runs.csv](runs/runs.csv). Timing figures on paths through the banks
rest on the typical-only SRAM model and are estimates.

Not yet run at the top: detailed routing, GDS, the full `signoff run`, flat
timing across both levels and the own layout checks that need the top's
final database (`make signoff` runs them all). The RTL returns the shadow
value when `SWAP_REQ` is read, where the interface says a write-only
register reads 0.

## Tools

Required, all on the machine image: `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Verilator, Icarus
Verilog, KLayout and Python 3. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI suite, as `.ci/run` calls it: reference-model tests, generated cases, the 16 and 48 bin check, `signoff run --only lock,design,bench,mutants` at both levels, the slice flow through global placement with its checks, `signoff run --early` at both levels, and the floorplan checks with their bad-input self test |
| `make bench` | Every bench run with Verilator (`scripts/run_bench.sh`) |
| `make model` | Both Murphi models (outside CI, about five minutes) |
| `make slice-place`, `make top-place` | The flow of each level through placement |
| `make -f flow/flow.mk slice-final`, `top-final` | The flow of each level to GDS (`RBD_VIEW_SOURCE=final` gives the top the routed slice's views) |
| `make signoff` | Both levels to GDS, `signoff run` at both levels, then the own checks: flat timing across both levels (`scripts/flat_timing.tcl`), slice outline, utilization, channels, SLVT share, macro path slack, chains and port skew (`scripts/check_layout.tcl`), the two levels' IR sum (`scripts/ir_sum.py`), a scan shift through every chain (`scripts/scan_shift.sh`) and a four-state reset run (`scripts/reset_x.sh`) |

`make signoff` has not yet run end to end; its steps ran one by one as the
run records say, and the own checks of the top's final database have not run.

A clean clone of commit 9b5dd03 passed `bash .ci/run` with HOME unset
(10 passed, 0 failed) in 58 minutes at 4 jobs on a machine busy with layout
runs; commit 9cb3599 took 32 minutes at the default 8 jobs. The mutant runs, the Verilator builds of
the 16 and 48 bin check and the slice placement take most of it, so the
suite is over its 20-minute aim.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rbd_pkg.sv` derives every width from `BINS_PER_SLICE` |
| `tb/` | Testbench, cluster, L2 and ring models, scoreboard, memory model; `tb/netlist/` holds the netlist benches of the scan shift and reset checks |
| `model/` | Reference model, case generator, Murphi models |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `flow/` | Constraints, flow settings and Tcl hooks per level |
| `designs/`, `signoff/` | Sign-off configuration; `*.limits.toml` are the locked targets |
| `runs/` | Run table, run records and layout pictures |
| `doc/` | Specification, interface, review table, integration notes |
