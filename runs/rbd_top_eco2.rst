Top ECO round 2: late clock branches, kept clock wires
=======================================================

Run ``rbd_top_eco2`` is the second ECO round on the routed top (variant
``eco2``, ``make -f flow/flow.mk top-eco``): it works on round 1's layout
(run ``rbd_top_eco_route``, variant ``eco``) and its result is the delivered
top. Scripts: ``flow/rbd_top/eco_delay.tcl`` with ``clock_eco.tcl`` and
``hold_delay.tcl``, then ``flow/rbd_top/eco_route.tcl`` with
``wire_type.tcl``, then the flow's final report and GDS. The ECO stage ran at
8 threads and the route at 14. Commits: ced95e0 (round 2), 961f920 (slice
abstract already taken, wire type self-test), the ``net_pins`` fix after it,
and the commit that adds this record.

Why a second round, and why it keeps the clock wires
----------------------------------------------------

Round 1 sized its repairs on the base layout's extraction and then routed
every net again, the clock nets included. A dump of every register clock
arrival at SS (func, 16,632 clock pins) on the base layout and on round 1's
layout, each on its own extraction, shows what the whole route did to the
tree::

    arrival change, round 1 against base: mean +22.3 ps, sd 14.7 ps,
    from -8.7 to +71.4 ps
    by unit (mean): bin table +36.4, crossbar +28.9, spill +24.3,
    re-entry key +22.7, balancer +18.2, registers +7.9 ps

The clock wiring per layer stayed about the same (M2 to M7 within 1%), but
single nets took detours: ``clknet_1_0_0_clock_spine_root_out``, the first
net of one of the two main branches of the spine's tree, went from 147 to
201 um, and a crossbar output lane's gated clock from 239 to 275 um. The
worst setup path of round 1's fresh read (the bin table's swap
``exchange`` into ``map_state[756]``, -44.8 ps) launches on that branch
(644.3 ps) and captures on the other (493 ps after the edge), and its worst
hold paths (the balancer's ``sample_count`` into its ``hot_count``, -29.9 ps
at FF) capture on it; both miss by the branch's lateness more than by their
data paths.

Round 2 therefore (1) makes the late branches faster without touching their
wires, (2) keeps the wires of every clock net that it leaves alone through
the route, and (3) repairs slew, setup and hold on round 1's own extraction
with wider margins (setup 15 ps, hold target 8 ps at SS and FF; round 1 used
10 and 6).

Clock ECO
---------

``rbd_clock_speed_late`` walks each spine core_clk register's clock pin back
to the port and swaps a low or regular threshold clock buffer to the same
cell in super-low threshold (same footprint and pins, so its wires stay
valid) when its registers arrive on average more than 20 ps after those of
the buffer that drives it, root first, reading the arrivals again after each
depth. Buffers in front of a slice's clock pin are left alone. A first trial
compared each buffer with the mean of all spine registers and did not update
the timer between depths: it swapped 961 buffers, the spine's root buffers
among them (about 1,900 spine registers hang on the slices' branches and
arrive early), and was dropped. The kept rule swapped 36 buffers, among
them ``clkbuf_1_0_0_clock_spine_root_out`` (7,264 registers at 650.3 ps,
31.5 ps after its parent), 13 of the gated branches' delay steps, 16 leaf
buffers (crossbar skids, lane gates, re-entry key entries) and 6 buffers
inside gated subtrees.

``rbd_clock_slew_split`` gave each of the 7 spine register clock pins over
55 ps of slew at SS (66.8 to 117.2 ps, ``u_reentry_key.head_ray[12]`` the
worst) a BUFx4f beside the register; the new nets are clock nets.

The swaps left the swapped cells' nets with stale parasitics and
``repair_design`` stopped on EST-0104; the stage now estimates and reads
round 1's extraction again after the swaps. A buffer inserted before
``repair_design`` stopped the same way, so the slew split comes after it.

ECO stage figures
-----------------

In the ECO session (func constraints, flow corners, round 1's extraction on
untouched nets, placement estimate on new ones)::

    start                  setup -44.75 ps   hold -29.92 ps
    after the clock ECO    setup -33.55 ps   hold -26.45 ps
    slew repair            52 nets over the margin, 23 buffers, 1 cell resized
    setup sizing           223 endpoints, 268 cells resized (82 up, 186 threshold
                           swaps), WNS -33.5 -> +15.0 ps against the 15 ps margin
    hold lists             1,815 listed endpoints moved by more than 1 ps with the
                           clock ECO, 16 added
    hold delay             1,022 buffers on 888 endpoints, 33 capped by setup
    end                    setup -7.49 ps    hold -11.25 ps

