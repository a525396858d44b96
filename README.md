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
`rbd_top`, which holds the spine logic and the four slices on a
376.704 x 388.80 um die.

![Top routed, drawn from ECO round rep2 of run rbd_top_repairs_eco, the top of the repaired RTL: the four slices west and east with their banks, the spine between them, the keep-out on the spine axis](runs/rbd_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

The RTL is frozen at commit 6cb74d0. Against the RTL of the earlier layouts
(frozen at commit 984803a) it carries four repairs, each with a bench run that
fails on the RTL before it:

| Repair | Bench run |
|---|---|
| Once a spill error is recorded, no ray is granted to the spill port, and a ray without a credit waits in its map-read register for its bin | `test=spill_after_error` |
| The balancer's one arrival sample a cycle is searched from the input after the one last counted, so inputs at equal rates get equal shares | `test=arrival_share` |
| `spill_awvalid`, `spill_wvalid` and `spill_arvalid` are gated by `core_rst_n` itself and are 0 from its assertion | `test=spill_reset` |
| A `BIST_START` while BIST runs is ignored in both domains | `test=bist_restart` |

The bench's checks of the writer's bank choice in `test=hot_bin` (see
[runs/bench_and_mutants.rst](runs/bench_and_mutants.rst), section The
writer's bank choice) came after both levels' sign-off runs named below.
They pass on the RTL in CI and have not run on either level's netlists.

**Slice: built again with its output drivers beside their pins** (run
`rbd_slice_port_drivers`,
[runs/rbd_slice_port_drivers.rst](runs/rbd_slice_port_drivers.rst)): the
top's flat timing had read the scan outputs of the two north slices' chain 7
late because the slice's view leaves out the wire between an output's driver
and its pin, and that driver stood 110 um away. Every output driver now stands
within 0.6 um of its pin, and the view check (`make view-check`,
`scripts/view_check.tcl`) finds the view within 0.2 ps of the slice on every
output at SS and FF. `signoff run signoff/rbd_slice.toml --record` on a
clean clone of commit 823fe3a with the build folder linked in: **SIGNOFF
PASS** with 28 checks (about 50 minutes at 4 jobs beside the top's run);
setup +17.5 ps at SS, hold +1.5 ps (shift, FF), IR drop 0.32%, 43.9 mW,
die area 21,678 um2. Its `--release` run has not been made. The layout
check's macro path part is worse on it: 28.7 ps into bank macro 0 and 37.9 ps
into bank macro 2 against 45 ps (37.4 ps into bank 0 alone before).

**Top: not signed off at this commit.** The top last signed off (run
`rbd_top_repairs_eco`, [runs/rbd_top_repairs_eco.rst](runs/rbd_top_repairs_eco.rst):
ECO rounds `rep1` and `rep2` on the routed base layout of run
`rbd_top_repairs`, [runs/rbd_top_repairs.rst](runs/rbd_top_repairs.rst),
`signoff run --record` SIGNOFF PASS with 29 checks on a clean clone of commit
751090a) was built on the slice of run `rbd_slice_repairs`, and on it flat
timing failed at SS in func and bist (`scan_out[34]` -41.7 ps, `scan_out[16]`
-0.4 ps) and the layout check's crossbar link skew reached -189.5 ps at SS and
-131.8 ps at FF against 91 ps, seven of its eight faults against the clock pin
of a spine clock gate. Both are worse than on the layout before the repairs
(-25.9 ps; 157.9 and 115.3 ps). Its layout is no longer on this machine, and
its flow, with that slice, runs at commit 72da79b. The top of this commit's
flow, run `rbd_top_gate_split`
([runs/rbd_top_gate_split.rst](runs/rbd_top_gate_split.rst)), splits the 24
crossbar clock gates into 252 gates of at most 20 registers each and balances
against 238 ps of slice insertion (the slice's latency behind its pin with an
ideal edge, 275 ps before); it is being built and has not reached detailed
routing, so neither target has been measured on it. The ECO rounds `rep1` and
`rep2` (`make -f flow/flow.mk top-rep-1`, `top-rep-2`) are the scripted rounds
that the delivered top will take on its routed base; they have not run on this
commit's layout. At this commit the run has passed placement, and its tree
stage is to run again (a first start used a gate placement that a trial had
rejected, and was stopped); its databases are in the build folder, which is
not committed and not kept for sure.
The earlier top layout (run `rbd_top_eco12`: `signoff run --record`
SIGNOFF PASS with 29 checks and `--release` SIGNOFF PASS with 30, clean clone
of commit 7ea003b) implements the RTL before the repairs and is no longer
delivered. It was the twelfth ECO round on a routed base run. Those rounds
(`make -f flow/flow.mk top-eco` to `top-eco-12`, with
`flow/rbd_top/eco_delay.tcl`, `eco_route.tcl`, `clock_eco.tcl`,
`wire_type.tcl` and `eco_swap.tcl`) stay in the tree,
outside `make signoff`, the sign-off configuration and CI, and rebuild that
layout at commit ed39479; round 11 names cells of it. Their run records are
`runs/rbd_top_eco*.rst`.

The die is 376.704 x 388.80 um (146,462 um2 against the 147,000 um2 goal),
with the four slices of the 54% outline set in behind port-buffer strips
(C1), the scripted clock trunk and branches (C2), repairs after the tree and
after global route, a hold delay stage on the global route and a route gate
in all six modes and corners before detailed routing (C3; its bounds are
-45 ps of setup and -15 ps of hold since run `rbd_top_repairs`, which read
-35.2 and -14.4 ps there, where they were -15 and -5 ps).

The slice rows give run `rbd_slice_repairs` and the top rows run
`rbd_top_repairs_eco` (ECO round `rep2`), both on the repaired RTL, except
where a row says otherwise: the slice's sign-off rows of run
`rbd_slice_port_drivers` (the slice of this commit) are in the paragraph
above and its run record, and no top of this commit's flow has been measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_rays_per_cycle`) | at least 3.9 rays a cycle | 3.953 | `signoff run`, run `rbd_slice_repairs`, and the top's bench in CI |
| Uniformly random bins (`bench_random_rays_per_cycle`) | no bound | 2.585 rays a cycle | same run |
| BIST, all 16 macros at once (`bench_bist_cycles`) | at most 2,000 core cycles | 1,284 | same run |
| Intake to SRAM write | at most 12 cycles | 11 register stages; worst 12 by the bench's count | `test=workload`, same run |
| Ready bin to first beat | at most 6 cycles | 5 register stages; worst 6 by the bench's count | `test=workload`, same run |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 30 of 30 and 19 of 20; top 27 of 30 and 18 of 20 (the survivors analysed in the record) | [runs/bench_and_mutants.rst](runs/bench_and_mutants.rst), commit 6cb74d0; run `rbd_slice_repairs`; CI |
| Coverage | 90% of lines and branches | slice 100% and 99.6%; top 100% and 99.3% (576 of 580 branches) | same |
| 16 and 48 bins per slice | elaborate and pass short runs | pass (`test=random`, `test=swap`) | `make params` in CI |
| Slice setup WNS at SS, func and bist | at least 0 | +6.5 ps | `signoff run --record`, run `rbd_slice_repairs` (clean clone of commit 182e02c) |
| Slice hold WNS, every mode and corner | at least 0 | +1.5 ps (shift, FF) | same run |
| Slice port register skew | at most 45.45 ps | 43.9 ps (SS), 31.3 ps (TT), 24.6 ps (FF) | same run |
| Slice DRC, LVS, equivalence, crossings, gate runs | pass | pass | same run |
| Slice IR drop | at most 0.8% | 0.31% (VSS), 0.29% (VDD) | same run |
| Slice power, workload at TT | no bound | 43.8 mW | same run |
| Slice area | 54% at RTL freeze | die area 21,678 um2 at 114.048 x 190.08 um (goal at most 21,700); the share of cells and banks is 53.58% against 54% (`make layout-check` on the delivered layouts, round `rep2` with the slice of run `rbd_slice_repairs`) | same run |
| Slice cells at synthesis | at most 72,000 (1.5 x 48,000) | 32,076 | same run (`signoff` size) |
| Slice own checks | scan shift, four-state reset, scan isolation, ring BIST on gates, bank capture | pass: 9 chains of 736 to 737 shifted (6,632 flops), no unknown control output after a 40 ns reset, scan isolation, the ring BIST of its 4 macros clean and with a fault in each (`BIST_CYCLES` 1,284) and the bank capture | the slice's final netlist of run `rbd_slice_repairs` |
| Top own checks | scan shift, four-state reset, scan isolation, ring BIST on gates | pass: 59 chains of 722 to 737 shifted over both levels (43,151 flops), no unknown control output after a 40 ns reset, scan isolation, the ring BIST of all 16 macros clean and with a fault in each (`BIST_CYCLES` 1,284) | the top's final netlist of round `rep2` with the slice's of run `rbd_slice_repairs` |
| Top sign-off on the repaired RTL | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, on ECO round `rep2` (the base layout of run `rbd_top_repairs` failed on slack, clocks, electrical and crossings) | run `rbd_top_repairs_eco` (`signoff run --record`, clean clone of commit 751090a, about 83 minutes) |
| Top setup WNS at SS, func and bist | no worse than -45 ps placed; at least 0 routed | +15.2 ps (the balancer's tally_hash into update_count); TT +88.8 ps, FF +130.8 ps; shift SS +240.7 ps | same run |
| Top hold WNS, every mode and corner | at least 0 | +2.1 ps (shift, FF); +2.4 ps at FF in func and bist (a cluster input into slice 2), +11.0 ps at SS, +11.8 ps at TT | same run |
| Top port register skew; clock pin slew | at most 45.45 ps; at most 60 ps at TT | 42.3 ps at SS, 33.5 ps at TT, 30.8 ps at FF (0 of 612 over); clock pin slew 49.0 ps at TT (0 of 16,624 over) | same run |
| Top global and detailed route | no overflow; no violations, every net routed | 0 overflow and 0 violations at the base route; round `rep1` routed every signal net again with the clock wires kept: 0 violations, 1,343,609 um of wire, 1,257,006 vias, every net routed | same run |
| Top DRC, LVS, equivalence, crossings, gate runs, grid, electrical | pass | pass (DRC 0 violations; slew worst 319.7 ps at SS against 320 ps, 0 pins over) | same run |
| Top IR drop; both levels added | at most 2.2%; at most 3% | 1.56% (10.9 mV, VDD); both levels 1.869% (`make ir-sum` with run `rbd_slice_repairs`) | same run |
| Top power, workload at TT | no bound | 217.5 mW, 175.4 mW of it in the four slices | same run |
| Flat timing across both levels, every mode, SS and FF | no violation, every register clocked and every endpoint constrained | **fails** in func and bist at SS on two scan outputs: `scan_out[34]` -41.7 ps (from slice 3's chain end behind its bank read clock gate) and `scan_out[16]` -0.4 ps; all 43,172 registers clocked and no endpoint unconstrained in all six sessions, FF hold +2.3 ps, shift SS and FF pass. `make flat-timing-selftest` fails as it must ([signoff/pending](signoff/pending)) | `make flat-timing` on round `rep2` |
| Layout check (own): outline, utilization, channels, SLVT share, macro path slack, chains, port register skew across levels | each within its bound | **10 faults**: the slice's path into bank macro 0 at 37.4 ps of setup slack against 45 ps (func and bist); cross-level port register skew on the crossbar links up to -189.5 ps at SS and -131.8 ps at FF against 91 ps (seven of eight against a spine clock gate's clock pin); outline, utilization, channels, SLVT share and chains pass | `make layout-check` on round `rep2` |
| Scan chains | at most 800 flops, within 10% | 9 slice chains of 736 to 737 (run `rbd_slice_repairs`); 59 chains of 722 to 737 over both levels, 43,151 flops, all shifted through by `make scan-shift` (round `rep2`) | scan chain reports and `make scan-shift` |
| Top (spine) cells | at most 164,000 (twice the 82,000 that the first synthesis of the frozen RTL gave; the plan's 32,000 became about 82,000 with the 256-bit pipeline and crossbar queues, bin-table lookups and snapshot copies) | 82,251 at synthesis of the repaired RTL (signoff size check), 117,101 placed in round `rep2` with the hold delay buffers | run `rbd_top_repairs_eco` |

The run records are in [runs/](runs/), one `.rst` each, with the table
[runs/runs.csv](runs/runs.csv) and signoff's recorded figures in
[runs/signoff.csv](runs/signoff.csv). Timing figures on paths through the
banks rest on the typical-only SRAM model and are estimates.

## Tools

Required, all on the machine image: `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenSTA (`sta`),
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs
Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI suite, as `.ci/run` calls it, in four sequences side by side: reference-model tests, generated cases and `signoff run --only lock,design,bench,mutants,coverage` of the slice; the 16 and 48 bin check; the same sign-off run of the top; the slice flow through global placement with its checks, `signoff run --early` at both levels, and the floorplan checks with their bad-input self test |
| `make bench` | Every bench run with Verilator (`scripts/run_bench.sh`) |
| `make model` | Both Murphi models (outside CI, about five minutes) |
| `make slice-place`, `make top-place` | The flow of each level through placement |
| `make -f flow/flow.mk slice-final`, `slice-eco`, `top-final` | The slice to GDS, its ECO round and the top to GDS (`RBD_VIEW_SOURCE=eco` gives the top the ECO slice's views and layout); `top-rep-1` and `top-rep-2` are the delivered top's two ECO rounds on the routed base (variants `rep1` and `rep2`); `top-eco-check` reads the top's layout again in every mode and corner; `top-swap` applies the threshold swaps of `flow/rbd_top/eco_swap.tcl` to the routed top (variant `swap`); `top-eco` to `top-eco-12` are the ECO rounds of the earlier layout, which run at commit ed39479; `wire-type-selftest` checks the FIXED wire retype that those rounds use |
| `make handoff` | The hand-off views of both levels' final layouts (`RBD_FINAL_SLICE`, `RBD_FINAL_TOP` in the Makefile) into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a mode) and their checks; `make handoff-selftest` shows each check failing on a bad input ([doc/integration.rst](doc/integration.rst), Views) |
| `make view-check` | The slice's timing view against the slice itself with 30 fF on every output, at SS and FF on the delivered slice (`scripts/view_check.tcl`); `view-check-placed` and `view-check-selftest` (scan_out[7]'s driver moved 110 um, which must fail) run on the placed slice in CI |
| `make bist-ring-rtl`, `make bist-ring-gates`, `make bank-capture` | The ring-driven BIST of all 16 macros on the RTL and on both levels' final netlists, clean and with a stuck-at fault in each macro, and the test-mode capture around each bank on the slice netlist |
| `make top-sources` | Prints the bump-pad power sources of `signoff/rbd_top.toml` from the top's floorplan |
| `make signoff` | Both levels to GDS, `signoff run` at both levels, then the own checks: flat timing across both levels (`scripts/flat_timing.tcl`, every register clocked and every endpoint constrained, with `make flat-timing-selftest`), slice outline, utilization, channels, SLVT share, macro path slack, chains and port skew (`scripts/check_layout.tcl`), the two levels' IR sum (`scripts/ir_sum.py`), a scan shift through every chain (`scripts/scan_shift.sh`), a four-state reset run (`scripts/reset_x.sh`) and the scan input isolation behind the func and bist false path (`scripts/check_scan_isolation.py`, `make scan-isolation`; `make scan-isolation-selftest` shows it failing on two corrupted netlists) |

`make signoff` has not run end to end as one command. On an empty build
folder its layouts alone take more than one working session of this
machine, which ends every run when it stops, so stages rerun when their
inputs' content changes, not their dates: once per make,
`scripts/restage.py` gives every committed file whose content the build
folder has seen before the date at which that content was first seen
(`make restage-selftest`, in CI), and a new checkout beside a kept build
folder starts where the last run stopped. The build of the repaired RTL
started from an empty folder: the slice took about 87 minutes of stage time
(45 to the routed base run, 38 in the ECO round with its two routes, the
rest in reports and views) and its sign-off 1,107 s (run
`rbd_slice_repairs`), and the top's stages are in its run record.

A clean clone of commit 751090a passed `bash .ci/run` with HOME unset (all
five sequences) in about 21 minutes beside the top's last ECO round, and
one of commit e6dd82e, which records the top's sign-off, in about 17
minutes.

## Hand-off and release

**Release 1.0 is not marked.** Both levels of the repaired RTL pass
`signoff run --record`; the release runs (`--release`) of the top have not
been made, and flat timing and the layout check stay open
([signoff/pending](signoff/pending)). What stands today:

- Slice, run `rbd_slice_repairs`: `signoff run signoff/rbd_slice.toml
  --record` **SIGNOFF PASS**, 28 checks (clean clone of commit 182e02c with
  the build folder linked in, 1,107 s), and `--release` **SIGNOFF PASS**, 29
  checks, the record among them (clean clone of commit c68d01c, 5 jobs,
  1,144 s). Its own checks on the final netlist
  pass: scan shift through its 9 chains, four-state reset, scan isolation,
  the ring-driven BIST of its four macros (clean and with a fault in each,
  `BIST_CYCLES` 1,284) and the bank capture.
- Top of the repaired RTL, ECO round `rep2` of run `rbd_top_repairs_eco`
  on the base layout of run `rbd_top_repairs`: `signoff run --record`
  **SIGNOFF PASS**, 29 checks (clean clone of commit 751090a with the build
  folder linked in, about 83 minutes). Scan shift, four-state reset, scan
  isolation and the ring-driven BIST on gates pass on its netlist; flat
  timing (two scan outputs at SS) and the layout check fail. `make handoff`
  wrote the views of both levels from these layouts at commit ce25d56, and
  every view check passes but the top's Liberty at FF (`scan_out[40]`'s late
  output 5.5 ps under flat timing against 5 ps;
  [doc/integration.rst](doc/integration.rst), Views).
- Top of the RTL before the repairs, run `rbd_top_eco12`: `--record` and
  `--release` SIGNOFF PASS (29 and 30 checks, clean clone of commit
  7ea003b), hand-off views checked at that commit
  ([doc/integration.rst](doc/integration.rst), Views). It does not implement
  the repaired RTL and is not handed off.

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
