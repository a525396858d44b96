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
