Routed top, GDS and its first whole sign-off run
=================================================

The top was routed again from the global route of run
``rbd_top_first_route`` (same netlist, placement and tree, no repair after
the tree), with the ECO slice's views rewritten one corner a session
(``make -f flow/flow.mk slice-views RBD_VIEW_SOURCE=eco``; the LEF is
byte-identical to the base slice's). Build folder ``build/rbd_top``, 8
threads, flow files as at commit 2c347f2 (run ``rbd_top_second_route``).

Open nets
---------

Routing only the top's port nets of that global route showed what the first
route lost: 2,092 cluster port nets that ``design_is_routed -verbose`` calls
open (``clu1_ray_data[5]`` first). Each cluster port lies on its slice's pin
at the die edge; the pins abut, so the router draws no wire. The post-route
hook (``flow/scripts/route_post.tcl``) gives each such net a wire on the
overlap of the two pins, and the flow's check then passes. Extraction stopped
on those wires (``ODB-0420 tmg_conn::detachTilePins: tilepin inside iterm``),
so the final stage's hook (``flow/scripts/final_pre.tcl``) takes them off
again ahead of the final database; they add no metal beyond the pins.

Route
-----

Detailed routing repeated the first route exactly at 8 threads (47,882
violations after the first pass, 9,154 after the second, none at the end)
and took 1 hour 28 minutes::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1656208 um.
    Total number of vias = 1480427.
    abutting port nets given a wire on their pin overlap: 2092
    Design area 94116 um^2 72% utilization.

Fill, the final report (extraction, 6 minutes) and the GDS merge with the ECO
slice's layout followed. The picture is ``runs/rbd_top_routed.png``.

Sign-off
--------

``signoff run signoff/rbd_top.toml -D build=/work/main/build -j 8 --record``
took 55 minutes, most of it in drc (the deck ran on 274 of the die's 1,368
windows, a sample that ``--seed`` redraws). Every check ran. With the pending
rows of the time, which still said that there was no routed top, it ended::

    SIGNOFF FAIL rbd_top (not signed off): 9 passed; failed: gatesim, equiv,
    rtl, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
    corners, levels, record; open: size, structure, crossings, parasitics,
    slack, clocks, electrical; not applicable: frozen, rebuilt, faults

Each of the fifteen failed checks failed only on its stale pending row
("nothing fails under the pending row"), so those rows were removed; without
its row, antenna is not applicable, since the kit has no antenna rules.
structure and crossings failed on real items, which are listed now with
reasons in ``signoff/rbd_top.toml``: the five low bits of both spill
addresses (32-byte entries) as constant outputs, the spill response IDs and
``spill_rlast`` as unread inputs, the resets into the slices' own
synchronizers, the core snapshot into its ring copy (qualified by the
synchronized done event), and the scan chains that end in the ring domain.
``signoff run --only crossings,structure`` then passed both (build folder
``build/signoff/rbd_top_xs``). The checks that stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure, run ``rbd_top_second_route``
   * - slack
     - setup -481.9 ps at SS in func and bist (2,702 endpoints, TNS -518.2 ns;
       the spill enable into the spill queue); hold -177.9 ps at SS (4,834
       endpoints) and -114.6 ps at FF (5,821); output hold -20.7 ps
   * - clocks
     - port register skew 87.7 ps at SS against 45.45 ps (264 of 629 port
       registers); clock slew 124.8 ps at TT against 60 ps on 15 pins
   * - electrical
     - slew over the limit on 320 pins at SS (worst 845.8 ps at the ring clock
       mux input); 2,092 cluster ports with no top-level buffer
   * - parasitics
     - 2,092 abutting cluster port nets without top-level parasitics
   * - size
     - 82,892 cells in the final netlist, buffers and ties aside, against
       48,000

With the new pending rows and the listed items, the whole run again
(``-j 6``, 76 minutes beside the CI suite, build folder
``build/signoff/rbd_top``) ended::

    SIGNOFF OPEN rbd_top (not signed off): 25 passed; open: size, parasitics,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

with the same figures as the first (record passed, 21 of 21 within 2%).

Figures that pass: IR drop 2.105% (ir), power 223.0 mW at TT on the
workload with each slice at its own run's 44.05 mW, wire 1,656,208 um,
cell area 16,171.6 um2 (signoff's figures, recorded in
``runs/signoff.csv``). mutants passed, with five survivors noted in the
report.

Own checks
----------

Run on the final netlists of this run and of run ``rbd_slice_eco``:

- ``make flat-timing`` (both levels' netlists, the slices' SPEF read per
  instance, one mode and corner a session, about 3.5 minutes each) fails in
  all six sessions: func and bist SS setup -483.2 ps (2,739 endpoints), hold
  -174.0 ps (4,840); func and bist FF hold -114.6 ps (5,901), setup +47.9
  ps; shift SS setup -160.4 ps (7 endpoints, the raw ``ring_rst_n`` into
  slice 3's synchronizers against its 909 ps bound, through an unrepaired
  buffer chain with 244 ps of slew), hold -156.3 ps (648); shift FF hold
  -93.1 ps (1,274). Its first attempt stopped on the 2,092 abutting port nets,
  which carry only the slice's parasitics; the check now accepts exactly those
  and fails on any other partial annotation. Given the top's SPEF cut after
  its first 50,000 nets, it stopped with ``driver test_mode partially
  annotated, and not an abutting cluster port``.
- ``make layout-check``: 25 faults. Slice utilization 59.63% against 54%;
  longest spine chain 850 flops against 800; port register skew between the
  slices' port registers and the spine's at SS 77.1 to 207.9 ps against 45
  and 91 ps, and at FF 7 of 16 port groups over (worst 112.5 ps). Outline,
  channels, SLVT share (slice 5.32%, top 3.98% of cell area), chains
  complete, and macro path slack (at least 45.8 ps) pass.
- ``make ir-sum``: 2.105% + 0.505% = 2.611%, within 3.0%, pass. It first
  failed on signoff 1.6's figure record under the ir check, which it now
  reads.
- ``scripts/scan_shift.sh rbd_top``: pass, 57 chains of 736 to 850 flops,
  44,366 flops (build 459 s).
- ``scripts/reset_x.sh rbd_top``: pass, no unknown control output in 32
  ring_clk cycles after a 40 ns reset.

Not done in this run
--------------------

No timing repair after the tree, no hold repair, no ECO; the 23-chain spine
(RTL package change after freeze); slices set in from the die edge behind
port buffers. ``make signoff`` as one command was not run; its steps ran one
by one as above.
