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

![Top level placed](runs/rbd_top_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. This is the trial netlist: full-size RTL,
testbench, models, constraints and both levels placed. Clock trees, routing,
GDS and the full `signoff run` come next. Open items stand in
[signoff/pending](signoff/pending) with their figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_rays_per_cycle`) | at least 3.9 rays a cycle | 3.953 | `signoff run signoff/rbd_top.toml --only bench`, commit ae40abc |
| Uniformly random bins | no bound | 2.607 rays a cycle | same run |
| BIST, all 16 macros at once (`bench_bist_cycles`) | at most 2,000 core cycles | 1,284 | same run |
| Intake to SRAM write | at most 12 cycles | 12 by the bench's count (11 register stages) | `test=workload`, same run |
| Ready bin to first beat | at most 6 cycles | 6 by the bench's count (5 register stages) | `test=workload`, same run |
| Mutants caught | 26 of 30, 14 of 20 in control | passed, 7 survivors listed in runs/bench_and_mutants.rst | `--only mutants`, commit d40ed28 |
| Slice placed setup WNS at SS (func, bist) | no worse than -45 ps | see runs/runs.csv | runs/ |
| Top placed setup WNS at SS (func, bist) | no worse than -45 ps | see runs/runs.csv | runs/ |
| Slice cells (synthesis) | 48,000 locked, 1.5x allowed | 32,532 | runs/rbd_slice_first_placement.rst |
| Spine cells (top synthesis) | 32,000 locked, 1.5x allowed | 91,749 before the balancer change | runs/rbd_top_first_placement.rst |
| Scan chains | at most 800 flops, within 10% | 736 to 756 flops, 57 chains | runs/rbd_top_first_placement.rst |
| SLVT share | at most 28% per level | slice 10.8% | runs/rbd_slice_first_placement.rst |
| Slice utilization | 54% at RTL freeze | 57.3% placed | runs/rbd_slice_first_placement.rst |

Not yet run: clock trees, routing, GDS, DRC, LVS, IR drop, power, hold,
equivalence, gate-level simulation, coverage, crossings and flat timing.
Timing figures on paths through the banks rest on the typical-only SRAM
model and are estimates.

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

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rbd_pkg.sv` derives every width from `BINS_PER_SLICE` |
| `tb/` | Testbench, cluster, L2 and ring models, scoreboard, memory model |
| `model/` | Reference model, case generator, Murphi models |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `flow/` | Constraints, flow settings and Tcl hooks per level |
| `designs/`, `signoff/` | Sign-off configuration; `*.limits.toml` are the locked targets |
| `runs/` | Run table, run records and layout pictures |
| `doc/` | Specification, interface, review table, integration notes |
