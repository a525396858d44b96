Top of the repaired RTL
=======================

The top is built anew from the RTL of commit 6cb74d0 on the slice of run
``rbd_slice_repairs`` (views written one corner a session from its ECO
layout), from an empty build folder (``make -f flow/flow.mk top-final
RBD_VIEW_SOURCE=eco``, build folder ``build/rbd_top``, 10 threads to the
tree, 12 for the global route's repair, 14 for the hold stage and the
detailed route). Floorplan, die and flow settings are those of run
``rbd_top_fifth_route``, with the changes below.

Synthesis gave 82,255 cells (82,043 for the RTL before the repairs).

Slice insertion delay
---------------------

The tree stage balances the spine root against the slices' registers with a
fixed insertion delay behind the slice's clock pin. It now takes 275 ps, the
mean ``core_clk`` register arrival at SS on the extracted ECO slice (run
``rbd_slice_repairs``), in place of the 308 ps read after an earlier slice's
tree. The first attempt, stopped during global placement, had started with
308 ps. With 275 ps the first tree stage read the spine 47.7 ps later than
the slices before balancing and put two delay steps on the slice branches,
which left the slices 9.7 ps early (44.6 and 6.7 ps in the run that stands).

Clock gates copied without a clock
----------------------------------

The next run went to global route, where a development read of flat timing
on the route's estimate found 367 register clock pins without a clock
(``check_setup``). The netlist written from the global route showed why:
five clock gates had copies (the spill queue's two entry gates, the spill
head gate and the re-entry key's entries 2 and 3), each driving a share of
its gate's registers and without a CLK connection::

    ICGx1_ASAP7_75t_R \clone_1_u_spine.u_reentry_key.g_entry[2].u_entry_gate.u_icg  (.ENA(net34850),
        .GCLK(\clonenet_1_u_spine.u_reentry_key.g_entry[2].u_entry_gate.gated_clk ),
        .SE(net34870));

The first guess, the resizer's gate cloning, was wrong: a run with it turned
off had no ``clone_*`` instance in any placement database and the same
copies after the tree stage. The tree builder of this OpenROAD copies a
clock gate whose registers lie in far groups, and it does so while
``cts_pre.tcl`` holds every clock gate off the clock (the builder saw 191 of
entry 2's 256 sinks), as it already copied the ring clock mux. Such a copy
has no clock input and no buffer: the spill queue entries' copies sat near
the south edge with 77 registers each on one ICGx1.

``cts_post.tcl`` now hangs every clock gate without a clock input with the
others, after splitting each copy's registers by position into groups of
at most 20 under a BUFx12 at each group's centre (a second run of the tree
builder on the copies' nets stopped on CTS-0065 in the flow's session).
On the next run the builder copied the two spill queue entry gates; with
their 8 buffers they read a gate depth like their originals' (target 420.2
and 421.7 ps against 110.0 and 110.6 ps without buffers), stayed on the
spine root, since no register tree tap near the south edge arrives that
early, and took delay steps from the gate trim. Gate cloning in the repairs
is allowed again. The run restarted from synthesis once, since the SDC had
changed (below), and from the tree stage after that. The databases of the
stopped runs are kept outside the build folder's results.

Scan outputs in func and bist
-----------------------------

