Top of the repaired RTL
=======================

The top is built anew from the RTL of commit 6cb74d0 on the slice of run
``rbd_slice_repairs`` (views written one corner a session from its ECO
layout), from an empty build folder (``make -f flow/flow.mk top-final
RBD_VIEW_SOURCE=eco``, build folder ``build/rbd_top``, 10 threads to the
tree, 12 after it). Floorplan, die and flow settings are those of run
``rbd_top_fifth_route``, with two changes below.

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
       127 endpoints to +0.1 ps (183 s); hold repair on 2,438 endpoints
       reached -3.3 ps within about 50 minutes and then held one endpoint
       there, the scan input of ``u_spine.u_xbar.g_input[2].u_skid``'s
       entry 1 ``stored[71]``, fed from slice 2, through iteration 1,400;
       it was still running when this record was written, like the earlier
       base run's repair, which ended at -3.4 ps on a skid entry from slice
       2 (run ``rbd_top_grt_again``)

The hold delay stage, the route gate, detailed routing, the final report
and the sign-off runs have not run. The stages resume from the last saved
database with ``make -f flow/flow.mk top-final RBD_VIEW_SOURCE=eco``.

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
