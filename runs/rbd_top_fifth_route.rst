Top fifth route: hold delay on the global route, detailed route, final
=====================================================================

Run ``rbd_top_fifth_route`` continues from the global-route database of run
``rbd_top_grt_again`` (placement and tree of run ``rbd_top_fourth_route``;
slice views written one corner a session from the slice of run
``rbd_slice_bank_clocks``, build folder ``build/rbd_top``). Thread counts: 2 a
gate session, 8 for the hold stage, 14 for the detailed route.

Why the shift pass stopped at -65.9 ps
--------------------------------------

On that database the route gate read shift hold -65.9 ps at SS on
``scan_in[58]`` into ``ring_snapshot[38]``'s scan input. The full path
(``report_checks -format full_clock_expanded``, sign-off SDC in shift at SS on
the global route's SPEF) shows the cause: the scan ports' input delay counts
from the register with the mean clock arrival (549.2 ps), while
``ring_snapshot`` takes core_clk through the ring clock mux (93.4 ps in the
AO22 alone) and its own gated tree, and its clock pin sees the edge at
686.3 ps. With a minimum input delay of 0, the path needs 137 ps of data
delay before the pin, and it had two buffers (two the flow's hold repair put
there, 26.8 and 33.1 ps at SS). The flow's repair put 622 buffers elsewhere and
held this endpoint at -65.1 ps for 1,050 iterations (RSZ-0064); the period was
not the limit, since the path's setup slack in the flow's mode was about
570 ps.

Func hold at FF (-15.5 ps into ``head_ray`` of the re-entry key store) and the
other misses come from the difference between the incremental route that the
flow's repairs read and the full route that the gate reads (25 to 30 ps on
some paths, run ``rbd_top_grt_again``).

Hold delay stage
----------------

The gate's sessions now write every endpoint under 8 ps of hold with its
hold and setup slack (``flow/rbd_top/route_gate.tcl``, ``RBD_HOLD_LIST``),
and a new stage after the global route (``make -f flow/flow.mk top-grt-hold``,
``flow/rbd_top/grt_hold.tcl`` with ``flow/rbd_top/hold_delay.tcl``) puts a
chain of BUFx2 cells in front of each listed endpoint, counted at 25 ps a
buffer at SS and 9 ps at FF to a target of +6 ps, never more than the setup
slack at SS allows at 35 ps a buffer with 25 ps kept. Only the new buffers
move at legalization, and one full global route ends the stage.

The lists on the ``rbd_top_grt_again`` database::

    func SS 0, bist SS 0, func FF 104, bist FF 104, shift SS 5, shift FF 114

The stage put 111 buffers on 73 endpoints, none capped by setup (6 on
``ring_snapshot[38]``'s scan input, 7 on ``reentry_data[156]``'s). Its first
attempt inserted the buffers after pin access and a global route, and the
first insertion stopped in the detailed placer's legality check (signal 8 in
``Opendp::pointOffMacro``); the buffers now go in before the stage's one pin
access and global route. The route ended without overflow (28.86% of M2 to
M7, 1,629,734 um).

