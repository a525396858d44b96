Hold after the top's clock tree
===============================

Study runs on the placement of run ``rbd_top_first_route`` (the database that
the routed top of run ``rbd_top_second_route`` also comes from), to find why
hold fails at the top after the tree and what the next run should do about
it. None of these databases was routed.

Clock arrivals after the tree
-----------------------------

The tree of run ``rbd_top_first_route`` (no repair after it) was read at FF
with the flow's parasitic estimate and the clock wires as M5, one corner in
the session. Rise arrival at the register clock pins, by the clock net that
the tree hangs them on (ps):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Min
     - Median
     - Max
   * - Spill queue head (``u_spill.head_clk``)
     - 256
     - 367.7
     - 378.3
     - 389.7
   * - Spill queue entries
     - 512
     - 387.6
     - 401.5
     - 408.7
   * - Core snapshot copies
     - 1,547
     - 403.0
     - 416.0
     - 434.2
   * - Free register tree (``core_clk_regs``)
     - 6,771
     - 415.7
     - 429.7
     - 468.5
   * - Re-entry key entries
     - 1,023
     - 387.6
     - 421.4
     - 427.9
   * - Crossbar output lanes
     - 1,024
     - 393.9
     - 423.7
     - 470.3
   * - Crossbar input queue entries
     - 3,840
     - 418.9
     - 448.8
     - 473.1
   * - Ring domain (``ring_clk``), for comparison
     - 387
     - 325.6
     - 329.2
     - 359.5

So the spine's core_clk registers spread over 105 ps at FF, and at SS the
same tree reads 558 ps at the tenth percentile, 719 ps at the median and
761 ps at the ninetieth (17,847 sinks). Each gated branch is tight in itself
(10 to 30 ps for one crossbar lane gate); the spread lies between branches,
which the tree builder balances only coarsely (``signoff help closing``,
"Clock gates, trunks and fences"). The tree builder also put the 33 clock
gates on the macro tree with the four slices.

Hold repair after the tree
--------------------------

``RBD_CTS_REPAIR=hold`` (build folder ``build/rbd_top``, flow variant
``holdstudy``, 4 threads) found 9,735 endpoints failing in the flow's mode
(scan enable free, the ring-core crossings held to their minimum delays),
inserted 12,790 hold buffers in 21 minutes and legalized them (largest move
18.3 um, +1.3% area). It ended with RSZ-0064 (not every check repaired).
Read afterwards at FF with one corner loaded, signoff's way:

.. list-table::
   :header-rows: 1

   * - Mode, FF, placement estimate
     - No repair (``rbd_top_first_route``)
     - Hold repair (``holdstudy``)
   * - func: hold WNS / TNS
     - -98.9 ps / -113.3 ns
     - -61.5 ps / -7.2 ns
   * - shift: hold WNS / TNS
     - -86.4 ps / -24.1 ns
     - -45.1 ps / -0.7 ns

The worst remaining func endpoints are scan inputs of crossbar queue entries
(launch from an early branch, capture on a late one); in shift, the
ring-to-core register loads (``hash_rows``, ``epoch_length``) and the event
synchronizers.

Leaf delay buffers
------------------

A script that chained BUFx4 cells ahead of the register pins of each early
leaf net, up to the ninetieth percentile of the leaf medians, inserted 4,705
buffers and moved the tenth percentile at SS from 558 to 596 ps only; the
flow-mode hold TNS moved from -163.9 to -157.7 ns. It was dropped.

Decision
--------

The next top run repairs hold after the tree (``RBD_CTS_REPAIR=hold``), and
the spread between gated branches needs its own fix ahead of that (the clock
gates off the slices' macro tree, or their branches delayed at the gate).
The routed top of this pass (run ``rbd_top_second_route``) was already in
detailed routing on the unrepaired tree and was kept, so its sign-off shows
the unrepaired hold.

Scripts
-------

These were scratch scripts outside the repository: an arrival census
(``sta::vertex_worst_arrival_path_rf`` on every register clock pin), a
hold read (``report_worst_slack -min``, ``report_tns -min``) per mode, and
the leaf-buffer trial. The hold repair itself is the committed
``flow/scripts/cts_post.tcl`` with ``RBD_CTS_REPAIR=hold``.