After the tree, ``scan_out[35]``, ``[17]`` and ``[26]`` read -63.2, -34.6
and -9.8 ps in func at SS. Each slice's chain 8 ends at a ``ring_clk``
register, its ``scan_out`` pin carries the slice's three shift-hold delay
steps (381 ps from the slice's ``ring_clk`` pin in its view), and the top
crosses to the south edge through three buffers; only the crossing bound of
one core period less the 40% scan budget held these paths::

    u_slice3/ring_clk -> u_slice3/scan_out[8]   381.0 ps
    ... three buffers and wire                  227.6 ps
    required 909.0 - 363.6 = 545.4 ps, arrival 608.6 ps, slack -63.2 ps

``scan_out`` carries no data in func and bist, so the SDC now bounds paths
from ``ring_clk`` registers to it by the ring period, as it already bounds
the ``scan_in`` paths into ``ring_clk`` registers. Read on the stopped run's
tree database, ``scan_out[35]`` then has +4,027.8 ps.

Stages
------

The run that stands (build folder ``build/rbd_top``), as the flow's own
readings give it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
   * - Detailed placement and its setup repair
     - setup -38.8 ps (``u_spine.u_xbar.owner_request[1]``), 24 endpoints
   * - Tree
     - slices 44.6 ps early before balancing, 6.7 ps early after two
       branch delay steps; 72 delay steps in front of early clock gates;
       setup -31.8 ps (``u_spine.u_balancer.epoch_due``), hold -13.4 ps
       after the shift pass
   * - Global route, then the repair on a fresh read of the sign-off SDC
       (``grt_again.tcl``)
     - fresh read: setup -52.4 ps, hold -24.9 ps; setup repaired on all
       127 endpoints to +0.1 ps on the incremental route (180 s); read
       again on a full route: setup -42.7 ps, TNS -342.9 ps, hold -22.9 ps
       (the flow's two corners)
   * - Route gate sessions before the hold stage (sign-off SDC, one mode
       and corner a session, the route's SPEF)
     - func SS setup -34.2 ps, hold -17.4 ps; func FF hold -21.8 ps; shift
       SS hold -61.7 ps, shift FF hold -49.5 ps; 272, 1,420, 1,154 and
       3,148 endpoints under 8 ps (bist reads as func)
   * - Hold delay, round 1
     - 6,210 buffers on 2,809 endpoints, 36 of them on a pin of the
       endpoint's listed hold path; gate after it: func SS setup -34.3 ps,
       hold -2.1 ps; FF hold -7.8 ps (func), -7.9 ps (shift)
   * - Hold delay, round 2
     - 327 buffers on 319 endpoints; gate after it: func SS setup -35.2 ps,
       hold +6.4 ps at SS in every mode, -14.4 ps at FF in every mode
       (``u_spine.u_xbar.g_input[0].u_skid``'s entry 0, ``stored[216]``)

The resizer's hold repair after the global route did not end. In the run's
first attempt it worked at the flow's 10 ps margin for over 80 minutes until
the run was stopped; at a 2 ps margin it made 260 iterations in 30 minutes, each slower
than the last, since every buffer it placed was legalized and routed again
by the incremental router, and it was stopped. ``grt_post.tcl`` now repairs
setup only, and hold goes to the hold delay stage (``grt_hold.tcl``), which
inserts all its buffers before one legalization and one global route. Its
first run here took about 8 minutes and put 6,204 buffers on 2,803 endpoints,
once every endpoint's setup slack was read before the first insertion
(read between insertions, each read timed the whole design again).

That run read only the first path group's setup slack at each endpoint, so
a ring-domain group's slack stood for the core_clk one, and the gate read
func setup -110.9 ps at SS on ``u_spine.u_regs.hash_rows``' D pins, which
had taken six buffers each for their shift hold. The stage now takes the
worst over the groups. Its second run capped those endpoints and put their
buffers on the first pin of func's fast path with setup room (``RBD_HOLD_BRANCH``),
which left the shift misses in place (gate: shift SS hold -48.6 ps on
``hash_rows[16]``, shift FF -43.4 ps): in shift the path into those D pins
is not the one that func times. The gate's sessions now write each listed
endpoint's hold path in their own mode and corner, and a capped endpoint's
buffers go in front of the first pin of that path whose func setup slack
allows them (``hash_rows[16]``: six buffers in front of ``_119103_/A1``,
714.2 ps of setup there, 113.5 ps at the endpoint). Both stopped attempts
restarted from the global route's repaired database.

Each full global route after a round of buffers moved the FF hold of some
crossbar skid entries by 10 to 20 ps on its own (func FF -10.8 ps after the
second attempt, -14.4 ps after round 2 on endpoints that round 2's list did
not hold). The make recipe of the route gate did not wait for its sessions
(``$(jobs -p)`` in a command substitution lists no job in dash) and read the
last run's logs; it now waits for all six.

Detailed routing started after round 2 with the gate's bounds at -45 ps of
setup and -15 ps of hold (they were -15 and -5): the setup misses sit on the
balancer's group counts (``u_spine.u_balancer.group_count[89]`` -34.3 ps,
ten endpoints under -4 ps, TNS -186 ps), whose path from
``u_balancer.scan_hash[1]`` spends 584 ps in a buffer tree of six levels
to 95 loads and launches 129 ps later than it captures (the launch branch
passes ``clkbuf_1_0_1`` at fanout 10 and 123 ps of slew, the capture branch
the other half of the spine's root).

Detailed route and final report
-------------------------------

``detailed_route`` (ORFS ``do-5_2_route``, 14 threads, beside a CI run)
ended with no violation after its 25th optimization iteration (43,940 in
the first), 1,344,940 um of wire and 1,295,204 vias, in 78 minutes at a peak
of 36.2 GB. Fill, extraction, the final report and the GDS merge followed
(``do-finish``). Routed picture: ``runs/rbd_top_routed.png`` (``make -f
flow/flow.mk picture-top-routed``).

Fresh read of the final database (``make -f flow/flow.mk top-eco-check
RBD_ECO_CHECK_VARIANT=base``: the route gate's script, sign-off SDC, one
mode and corner a session, the final report's SPEF for both views)::

    func  SS  setup -70.8 ps (TNS -2,386 ps)   hold  -9.0 ps
    func  FF  setup 127.0 ps                   hold -19.2 ps
    bist  SS  setup -70.8 ps                   hold  -9.0 ps
    bist  FF  setup 127.0 ps                   hold -19.2 ps
    shift SS  setup 241.5 ps                   hold  -9.0 ps
    shift FF  setup 306.9 ps                   hold -19.2 ps

Against the gate before detailed routing (setup -35.2 ps, hold -14.4 ps at
FF) the routed top lost about 35 ps of setup and 5 ps of hold at FF; the
earlier base run of the RTL before the repairs lost about 60 ps (run
``rbd_top_fifth_route``, -70.7 ps and -19.3 ps routed). The worst setup
endpoints are crossbar input 0's skid head and spare bins
(``head_bin[6]`` -70.8 ps, ``spare_bin[6]`` -63.5 ps) and the balancer's
``group_count[89]`` (-63.2 ps); the worst hold at FF is on crossbar input
4's skid entry 2 (``stored[19]`` -19.2 ps), at SS on the bin table's
``map_state[433]`` scan input (-9.0 ps).

Sign-off of the base layout
---------------------------

``signoff run signoff/rbd_top.toml -j 6 --record --out build/signoff/rbd_top``
on a clean clone of commit e729794 with the build folder linked in, 5,100 s
(beside the own checks and the swap stage below): **SIGNOFF FAIL**, 25
checks pass, four fail, nothing recorded::

    FAIL crossings   9 of 13: scan_out[57] and [58] from u_regs.map_words[808] and
                     u_event_done.u_sync.sync_out (ring_clk) unlisted; the entries for
                     ring_snapshot/toggle_seen and for core_rst_n to the spill valids
                     match no crossing
    FAIL electrical  13 of 19: slew, 33 pins over 320 ps at SS (_086069_/Y 442.5 ps),
                     11 at FF (clone51805/A 326.1 ps), every mode
    FAIL slack       34 of 45: setup func/bist SS -70.8 ps, u_slice0/xbar_tx_hash[0] to
                     u_spine.u_xbar.g_input[0].u_skid.head_bin[6], 172 endpoints, 2.386 ns;
                     hold FF -19.2 ps, u_reentry_key.u_bin_hash.out_ray[19] to
                     g_input[4].u_skid.g_entry[2].stored[19], 865 endpoints (func);
                     hold SS -9.0 ps, TT -8.9 ps on u_bin_table.map_state[433]/SI
    FAIL clocks      16 of 21: port register skew 55.1 ps at SS in func and bist
                     (10 of 612 over 45.45 ps, u_bin_table.map_state[445] late);
                     clock pin slew 122.5 ps at TT on 5 pins of crossbar input 4's
                     skid entry 2

Passing: lock, size, placement, design, structure, grid, equiv, macros,
bench, coverage, power (217.1 mW), rtl, parasitics, corners, gatesim, lvs,
ir (1.49%), routing, exceptions, constrained, sdc, mutants, drc, levels,
goals. The crossings entries were mended in the configuration (commit
25e14b7) and ``signoff run --only lock,crossings`` on the same layout passes
12 of 12; the full run has not been repeated. ``make ir-sum`` on this run's
report and the slice's: 1.806% against 3%.

The clock pin slew and the worst hold at FF sit on the same registers:
crossbar input 4's skid entry 2, whose entry clock gate feeds its registers
through ``clkbuf_leaf_15_u_spine.u_xbar.g_input[4].u_skid.g_entry[2].entry_clk``.

Own checks on the base layout
-----------------------------

On the final netlist and SPEF of this run and the ECO slice of run
``rbd_slice_repairs`` (``RBD_FINAL_TOP`` and ``RBD_FINAL_SLICE`` in the
Makefile):

- ``make flat-timing``: fails, 6 of 6 sessions; all 43,172 registers clocked
  and no endpoint unconstrained in each::

    FIGURE func  SS setup_wns_ps -89.3 setup_violations 205 hold_wns_ps -9.0 hold_violations 3
    FIGURE func  FF setup_wns_ps 113.2                      hold_wns_ps -19.2 hold_violations 901
    FIGURE shift SS setup_wns_ps 241.5                      hold_wns_ps -9.0 hold_violations 5
    FIGURE shift FF setup_wns_ps 306.9                      hold_wns_ps -19.2 hold_violations 988

  (bist reads as func). The worst setup path is signoff's, read flat from
  ``u_slice0``'s ``u_xbar_tx.u_skid.out_data[256]``.
- ``make flat-timing-selftest``: the shift SS session with the constants on
  the ports fails, as it must.
- ``make layout-check``: 10 faults. The slice's path into bank macro 0
  (37.4 ps against 45 ps, func and bist), and cross-level port register skew
  on the crossbar links: -186.4, -159.2, -130.3 and -178.0 ps at SS and
  -132.5, -101.8 and -125.8 ps at FF against 91 ps, each between a slice
  register and a spine clock gate's clock pin, and 116.0 ps at SS between
  slice 1's ``spare[49]`` and ``g_output[1].lane_data[49]``. The cluster links
  are within 45 ps (at most 32.7 ps).
- ``make scan-isolation``, ``make reset-x``: pass.
- ``make scan-shift``: pass, 59 chains of 722 to 737 flops (43,151).
- ``make bist-ring-gates``: pass at both levels; the top's 16 macros clean
  and with one stuck-at fault each, ``BIST_CYCLES`` 1,284, and the
  self-test fails as it must.

Threshold swaps on the base layout (stopped)
--------------------------------------------

``make -f flow/flow.mk top-swap NUM_CORES=2`` (variant ``swap``: round 12's
settings of ``eco_swap.tcl`` with the clock tree step of round 10) ran on
the routed base layout beside the sign-off run. In its own session (the
flow's two corners, the final extraction):

- port registers: 24 beyond 45.45 ps of the mean at SS, none after two
  passes of clock leaf swaps (worst 44.0 ps);
- setup: -18.6 ps after the first pass (272 cells one step faster), then
  -6.4, -6.1, -4.5, -1.1, -0.6, -0.1 and +2.7 ps after the eighth;
- hold: 1,160 cells one step slower in the first pass, then 81, 3, 1 and 0;
  1,238 endpoints stayed under 8 ps at FF;
- hold trials, one to two minutes each: crossbar input 4's skid entry 2
  ``stored[19]`` from -12.5 to -5.1 ps over three kept trials (the register
  and two clock leaf buffers).

The stage writes its layout only when it ends, and it was stopped with the
trials still running, so no swap layout, extraction or sign-off exists.
Threshold swaps alone took setup to the bound in the stage's session; hold
at FF on the crossbar skid entries needs delay cells, that is an ECO round
with a route (``eco_delay.tcl``, ``eco_route.tcl``) before or after the swaps.

Flat timing on the global route
-------------------------------

``scripts/flat_timing.tcl`` was read on the global route before its repair
(netlist written from ``5_1_grt.odb`` without tap cells, the route's SPEF for
both corners, the ECO slice's netlist and SPEF), as a development read of
the check and its new register and endpoint counts, not as a sign-off
figure::

    FIGURE func  SS registers 43172 unclocked 0 unconstrained_endpoints 0 setup_wns_ps -42.7 hold_wns_ps -32.1
    FIGURE func  FF registers 43172 unclocked 0 unconstrained_endpoints 0 setup_wns_ps 132.3 hold_wns_ps -26.3
    FIGURE shift SS registers 43172 unclocked 0 unconstrained_endpoints 0 setup_wns_ps 219.7 hold_wns_ps -72.0 hold_violations 1474
    FIGURE shift FF registers 43172 unclocked 0 unconstrained_endpoints 0 setup_wns_ps 289.8 hold_wns_ps -50.6 hold_violations 2776

bist reads as func. The same shift SS session with the scan constants on
the ports, as the check read shift before (``RBD_SHIFT_CASE=ports``, the
reading of ``make flat-timing-selftest``)::

    FAIL shift SS: 19261 of 43172 registers without a clock, first u_slice0/g_bank[0].u_bank.input_data[0]$_DFF_P_/CLK;
         20537 unconstrained endpoints (check_setup_shift_SS.txt); hold WNS -72.0 ps, 328 endpoints

So the earlier reading left 19,261 registers untimed in shift and counted 328
of the 1,474 hold misses at SS. On the run before the gate copies had
buffers, func at SS read 367 unclocked register pins from ``check_setup``
alone.

The top placed (``runs/rbd_top_placed.png``, ``make -f flow/flow.mk
picture-top``) is this run's placement.