Route gate after the stage (sign-off SDC, one mode and corner a session, the
stage's SPEF)::

    GATE PASS func  SS setup  -7.5 ps hold +10.8 ps
    GATE PASS bist  SS setup  -7.5 ps hold +10.8 ps
    GATE PASS func  FF setup +150.1 ps hold  -3.1 ps
    GATE PASS bist  FF setup +150.1 ps hold  -3.1 ps
    GATE PASS shift SS setup +541.0 ps hold  +7.0 ps
    GATE PASS shift FF setup +675.2 ps hold  -3.1 ps

.. list-table:: Route gate before and after the hold delay stage
   :header-rows: 1

   * - Mode, corner
     - Before (run ``rbd_top_grt_again``)
     - After
   * - func SS setup / hold
     - -13.8 / +8.1 ps
     - -7.5 / +10.8 ps
   * - func FF hold
     - -15.5 ps
     - -3.1 ps
   * - shift SS hold
     - -65.9 ps
     - +7.0 ps
   * - shift FF hold
     - -49.7 ps
     - -3.1 ps

The worst hold at FF left (-3.1 ps, a crossbar skid entry's scan input) is
within the gate's -5 ps, and the ECO stage on the routed top takes the rest.
Detailed routing started on this database.

Detailed route and final report
-------------------------------

``detailed_route`` (ORFS ``do-5_2_route``, 14 threads) ended with no
violation after 27 iterations (44,746 in the first optimization
iteration), 1,419,223 um of wire and 1,347,936 vias, in 4,282 s at a peak of
38.8 GB. Fill, extraction, the final report and the GDS merge followed
(``do-finish``, ``do-gds``). Routed picture: ``runs/rbd_top_routed.png``.

Fresh read of the final database (route gate script, sign-off SDC, one mode
and corner a session, the final report's SPEF for both views)::

    func  SS setup -70.7 ps (TNS -2.41 ns, 191 endpoints) hold  +5.7 ps
    func  FF setup +126.4 ps                            hold -19.3 ps (668 endpoints under 8 ps)
    shift SS hold +5.7 ps; shift FF hold -19.3 ps

Against the global route's read (setup -7.5 ps, FF hold -3.1 ps) the routed
top lost about 60 ps of setup and 16 ps of hold at FF. The worst setup path
(``out_valid`` to ``out_ray[215]`` in the re-entry key's quantizer) launches
132 ps later than it captures: the launch register's branch passes
``clkbuf_1_0_1`` (90.1 ps, fanout 11, 84 ps of slew) and ``clkbuf_2_1_0``
(76.2 ps) of the spine's register tree, and the data path crosses two BUFx3
of 93 ps each on a long wire. The misses fall on the crossbar's output lanes
(64 endpoints), the balancer's counts (54), the quantizer's outputs (22) and
the crossbar's requests (25). The hold misses at FF sit on scan inputs and
data inputs of the re-entry key store, the crossbar skids and the spill
queue.

Sign-off of the base layout (stopped)
-------------------------------------

A whole ``signoff run signoff/rbd_top.toml --record`` on the base layout
(clean clone of commit f4b6201, 6 jobs) ran while the ECO stage started. It
was stopped during drc after 77 minutes, when it and the ECO's detailed route
together ran out of memory (the kernel ended the route at 35.7 GB); nothing
was recorded. The checks that had ended:

- pass: lock, size, placement, design, bench, coverage, equiv, power,
  gatesim, corners, rtl, lvs, routing, sdc
- fail, pending rows with nothing under them: structure and parasitics
  (both rows removed)
- fail grid: 4,184 supply pins on no net, those of the 2,092 cluster port
  buffers. The buffers are dont_touch, and global_connect skips such cells
  (ODB-0383, confirmed on the final database). ``port_buffers.tcl`` now
  joins them before it marks them, and ``eco_route.tcl`` releases any
  dont_touch cell with an open supply pin around its global_connect.
- fail crossings: 36 paths from ``scan_in`` to the slices' scan inputs with
  no entry; listed in ``signoff/rbd_top.toml`` (scan inputs are read only
  while shifting; ``make scan-isolation``).
- fail macros: the slice abstract in the top's database differs from the
  delivered slice's LEF in pin VSS: ten 0.12 x 0.024 um M5 stubs on the
  slice's south edge sit 0.9 um apart from where the delivered slice has
  them. The top was floorplanned with the abstract of run
  ``rbd_slice_outline``'s ECO slice, and run ``rbd_slice_bank_clocks``
  moved those stubs.
- open electrical: slew over 320 ps on 67 pins at SS (438 ps worst), 13 at
  TT and 14 at FF.
- open slack: as the fresh read above, and ``scan_out[17]`` at -14.3 ps
  (output setup, func and bist at SS), hold -2.2 ps at TT on one endpoint.
- open clocks: port register skew 59.9 ps at SS against 45.45 ps (112 of
  612 port registers over; 54.2 ps at TT, 52.3 ps at FF), and clock slew
  118.1 ps at TT on 5 clock pins of a crossbar skid entry against 60 ps.
- open constrained: ``scan_in`` paths into two ring-domain scan inputs
  (``ring_snapshot[38]``, ``credit_words[403]``) had no bound, since func
  and bist cut every path from ``scan_in`` and some chains start in the ring
  domain. A bound of one core period from ``scan_in`` in place of the cut
  (``set_max_delay -ignore_clock_latency``) was tried in the SDC and taken
  back: the ports' input delay counts from the mean register's clock pin,
  whose latency the bound does not remove, and flat timing then read
  -566.9 ps at SS on ``scan_in`` paths into the slices' scan inputs. The
  miss stays open (pending row ``rbd_top:constrained``).

ECO stage on the routed top (route not finished)
------------------------------------------------

The ECO stage (``flow/rbd_top/eco_delay.tcl`` with the hold lists of the
fresh read above, then ``flow/rbd_top/eco_route.tcl``; variant ``eco``, 8
threads for the first step, 12 and 14 for the route) took five attempts to
write its database, each failure traced and fixed in the script:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What stopped it
     - Fix
   * - 1
     - a pin swap in setup repair: signal 11 in
       ``GlobalRouter::addDirtyNet``, no global route started
     - ``-skip_pin_swap``
   * - 2
     - a resize: the same crash through ``dbInst::swapMaster``
     - ``global_route -start_incremental`` before any edit
   * - 3
     - legalization (DPL-0033, 58 overlaps): the resized cells were locked
       with the rest
     - only cells that keep their master are locked
   * - 4
     - the script file was edited while the run started, and it read a
       broken line; the slew repair was also missing (the base layout had
       67 slew misses)
     - slew repair added; no edit during a run
   * - 5
     - slew repair after the setup sizing stopped on a resized cell's net
       whose global route no longer reached its pin (RSZ-0074), also with
       the dirty nets routed again first
     - slew repair first, then setup sizing

The database that it wrote (``5_4_eco_delay.odb``) has 36 slew buffers and 9
resized cells from the slew repair (70 violations at the flow's corners),
349 cells resized by the setup repair (95 up, 254 threshold swaps) and 521
hold delay buffers on 439 endpoints (5 capped by setup). Its own estimate,
the routed extraction on untouched nets and placement estimates on the new
ones, read setup -13.4 ps on ``scan_out[35]``, which one late resize took
from +7.8 ps (the attempt without slew repair ended at +1.6 ps with 691
resizes), and hold -1.1 ps.

The incremental route took the wires of 1,276 changed nets and of 15,692
signal nets within 1 um of a changed cell. Its first try was ended by the
kernel for memory at 35.7 GB, beside the base layout's sign-off run. The
second reached 33,893 violations after the first pass and 4,350 after the
second, then stopped on a pin without access point
(``u_spine.u_xbar.g_input[2].u_skid.count[0]``'s scan enable, DRT-1231); the
script removed that net's wires and started the router again from its first
pass, and the route was stopped there for the session's time. So the ECO
layout has no route, no GDS and no fresh read, and the delivered top is the
base layout. The router's passes took 13 and 14 minutes at 14 threads,
about as long as a full route's, since the 1 um halo took in 17,000 nets.

Open after this run: the ECO route (a halo that reaches the scan enable
pins beside new cells, or those nets cleared before the route), the top's
port register skew and clock slew (the ECO leaves the tree as it is), a top
floorplan on the delivered slice's LEF, and a whole sign-off run.

Own checks on the base layout
-----------------------------

Run on the routed base layout's netlist with the delivered slice netlist
(run ``rbd_slice_bank_clocks``):

- ``scripts/scan_shift.sh``: SCAN SHIFT PASS, all 59 chains (lengths 722 to
  737, 43,151 flops; the 23 spine chains match the stitch report), chain 17
  through slice 1's ring domain among them; build 583 s.
- ``scripts/reset_x.sh``: RESET X PASS at the top (0 of 14 control outputs
  unknown after a 40 ns reset) and on the slice netlist.
- ``make scan-isolation``: PASS at both levels (59 scan input loads and
  16,627 scan enable pins checked at the top).

- ``scripts/bist_ring.sh rbd_top`` (ring-driven BIST at gates, top netlist
  MD5 17c4068071004b69cc63ca2df0ad88b4 with four copies of the slice netlist
  MD5 d00d58bc606d56513509e07db85bedc8): BIST RING PASS, 16 macros clean and
  with one stuck-at fault each, BIST_CYCLES 1284, self-test fails on macros
  0.1 and 2.3 as it must; build 747 s.
- ``make flat-timing`` (both netlists, SPEF for each slice copy): see the
  section below.

Not run on this layout: the layout check and the IR sum (no top IR figure,
since the sign-off run stopped before ir).


Flat timing
-----------

``make flat-timing NUM_CORES=4`` (``scripts/flat_timing.tcl``: the top's
final netlist and four copies of the delivered slice netlist, each with its
SPEF, the sign-off SDC, one session a mode and corner, about 4 to 5 minutes
each)::

    func  SS setup -116.0 ps (206 endpoints, TNS -2.79 ns)  hold  +5.7 ps
    func  FF setup  +44.8 ps                                  hold -19.3 ps (147)
    bist  SS and FF as func
    shift SS setup +420.9 ps                                  hold -74.2 ps (342)
    shift FF setup +583.1 ps                                  hold -15.6 ps (228)

Against the per-level read the flat func setup adds one path,
``scan_out[16]`` at -116.0 ps from a register inside a slice (the view gave
the slice's output paths less delay); the rest are the spine paths above.
The shift misses at SS lie inside the slices, at the first stages of the
event synchronizers (``u_event_bist_done``, ``u_event_snapshot_done``), which
shift clocks from core_clk on both sides; the slice's own sign-off run read
them with the slice's port budgets and passed. Every slice boundary path has
positive slack in every session (``boundary_*.txt``).

Before it, a trial SDC with a one-period bound from ``scan_in`` read
-566.9 ps at func SS on ``scan_in`` paths into the slices' scan inputs, and
was taken back (see the sign-off section above).

CI on clean clones of commits d7a6a06 and 18e2768 (HOME unset): all five
sequences pass, about 18 minutes each.
