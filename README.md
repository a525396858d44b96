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

![Top routed, drawn from run rbd_top_eco9's layout; the delivered round 12 (run rbd_top_eco12) changes only threshold voltages, so its wires and cell places are the same, round 4's: the four slices west and east with their banks, the spine between them, the keep-out on the spine axis](runs/rbd_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

**Slice: signed off** at the 54% outline (run `rbd_slice_bank_clocks`,
[runs/rbd_slice_bank_clocks.rst](runs/rbd_slice_bank_clocks.rst)): whole
`signoff run --record` SIGNOFF PASS, 28 checks, die area 21,678 um2 against
the 21,700 um2 goal, setup +15.4 ps at SS, hold +1.2 ps at FF, port skew
37.1 ps against 45.5 ps, IR drop 0.45% against 0.8%; the cells and banks
take about 53.2% of the outline.

**Top: signed off** (`signoff run --record` SIGNOFF PASS, 29 checks, and
`--release` SIGNOFF PASS, 30 checks, none open; setup +1.4 ps at SS, hold +1.7 ps at FF, port register skew
37.8, 37.6 and 44.9 ps at SS, TT and FF against 45.45 ps; run
`rbd_top_eco12`, clean clone of commit 7ea003b,
[runs/rbd_top_eco12.rst](runs/rbd_top_eco12.rst)). The own checks of flat
timing across both levels and the layout check still fail, and `make
signoff` has not yet run on a clean build folder (see below). The die is
376.704 x 388.80 um (146,462 um2 against the 147,000 um2 goal), with the four
slices of the 54% outline set in behind port-buffer strips (C1), the
scripted clock trunk and branches (C2), repairs after the tree and after
global route, a hold delay stage on the global route and a route gate that
passed in all six modes and corners before detailed routing (C3). The base
layout (run `rbd_top_fifth_route`) routed clean and read -70.7 ps of setup
at SS and -19.3 ps of hold at FF. Scripted ECO rounds on the routed database
followed (`flow/flow.mk`, TOP ECO):

- Round 1 (run `rbd_top_eco_route`): slew repair, setup sizing and per-mode
  hold delay, then a whole route; setup -44.8 ps, hold -29.9 ps at FF,
  because the whole route laid every wire again, clock nets included
  (register clock arrivals +22.3 ps on average, up to +71.4 ps).
- Round 2 (run `rbd_top_eco2`, [runs/rbd_top_eco2.rst](runs/rbd_top_eco2.rst)):
  late clock branches to SLVT, every untouched clock net's wires kept,
  repairs on round 1's own extraction; hold -14.5 ps at FF (18 endpoints,
  against 283), setup -46.1 ps, but two hold buffers shorted to kept clock
  wires (signoff lvs).
- Round 3 (run `rbd_top_eco3`, [runs/rbd_top_eco3.rst](runs/rbd_top_eco3.rst),
  a trial): every untouched wire kept, clock nets over ECO cells rerouted;
  setup -31.8 ps but hold -33.9 ps at FF; not signed off.
- Round 4 (run `rbd_top_eco4`, [runs/rbd_top_eco4.rst](runs/rbd_top_eco4.rst)):
  round 2's two shorted buffers moved clear of the clock wires
  (`rbd_clock_clear`), nothing else changed, 9 nets routed; lvs, drc and
  routing pass; signoff: setup -46.1 ps at SS, hold -14.5 ps at FF, slew
  over 320 ps on 15 pins at SS, port register skew 67.7 ps at SS.
- Round 5 (run `rbd_top_eco5`, [runs/rbd_top_eco5.rst](runs/rbd_top_eco5.rst),
  a trial on round 4): setup by threshold swaps, hold delay buffers, every
  untouched wire kept; its route ended twice with 734 violations that the
  router left unchanged, also after the named kept nets were released, so
  it has no layout.