The hold left is on endpoints whose delay the setup cap limited, the worst
the balancer's ``hot_count`` registers (4 buffers wanted, 2 or 3 allowed by
101 to 138 ps of setup).

Route
-----

``eco_route.tcl`` with ``RBD_ECO_KEEP_CLOCK=1``: 1,133 cells new, resized or
moved, 2,122 nets changed; the wires of 117,150 signal nets removed; 2,190
clock nets kept, typed FIXED (``wire_type.tcl`` writes each wire again with
the new type and stops unless its raw data equal the old in everything but
the type; ``make -f flow/flow.mk wire-type-selftest`` round-trips the
delivered slice's 657 clock nets and catches a wire written with one
rectangle left out). The detailed router neither rips up nor routes a net
whose wire is FIXED, and with a fixed net present it runs every iteration in
its incremental mode, which routes only nets without wires. Pin access and
the whole global route: 0 overflow, 28.01% of M2 to M7, 1,551,053 um.

Attempts before the route ran, each stopped early:

- the slice abstract: round 1's database already holds the views' LEF, and
  reading it again failed (ODB-0229). ``slice_abstract.tcl`` now compares
  the master in use with the LEF read into a database of its own and goes
  on when they agree (``ECO: the slices already take the abstract of
  ...``);
- ``net_pins``: moving the slice abstract code out of ``eco_route.tcl`` at
  commit ec74e4e had removed this procedure with it, so the committed stage
  of that commit could not have run (run ``rbd_top_eco_route`` had used the
  script before it); restored;
- a route stopped after its global route on STA-0341 because
  ``eco_route.tcl`` was edited while the run was reading it.

Detailed route and final report
-------------------------------

The detailed route (14 threads) ended with 0 violations after 31 passes
(45,193 after pass 0, 7,330 after pass 1, 620 after pass 6) in 76.6 minutes,
peak 42.6 GB: 1,414,452 um of wire and 1,284,765 vias by the router's count.
The 2,190 kept clock nets were typed ROUTED again (``ECO: 2190 kept nets
typed ROUTED again``); the 2,092 port buffers were already on the supplies.
The flow's final report and GDS followed. Netlist MD5
67082fc0a1cf44a1b6f84513ec47a70e.

Fresh read
----------

The route gate's sessions on the final database and its extraction, one mode
and corner a session, with the sign-off SDC (the commands of
``top-eco-check``, here with hold lists into ``build/rbd_top/eco_lists_eco3``
for a next round), setup and hold in ps::

                 round 1 (run rbd_top_eco_route)    round 2 (this run)
    func  SS     setup -44.8   hold  -0.8          setup -46.1   hold +14.4
    func  FF     setup +102.0  hold -29.9          setup +111.1  hold -14.5
    bist  SS     setup -44.8   hold  -0.8          setup -46.1   hold +14.4
    shift SS     setup +580.6  hold  -0.8          setup +555.6  hold +13.2
    shift FF     setup +697.4  hold -31.6          setup +676.4  hold -14.5

    func SS setup TNS -1.29 ns -> -1.57 ns; FF hold endpoints under 0 ps
    283 -> 18 (func), 322 -> 18 (shift)

Hold closed by about half: the clock wires stayed where round 1 had them,
and 888 endpoints took delay. Setup did not close. The worst setup path now
runs inside the re-entry key's quantizer (``out_valid`` into
``out_ray[215]``, -46.1 ps): it launches on the late branch at 661.4 ps and
captures on the other at 506.4 ps (155 ps of skew), and its data path went
through nets that the whole signal route laid again with 26 to 29 fF (an
OR3x4 at 153 ps). The ECO's own estimate after its hold buffers was -7.49
ps on round 1's extraction: keeping the clock wires removed the clock's
share of the route's change, but the signal nets' share is still there.
The hold left is on endpoints whose delay the setup cap limited (the spill
queue's ``stored`` registers, -14.5 ps at FF).

What next
---------

- A third round that keeps every untouched net's wires (variant ``eco3``,
  ``make -f flow/flow.mk top-eco-3``, ``RBD_ECO_KEEP_CLOCK=all`` with a 1 um
  halo), so that the repairs land on the wires they were sized on. Its hold
  lists are the fresh read above; its trial is run ``rbd_top_eco3``
  (``runs/rbd_top_eco3.rst``), which did not finish in the session.
