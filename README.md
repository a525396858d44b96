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
testbench, models, constraints and both levels placed. The slice meets its
placed timing; the top misses by 287 ps in the crossbar grant and is over its
locked size. Clock trees, routing, GDS and the full `signoff run` come next.
Open items stand in [signoff/pending](signoff/pending) with their figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_rays_per_cycle`) | at least 3.9 rays a cycle | 3.953 | `signoff run signoff/rbd_top.toml --only bench`, commits ac83f0a and 9cb3599 |
| Uniformly random bins (`bench_random_rays_per_cycle`) | no bound | 2.57 rays a cycle | same run |
| BIST, all 16 macros at once (`bench_bist_cycles`) | at most 2,000 core cycles | 1,284 | same run |
| Intake to SRAM write | at most 12 cycles | 11 register stages; worst 12 by the bench's count | `test=workload`, same run |
| Ready bin to first beat | at most 6 cycles | 5 register stages; worst 6 by the bench's count | `test=workload`, same run |
| Mutants | 26 of 30, and 14 of 20 in control logic | passed at both levels; the swap-close survivor still needs a test | [runs/bench_and_mutants.rst](runs/bench_and_mutants.rst) |
| 16 and 48 bins per slice | elaborate and pass a short run | pass | `make params`, commit ac83f0a |
| Slice placed setup WNS at SS, func and bist | no worse than -45 ps | +1.8 ps | run `rbd_slice_writer_bank` |
| Top placed setup WNS at SS, func and bist | no worse than -45 ps | **-286.9 ps** (open) | run `rbd_top_spine_paths` |
| Slice cells at synthesis | at most 72,000 (1.5 x 48,000) | 32,341 | run `rbd_slice_writer_bank` |
| Top (spine) cells at synthesis | at most 48,000 (1.5 x 32,000) | **78,206** (open) | run `rbd_top_spine_paths` |
| Flops | plan 6,000 a slice, 8,000 spine | 6,633 a slice, about 15,300 spine | same runs |
| Scan chains | at most 800 flops, within 10% | 36 slice chains of 736 to 737, 21 spine chains of 728 to 729 | same runs |
| SLVT share | at most 28% a level | slice 6.0%, top 10.1% | same runs |
| Slice utilization | 54% at RTL freeze | 57.6% placed | run `rbd_slice_writer_bank` |

The run records are in [runs/](runs/), one `.rst` each, with the table
[runs/runs.csv](runs/runs.csv).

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

A clean clone of commit 9cb3599 passed `bash .ci/run` (10 passed, 0 failed)
in 32 minutes at the default 8 jobs. The mutant runs, the Verilator builds of
the 16 and 48 bin check and the slice placement take most of it, so the
suite is over its 20-minute aim.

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