- Rounds 6 to 9 (runs `rbd_top_eco6` to `rbd_top_eco9`,
  [runs/rbd_top_eco6.rst](runs/rbd_top_eco6.rst) and the three after it):
  threshold swaps alone on round 4's layout (`flow/rbd_top/eco_swap.tcl`).
  ASAP7's R, L and SL cells share footprint and pins, so no wire changes and
  no route runs, and each stage's own reading equals the fresh read of its
  saved database. Round 6 swapped 753 cells (port register clock leaves,
  setup paths, slew drivers, hold paths), round 7 98 (capturing cells too),
  round 8 13 (trial swaps of clock drivers and capturing flops around the
  last endpoints), round 9 8 (a hold trial allowed to cost setup, then the
  steps again). Fresh reads, SS setup and FF hold: -5.2/-8.4, -1.6/-4.2,
  +6.7/-1.2 and +6.7/+1.8 ps; round 9 passed in all six modes and
  corners, with port register skew at 59.9 ps (SS).
- Rounds 10 to 12 (runs `rbd_top_eco10` to `rbd_top_eco12`,
  [runs/rbd_top_eco10.rst](runs/rbd_top_eco10.rst) and the two after it):
  the port registers measured against the mean of all the clock's
  registers, as signoff's check measures them, and threshold steps above
  the leaves. Round 10 swapped 18 tree buffers (skew 43.6 ps at SS, but
  49.3 ps at TT and 53.0 ps at FF on the crossbar lane register
  `lane_data[143]`); round 11 swapped that lane's clock gate, one level-2
  buffer faster and one level-1 buffer slower, which moves the mean later
  (44.9 ps at FF, hold -1.3 ps); round 12 kept a hold trial's flop out of
  the setup step after it. **Round 12 is the delivered top**: fresh reads
  +1.4 ps setup at SS and +1.7 ps hold at FF in every mode, and SIGNOFF
  PASS.

