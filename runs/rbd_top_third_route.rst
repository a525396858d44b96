Top from the frozen RTL of commit 984803a
==========================================

The top was built from synthesis to GDS with the crossbar of commit 7e0a393
and 23 spine chains, on the ECO slice's views (``slice-views
RBD_VIEW_SOURCE=eco``, one corner a session), in ``build/rbd_top`` at 8
threads: ``make -f flow/flow.mk top-place`` and ``top-final`` with
``RBD_VIEW_SOURCE=eco`` (run ``rbd_top_third_route``). The placement's last
step repairs setup, and the tree's step repairs hold alone.

Placement
---------

Before the repair the placement missed setup by 244.5 ps at 1,546 endpoints,
against 112.3 ps on the placed slice's views (run ``rbd_top_map_at_push``).
The repair resized 701 cells, removed 19 buffers and inserted 20::

       0* |  ... | -244.538 |   -10875.1 |   -61397.1 |   1546 | u_spine.u_xbar.spill_request\[4\]
    final |  ... |  -12.604 |    -4900.9 |      -79.3 |     14 | u_spine.u_xbar.spill_request\[4\]

Read from the sign-off SDC in func and in bist (SS, placement parasitics,
ideal clocks, one corner loaded), the placed top misses setup by 12.7 ps at
15 endpoints, TNS -0.08 ns, within the 45 ps that placement allows:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - ``u_xbar.spill_request``
     - 1
     - -12.7
   * - ``u_xbar.g_output[*].lane_data``
     - 6
     - -11.1
   * - ``u_xbar.owner_request``
     - 4
     - -7.5
   * - ``u_spill.fill``
     - 2
     - -6.1
   * - ``u_bin_table.exchange``, ``u_balancer.read_count``
     - 2
     - -2.7

The 23 spine chains hold 722 or 723 flops each.

Clock tree
----------

Hold repair after the tree placed 11,825 buffers in 3 minutes and left the
flow's hold TNS at -71.5 ns, from -243.7 ns. Read in func at SS and FF with
the tree propagated (placement parasitics), the tree cost setup:

.. list-table::
   :header-rows: 1

   * - Figure, func
     - SS
     - FF
   * - Setup WNS (ps)
     - -466.6 (scan input of ``u_regs.map_words``); -100.6 on ``lane_data``
     - -87.9 (the same scan input)
   * - Setup endpoints failing
     - 867
     - 1
   * - Hold WNS (ps)
     - -48.9
     - -49.1
   * - Hold endpoints failing
     - 989, all scan inputs
     - 1,688, all scan inputs

The lane registers are not clocked early by their gates: the lane gates'
registers arrive within 20 ps of the median of the spine's free registers
(753 ps). The loss is the 5% derate on a tree that splits near its root::

    launch  clkbuf_leaf_365_core_clk_regs ... owner_request[6]/CLK   753.1
    capture clkbuf_leaf_10_u_spine.u_xbar.g_output[1].u_lane_gate ... 1559.1 (650.1 + 909)
                      16.4 1545.6   clock reconvergence pessimism

Both branches carry about ten delay buffers of their own (``delaybuf_*``),
which the builder adds to reach the slices' insertion delay, so about 700 ps
of each clock path is unshared. The 5% derates on both sides take about 70
ps of the 103 ps between launch and capture, and the gated branch is about
30 ps shorter at nominal delay. A common delay chain
ahead of the split would return most of it; it was not tried in this run.

Route
-----

Global routing ended without overflow, on 30.65% of the M2 to M7 resource
(37.7% in run ``rbd_top_first_route``).

Tree study: slices off the tree builder
---------------------------------------

To shorten the unshared clock paths, a study (variant ``trunk`` of the same
placement, no repair, scripts outside the checkout) took the four slices'
clock pins off before the tree, as the SRAM pins are, and after it gave each
slice a BUFx12 at its clock pin fed from the clock root. The slices' views
put their flops 327 ps behind the pin at SS, so the pins needed about 320 ps
against the spine's registers::

    study: spine register clock arrival 646.9 (16657)
    study: u_slice0 core_clk arrival 316.1 (1)
    study: u_slice1 core_clk arrival 499.3 (1)
    study: u_slice2 core_clk arrival 331.3 (1)
    study: u_slice3 core_clk arrival 532.8 (1)

The spine's insertion fell only from 753 to 647 ps, because the builder still
balances the 33 clock gates as macros against the register tree, and the
north slices, at the end of the unbuffered root wire, came 180 to 210 ps late.
Setup in func at SS fell to -280.7 ps on the grant paths that start in the
north slices (1,286 endpoints), so the study was dropped. A slice clock fed
from a balanced branch of its own, and the gates kept off the macro tree, are
still to be tried.

Route
-----

Global routing ended without overflow, on 30.65% of the M2 to M7 resource
(37.7% in run ``rbd_top_first_route``). Detailed routing took 1 hour 45
minutes at 8 threads, slowed for about 40 minutes by the slice's sign-off run
and the tree study beside it, and ended clean::

    [INFO DRT-0199]   Number of violations = 43286.   (after the first pass)
    [INFO DRT-0199]   Number of violations = 8891.
    [INFO DRT-0199]   Number of violations = 367.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1344453 um.
    abutting port nets given a wire on their pin overlap: 2092
    Design area 92628 um^2 71% utilization.

Wire length fell 19% from run ``rbd_top_second_route`` (1,656,208 um). Fill,
the final report (6 minutes) and the GDS merge with the ECO slice's layout
followed.

A rebase of commits during the run gave the RTL and flow files new dates,
and the first call of ``top-final`` started the flow again from synthesis.
It was stopped in global placement; the placement of the first pass, kept
aside and compared byte for byte with the flow's ``3_place.odb``, was put
back, and the tree started from it. So the stage logs of synthesis to
``3_2_place_iop`` in the build folder are those of the stopped pass, with the
same inputs.