- The late main branch (``clkbuf_1_0_0`` into ``clkbuf_1_0_1``, 44 fF on a
  201 um net) is the cause of both the worst setup and the worst hold paths
  of both rounds; a threshold swap of its first buffer gained about 10 ps.
  A repeater on that net or a stronger first buffer changes its wires, and
  was left for a round that reroutes it on purpose.

Sign-off of round 2's layout
----------------------------

Whole ``signoff run signoff/rbd_top.toml --record`` from a clean clone of
commit 4b0d317 (where ``top_layout`` named ``eco2``) with the build folder
linked into the clone, 10 jobs, 4,033 s. Verdict **SIGNOFF FAIL**: 24
checks pass; routing and lvs fail; slack, clocks and electrical are open::

    FAIL  lvs         2 shorts: clknet_leaf_392_clock_spine_root_out to the
                      hold delay net in front of u_bin_table.credit_state[380]/SI,
                      on M2 at (224.127, 52.155) um; a crossbar skid's leaf
                      clock net (g_input[4].u_skid.g_entry[2].entry_clk) to the
                      hold delay net in front of g_entry[0].stored[103]/D, on M2
                      at (181.881, 219.735) um
    FAIL  routing     the same two shorts (rules/Short/M2)
    OPEN  slack       setup -46.1 ps at SS in func and bist (93 of 35,392
                      endpoints, TNS -1.568 ns; the re-entry key's quantizer);
                      hold -14.5 ps at FF in func, bist and shift (18 endpoints;
                      the spill queue's stored registers); TT and SS hold pass
    OPEN  electrical  slew over 320 ps on 15 pins at SS (365.8 ps worst,
                      place33366/A); TT and FF pass
    OPEN  clocks      port register skew 67.7 ps at SS (131 of 612), 58.5 ps at
                      TT, 55.8 ps at FF, against 45.45 ps; clock pin slew passes
    PASS  drc (0 violations on 297 windows), levels, power (217.8 mW), ir,
          equiv, gatesim, crossings, constrained, exceptions, sdc, macros,
          grid, corners, parasitics and the others

Against round 1's run (commit ec74e4e): hold at FF -29.9 -> -14.5 ps (283 ->
18 endpoints), TT hold -19.2 ps -> pass, slew pins at SS 47 -> 15, port
register skew 81.65 -> 67.7 ps, clock slew 110.6 ps -> pass; setup -44.8 ->
-46.1 ps; and two shorts where round 1 had none. The figures were recorded in
the clone's ``runs/signoff.csv``; they are not entered in the repository's
copy, which keeps the delivered layout's run.

The shorts: both hold buffers sit in rows that a kept clock leaf net crosses
on M2 right over their pins, and the detailed router, which neither moves
nor rips up a FIXED wire, reported no violation. signoff's drc sample did
not cover them. A probe of the final database found 402 of the 2,204 clock
nets with M1 or M2 wire within 0.1 um of a cell that an ECO round placed,
both shorted nets among them. ``eco_route.tcl`` now routes again every kept
wire that runs over a cell that the round placed or moved or that an
earlier round placed (``rbd_wire_over_cells`` in ``wire_type.tcl``).

With two shorts, round 2's layout is not delivered: the delivered top stays
round 1's (``Makefile`` ``RBD_FINAL_TOP``, ``signoff/rbd_top.toml``
``top_layout``), and round 2 is built by ``make -f flow/flow.mk top-eco-2``.

Own checks on round 2's layout
------------------------------

On the netlist of this run (MD5 67082fc0a1cf44a1b6f84513ec47a70e) with the
delivered slice netlist:

- ``scripts/scan_shift.sh``: SCAN SHIFT PASS, 59 chains, 722 to 737, 43,151
  flops;
- ``make reset-x``: RESET X PASS at both levels;
- ``make scan-isolation``: PASS at both levels (59 scan input loads, 16,627
  scan enable pins);
- ``make flat-timing`` (``scripts/flat_timing.tcl``): FAIL. func and bist SS
  setup -46.1 ps (98 endpoints) and hold -0.4 ps (1); FF hold -16.7 ps (86);
  shift SS hold -78.9 ps (347 endpoints, the slices' event synchronizers,
  232 s); the shift FF session was stopped after 36 minutes in its
  boundary search, as in round 1's run;
- ``make bist-ring-gates``: BIST RING PASS on the slice netlist and on this
  top (16 macros clean and with one stuck-at fault each, ``BIST_CYCLES``
  1,284, self-test fails on macros 0.1 and 2.3).