Open at the top, as [signoff/pending](signoff/pending) lists: among the own
checks, flat timing and the layout check (both rerun on round 12's layout).
Slack and electrical closed with round 9, clocks with round 12. The routed
tops of runs `rbd_top_third_route` (first slice outline),
`rbd_top_fifth_route` (base layout) and `rbd_top_eco_route` (round 1) are no
longer delivered; their records stay.

RTL freeze is declared at commit 984803a. It moved there from commit 3036cbf
when the crossbar was changed for the top's placed timing (map read at the
push, registered requests, each input's ray selected ahead of the grant) and
the spine's chains went from 21 to 23. The slice's modules did not change. The
top placed from the new freeze misses setup by 12.7 ps at SS, within the 45
ps that placement allows. The slice at the outline that gives 54% at the frozen netlist is built and
signed off (run `rbd_slice_bank_clocks`); the table's slice rows give that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_rays_per_cycle`) | at least 3.9 rays a cycle | 3.953 | `signoff run`, run `rbd_slice_eco`, and the top's bench in CI |
| Uniformly random bins (`bench_random_rays_per_cycle`) | no bound | 2.585 rays a cycle | same run |
| BIST, all 16 macros at once (`bench_bist_cycles`) | at most 2,000 core cycles | 1,284 | same run |
| Intake to SRAM write | at most 12 cycles | 11 register stages; worst 12 by the bench's count | `test=workload`, same run |
| Ready bin to first beat | at most 6 cycles | 5 register stages; worst 6 by the bench's count | `test=workload`, same run |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 30 of 30 and 19 of 20; top 27 of 30 and 18 of 20 (the same five survivors as before the freeze moved) | [runs/bench_and_mutants.rst](runs/bench_and_mutants.rst), commit f3f3680; CI clone of the frozen RTL |
| Coverage | 90% of lines and branches | slice 100% and 99.6%; top 100% and 99.3% (578 of 582 branches) | `signoff run`, run `rbd_slice_eco`; CI clone of the frozen RTL |
| 16 and 48 bins per slice | elaborate and pass short runs | pass (`test=random`, `test=swap`) | `make params`, CI clone of commit e74ca20 |
| Slice setup WNS at SS, func and bist | at least 0 | +15.4 ps | `signoff run`, run `rbd_slice_bank_clocks` |
| Slice hold WNS, every mode and corner | at least 0 | +1.2 ps (FF) | same run |
| Slice port register skew | at most 45.5 ps | 37.1 ps | same run |
| Slice DRC, LVS, equivalence, crossings, gate runs | pass | pass | same run |
| Slice IR drop | at most 0.8% | 0.45% (VSS), 0.40% (VDD) | same run |
| Slice power, workload at TT | no bound | 43.7 mW | same run |
| Slice utilization | 54% at RTL freeze | about 53.2% at 114.048 x 190.08 um (die area 21,678 um2, goal at most 21,700) | same run |
| Top setup WNS at SS, func and bist | no worse than -45 ps placed; at least 0 routed | delivered round 12 **+1.4 ps** (TT +91.2 ps, FF +120.4 ps); round 9 +6.7 ps; route gate -7.5 ps (global route of the base run); base layout -70.7 ps; round 1 -44.8 ps; rounds 2 and 4 -46.1 ps; rounds 6 to 8 (fresh reads) -5.2, -1.6, +6.7 ps | run `rbd_top_eco12` (`signoff run --record`, commit 7ea003b); runs `rbd_top_eco9` (commit 5909318), `rbd_top_fifth_route`, `rbd_top_eco_route`, `rbd_top_eco4` (commit 109a5d3), `rbd_top_eco6` to `rbd_top_eco8` |
| Top hold WNS, every mode and corner | at least 0 | delivered round 12 **+1.7 ps** (FF, every mode; +8.3 ps at TT, +3.9 ps at SS); round 9 had +0.5 ps, round 4 -14.5 ps at FF, round 1 -29.9 ps | run `rbd_top_eco12` (`signoff run --record`, commit 7ea003b); runs `rbd_top_eco9`, `rbd_top_eco4`, `rbd_top_eco_route` |
| Top port register skew; clock pin slew | at most 45.45 ps; at most 60 ps at TT | delivered round 12 **37.8 ps** at SS, **37.6 ps** at TT, **44.9 ps** at FF (0 of 612 port registers over); clock pin slew 52.2 ps at TT; round 10 had 43.6/49.3/53.0 ps, round 9 59.9 ps at SS, round 4 67.7 ps, round 1 81.65 ps | run `rbd_top_eco12` (`signoff run --record`, commit 7ea003b); runs `rbd_top_eco10`, `rbd_top_eco9`, `rbd_top_eco4`, `rbd_top_eco_route` |
| Top global and detailed route | no overflow; no violations, every net routed | round 2 whole signal route with clock wires kept: 0 overflow, 0 violations in 31 passes; round 4 (9 nets, every other wire kept): 0 overflow, 0 violations in 3 passes, 1,414,455 um of wire, every net routed; rounds 6 to 12 change no wire (threshold swaps only) | runs `rbd_top_eco2`, `rbd_top_eco4`, `rbd_top_eco12` |
| Top DRC, LVS, equivalence, crossings, gate runs, grid, electrical | pass | drc (0), lvs, equivalence, RTL match, 16 gate runs, crossings, grid, macros, constrained, exceptions, SDC, levels, goals, slack, electrical and clocks pass (29 checks, SIGNOFF PASS; slew within 320 ps on every pin) | run `rbd_top_eco12` (`signoff run --record`, commit 7ea003b) |
| Top IR drop; both levels added | at most 2.2%; at most 3% | 1.495% (VDD) with the four slices at the power of their own run; both levels 1.943% (`make ir-sum`: 1.495% + 0.448%) | run `rbd_top_eco12` (`signoff run --record`, commit 7ea003b), run `rbd_slice_bank_clocks` (release run) |
| Top power, workload at TT | no bound | 217.9 mW, 174.6 mW of it in the four slices | run `rbd_top_eco12` (`signoff run --record`, commit 7ea003b) |
| Flat timing across both levels, every mode, SS and FF | no violation | **fails**: func and bist SS setup -25.9 ps (12 endpoints, the spill port outputs) and hold -7.1 ps (2), FF hold -6.7 ps (23, spill queue reentry_data); shift SS hold -78.9 ps (346, the slices' event synchronizer first stages), shift FF hold -16.8 ps (171); all six sessions ran; round 9 had -25.2, -7.0, -78.9 and -21.3 ps | `make flat-timing` at commit 7ea003b, run `rbd_top_eco12` (1,172 s) |
| Layout check (own): outline, utilization, channels, SLVT share, macro path slack, chains, port register skew across levels | each within its bound | **24 faults**: paths into bank macros 1 and 3 at 38.9 and 32.1 ps against 45 ps; cross-level port register skew 94.3 to 157.9 ps on crossbar links against 91 ps and 48.0 to 59.0 ps on cluster links against 45 ps at SS, 93.0 to 115.3 ps on crossbar links at FF; outline, utilization 53.51%, channels, SLVT share and chains pass | `make layout-check`, run `rbd_top_eco12` |
| Scan chains | at most 800 flops, within 10% | 9 slice chains of 736 to 737; 23 spine chains of 722 to 723; `scripts/scan_shift.sh` shifts all 59 chains of the delivered top (43,151 flops) | runs `rbd_slice_eco`, `rbd_top_eco12` |
| Four-state reset run | no control output unknown | slice pass; top pass (0 of 14 control outputs unknown after a 40 ns reset) | `scripts/reset_x.sh` on the delivered netlists: runs `rbd_slice_bank_clocks` (slice) and `rbd_top_eco12` (top) |
| Ring-driven BIST of all 16 macros, 200 MHz ring | all pass within 2,000 core cycles; a stuck-at fault a macro found at its address | pass on the RTL and on the final netlists of both levels, clean and with one fault in each macro (`BIST_CYCLES` 1,284), self-test fails | `make bist-ring-rtl`, `make bist-ring-gates` on the delivered netlists, runs `rbd_slice_bank_clocks` and `rbd_top_eco12` ([runs/bist_ring.rst](runs/bist_ring.rst)); at-speed timing is the bist mode of the sign-off run |
| Test-mode capture around each bank | every bank's input registers, collar muxes and read registers controllable and observable | pass: 1,820, 1,820, 1,820 and 1,848 captured bits, none wrong; self-test fails without the bypass | `make bank-capture` on the delivered slice netlist, run `rbd_slice_bank_clocks` |
| Slice cells at synthesis | at most 72,000 (1.5 x 48,000) | 32,471 | run `rbd_slice_bank_clocks` (`signoff` size) |
| Top (spine) cells | at most 164,000 (twice the 82,000 that the first synthesis of the frozen RTL gave; the plan's 32,000 became about 82,000 with the 256-bit pipeline and crossbar queues, bin-table lookups and snapshot copies) | 82,043 at synthesis, 72,052 in the routed netlist of run `rbd_top_third_route`, buffers and ties aside | runs `rbd_top_map_at_push`, `rbd_top_third_route` |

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
| `make -f flow/flow.mk slice-final`, `slice-eco`, `top-final`, `top-eco-12` | The slice to GDS, its ECO round, the top to GDS and its delivered ECO round 12 with rounds 1, 2, 4 and 6 to 11 before it (`RBD_VIEW_SOURCE=eco` gives the top the ECO slice's views and layout); `top-eco-3` and `top-eco-5` build the trial rounds, outside the delivered chain; `top-eco-check` reads a round's layout again in every mode and corner; `wire-type-selftest` checks the FIXED wire retype that the later rounds use |
| `make handoff` | The hand-off views of both delivered layouts into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a mode) and their checks; `make handoff-selftest` shows each check failing on a bad input ([doc/integration.rst](doc/integration.rst), Views) |
| `make bist-ring-rtl`, `make bist-ring-gates`, `make bank-capture` | The ring-driven BIST of all 16 macros on the RTL and on the delivered netlists, clean and with a stuck-at fault in each macro, and the test-mode capture around each bank on the slice netlist |
| `make top-sources` | Prints the bump-pad power sources of `signoff/rbd_top.toml` from the top's floorplan |
| `make signoff` | Both levels to GDS, `signoff run` at both levels, then the own checks: flat timing across both levels (`scripts/flat_timing.tcl`), slice outline, utilization, channels, SLVT share, macro path slack, chains and port skew (`scripts/check_layout.tcl`), the two levels' IR sum (`scripts/ir_sum.py`), a scan shift through every chain (`scripts/scan_shift.sh`), a four-state reset run (`scripts/reset_x.sh`) and the scan input isolation behind the func and bist false path (`scripts/check_scan_isolation.py`, `make scan-isolation`; `make scan-isolation-selftest` shows it failing on two corrupted netlists) |

`make signoff` has not run end to end as one command; its steps ran one by
one, as the run records say. On a clean build folder it takes about 12 to
14 hours by the stage logs and run records (slice flow 48 minutes, top base
flow 189 minutes or more, ECO rounds 1, 2 and 4 about 4 hours with their
routes, rounds 6 to 12 about 2.5 hours without a route, signoff runs at both
levels about 1.5 hours, own checks about 1 hour), more than one working
session of this machine, which ends every run when it stops. So stages rerun
when their inputs' content changes, not their dates: once per make,
`scripts/restage.py` gives every committed file whose content the build
folder has seen before the date at which that content was first seen
(`make restage-selftest`, in CI), and a new checkout beside a kept build
folder starts where the last run stopped. A `make signoff` on a clean build
folder was started on a clean clone of commit 7f4cbff: the slice, its ECO
round and views took 64 minutes, the top's synthesis to global route 38
minutes, and its repair after global route was still running after 2.6
hours when this record was written; it goes on in the next session from
the last finished stage. Its slice is the delivered one bit for bit (base
and ECO netlists and the slow Liberty view compared), and the top's
synthesized netlist equals the delivered one once the checkout path in its
source attributes is set aside; but the top's global placement already
differs from the delivered base run (1,226 against 1,421 iterations, HPWL
1.1590e6 against 1.1610e6 um), and its repair after global route found 355
setup endpoints against 143. The delivered base run was built in stages
across sessions while flow scripts changed; which change or which source of
variation moved the placement was not traced. So the clean build will not
give the delivered top, and rounds 6 to 12, tuned on the delivered layouts
(round 11 names four cells), are not known to close on it. The own checks
of flat timing and the layout check fail on the delivered layouts, so it
cannot end clean either way.

A clean clone of commit 7ea003b passed `bash .ci/run` with HOME unset (all
five sequences, the restage self-test among them) in 1,028 seconds, beside
the top's sign-off runs and a clean `make signoff`. A clean clone of commit
cbc9fe4 passed `bash .ci/run` with HOME unset (all
five sequences) in 1,121 seconds, beside the top's `--release` run at 8
jobs; a clean clone of 4bde1be had passed in 833 seconds; a clean clone of d5150fa had passed in 776
seconds beside a flat timing run and the hand-off checks.

## Hand-off and release

**Release 1.0 is not marked.** Both levels pass signoff on their delivered
layouts (slice and top: `--release` SIGNOFF PASS), but
the own checks of flat timing and the layout check fail (rows in
[signoff/pending](signoff/pending)), and `make signoff` has not run to its end
on a clean build folder (see Use). What stands for a hand-off today, all from
the delivered layouts (slice: run `rbd_slice_bank_clocks`; top: run
`rbd_top_eco12`):

- `signoff run signoff/rbd_slice.toml --release`: **SIGNOFF PASS**, 29 checks
  (clean clone of commit 2e45d8a with the build folder linked in).
- `signoff run signoff/rbd_top.toml --record` on round 12 (clean clone of
  commit 7ea003b, 6 jobs, 4,453 s): **SIGNOFF PASS**, 29 checks.
  `signoff run signoff/rbd_top.toml --release` on round 12 (same clone, 6
  jobs, 4,403 s): **SIGNOFF PASS**, 30 checks (the record check compares
  the run with runs/signoff.csv and passes).
- `make handoff` on round 12 (top views rebuilt at commit 7ea003b in 514 s
  at two threads, checks one by one): every view of both levels in
  `build/handoff/`; the LEF, GDS and SDC checks pass at both levels and the
  Liberty checks pass except the top's on `scan_out[40]` (5.5, 6.0 and 6.4
  ps over the 5 ps tolerance at SS, TT and FF, as on rounds 4 and 9);
  `make handoff-selftest` passed on these views (every check fails on its
  bad input and on a missing file)
  ([doc/integration.rst](doc/integration.rst), Views).
- Own checks on the delivered netlists: scan shift through all 59 chains,
  four-state reset and scan isolation at both levels, the ring-driven BIST of
  all 16 macros (clean and with a fault in each), the bank capture and the
  IR sum pass; flat timing and the layout check fail (see the table).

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