Sign-off
--------

``signoff run signoff/rbd_top.toml -D build=/work/main/build -j 8 --only
...`` ran every check but drc, gatesim, bench, coverage, mutants and record
(build folder ``build/signoff/rbd_top``, 52 minutes, 42 of them in the
routing check). It ended::

    SIGNOFF FAIL rbd_top (not signed off): 15 passed; failed: structure, crossings,
    constrained; open: size, parasitics, slack, clocks, electrical; not applicable:
    antenna; not run: bench, coverage, mutants, gatesim, frozen, drc, rebuilt, goals,
    faults, record
 drc was left out for
time: it is most of a whole run at the top, and its last pass (run
``rbd_top_second_route``) read only a sample of the windows. bench, coverage
and mutants ran in CI on the same RTL. gatesim and record were not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result, run ``rbd_top_third_route``
   * - lock, design, placement, macros, grid, routing, power, ir, corners,
       equiv, rtl, lvs, sdc, exceptions, levels
     - pass; IR drop 2.093% (2.599% with the slice's, ``scripts/ir_sum.py``),
       power 218.3 mW at TT, 176.2 mW of it in the slices
   * - slack
     - open: setup -373.7 ps at SS in func and bist on ``scan_in[57]`` into a
       scan input of the ring map copy, 1,344 endpoints, TNS -62.8 ns; hold
       -57.4 ps at SS (968 endpoints) and -54.0 ps at FF (1,695), the worst on
       scan inputs (-481.9, -177.9 and -114.6 ps in run ``rbd_top_second_route``);
       in shift setup -120.0 ps at SS, hold -138.7 ps at SS and -103.6 ps at FF
   * - clocks
     - open: clock slew 71.9 ps at TT on one pin; port register skew now
       within its bound (87.7 ps in run ``rbd_top_second_route``)
   * - electrical
     - open: slew on 245 pins at SS (320 before), worst 1,053 ps at the
       test_mode input of a copy of the ring clock mux; 2,092 cluster ports
       without a top-level buffer
   * - parasitics
     - open: the 2,092 abutting cluster port nets
   * - size
     - open: 72,052 cells, buffers and ties aside, against 48,000
   * - structure
     - fail: ``clone_1_u_spine.u_clock_mux.u_mux.A1`` undriven
   * - constrained
     - fail: in shift, ``u_slice1/ring_clk`` has no clock
   * - crossings
     - fail: the chain end ``u_event_done.toggle_seen`` into ``scan_out[58]``
       is unlisted, and the listed ring map copy no longer ends a chain

The tree builder copied the ring clock mux (``clone_1_...u_mux``) while
``flow/scripts/cts_pre.tcl`` had its core_clk input off, and
``cts_post.tcl`` joined only the original again. The copy drives slice 1's
ring clock alone, so in shift that slice's ring domain gets no clock: the structure and constrained failures, and the one chain of the
scan shift check that fails, all come from it. ``cts_post.tcl`` now joins
every copy to the root; the top has not been rebuilt with it. The crossing
entry for chain ends in the ring domain now names the new chain ends, and
``signoff run ... --only crossings`` then passed (11 of 11 items, build
folder ``build/signoff/rbd_top_xs``).

Own checks on this run
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh``
     - fail: 58 of 59 chains shift (722 to 737 flops); chain 17, through
       slice 1's ring-domain chain, gives no arrival in 1,100 cycles
   * - ``scripts/reset_x.sh``
     - pass: 0 of 14 control outputs unknown
   * - ``scripts/flat_timing.tcl``
     - fail: func SS setup -323.8 ps (1,440 endpoints), hold -90.9 ps; func
       FF hold -60.2 ps (2,328); shift SS setup -205.7 ps, hold -138.7 ps;
       shift FF hold -103.6 ps
   * - ``scripts/check_layout.tcl``
     - fail, 19 faults: slice utilization 59.63%, port register skew between
       the slices and the spine (57 to 132 ps at SS on 16 port groups, 46.5
       and 96.6 ps at FF); chains (722 to 737 over both levels), outline,
       channels, SLVT (top 4.60%) and macro slack (at least 45.8 ps) pass

ECO round
---------

``make -f flow/flow.mk top-eco RBD_VIEW_SOURCE=eco`` (``flow/rbd_top/eco.tcl``)
joined the mux copy's input and repaired slew on 43 nets, then stopped in
the setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The copy's input was joined to the clock root after the incremental global
route had started, so the root net's route no longer reaches all its pins;
joining it before ``global_route -start_incremental``, or removing that net's
route first, is the likely mend. It was not tried again in this run.

Whole sign-off run
------------------

The whole ``signoff run signoff/rbd_top.toml -D build=/work/main/build -j 6
--record``, from a clean clone of commit 975d888 beside the checkout (build
folder ``build/signoff/rbd_top_full``, 73 minutes, drc last to end), read
this layout in every mode. It ended::

    SIGNOFF OPEN rbd_top (not signed off): 22 passed; open: size, structure,
    parasitics, slack, clocks, electrical, constrained; not applicable: frozen,
    antenna, rebuilt, faults, record

Every failure stood under its pending row. Beyond the run above, drc passed
(the deck ran on 274 of the 1,368 windows; 209,555 markers lie in the 17
rules that stock blocks break too and are not judged), gatesim passed its 16
gate runs, bench, coverage and mutants passed (27 of 30 and 18 of 20, the
same five survivors), crossings passed with the mended entry, and the figures
went to ``runs/signoff.csv``. The structure and constrained failures of the
mux copy were the same as above.
