========================
Sukabumi-RBD integration
========================

``rbd_top`` is a hard block that distributes the secondary rays of one group
of four ray-tracing clusters. It contains the spine (``u_spine``) and four
copies of the hardened partition ``rbd_slice``. The west copies are placed
R0 and the east copies MY, so that every slice has its cluster edge on the
die edge and its spine edge toward the spine. The chip places ``rbd_top``.
We also hand over the views of ``rbd_slice``, because the top's views and its
flat timing are built from them.

Floorplan figures
=================

The outline figures below are the only place where this document gives
them. They come from the layouts of runs ``rbd_slice_bank_clocks`` (slice)
and ``rbd_top_eco_route`` (top), as the checks of ``make handoff`` read them
and as the top's abstract gives its pins (see Views). The later ECO rounds,
up to round 12 (run ``rbd_top_eco12``), move no pin, slice or keep-out, and
the LEF and GDS checks of round 12's views pass. These layouts are of the
RTL before commit 6cb74d0. The slice of the repaired RTL (run
``rbd_slice_repairs``) keeps the outline, pins and floorplan. The top of
that RTL (run ``rbd_top_repairs`` and its ECO round ``rep2``, run
``rbd_top_repairs_eco``) is built by the same floorplan scripts on the same
die, and the LEF and GDS checks of its views pass (see Views); the figures
below were not read again from it. The bump
array is what ``flow/rbd_top/pdn.tcl`` derives from the die.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Figure
     - Run
   * - Slice outline
     - 114.048 x 190.08 um
     - ``rbd_slice_bank_clocks``
   * - Die
     - 376.704 x 388.80 um
     - ``rbd_top_eco_route``
   * - Slice origins
     - ``u_slice0`` (6.912, 0) R0, ``u_slice1`` (6.912, 198.72) R0,
       ``u_slice2`` (255.744, 0) MY, ``u_slice3`` (255.744, 198.72) MY, each
       the lower left corner of the copy's box; the port-buffer strips are
       the 6.912 um between the slices and the west and east die edges
     - ``rbd_top_eco_route``
   * - Sensor keep-out
     - x 183.352 to 193.352 um, y 101.64 to 131.64 um
     - ``rbd_top_eco_route``
   * - Cluster pins
     - 525 pins a cluster on the die edge, pin centres at y 57.42 to
       191.292 um for clusters 0 (west) and 2 (east) and y 197.532 to
       331.308 um for clusters 1 (west) and 3 (east)
     - ``rbd_top_eco_route``
   * - South pins
     - 824 pins, every pin but the cluster pins, pin centres at x 121.98
       to 253.2 um
     - ``rbd_top_eco_route``
   * - Bump array
     - 9 x 9 bumps on a 40 um pitch, the south-west bump centred at
       (28.352, 34.4) um
     - ``rbd_top_eco_route``

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/``
from the delivered layouts that ``RBD_FINAL_SLICE`` and ``RBD_FINAL_TOP``
name in the Makefile, and then checks them. ``flow/handoff.mk`` holds the
rules. Every view comes from a committed script, and no view is committed.

.. list-table::
   :header-rows: 1
   :widths: 13 22 15 25 25

   * - View
     - Files
     - Corner or mode
     - Written by
     - Checked by
   * - GDS
     - ``LEVEL.gds``
     -
     - the flow's ``6_final.gds``, copied
     - KLayout in batch (``scripts/handoff_gds_check.py``)
   * - LEF
     - ``LEVEL.lef``
     -
     - ``write_abstract_lef`` (``scripts/handoff_lef.tcl``)
     - against the database (``scripts/handoff_lef_check.tcl``)
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
     - ``write_timing_model``, one corner a session
       (``scripts/handoff_liberty.tcl``)
     - against the level's flat timing
       (``scripts/handoff_liberty_check.tcl``)
   * - Netlist
     - ``LEVEL.v``
     -
     - the flow's ``6_final.v``, copied
     - linked by OpenSTA in the SDC check
   * - SPEF
     - ``LEVEL.spef``
     - one RC corner
     - the flow's ``6_final.spef``, copied
     - read in the top's flat timing of the Liberty check
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc``
     - ``func``, ``bist``, ``shift``
     - ``write_sdc`` (``scripts/handoff_sdc.tcl``)
     - read back by OpenSTA (``scripts/handoff_sdc_check.tcl``)

``manifest.txt`` names the layouts, the commit and the SDCs read, with a
checksum of every file. ``make handoff-selftest`` shows every check failing
on a bad input and on a missing file.

``make handoff RBD_HANDOFF_THREADS=1`` was run at commit ec74e4e on the
delivered layouts (slice: run ``rbd_slice_bank_clocks``, ECO round; top: run
``rbd_top_eco_route``): the slice's views first, then the top's views and
every check in about 20 minutes at one thread beside a sign-off run. The LEF and
GDS checks pass at both levels (the top's GDS holds the merged slice layout,
identical to the slice's, and nothing in the keep-out), the slice's Liberty
passes at SS, TT and FF and the top's at SS (15 judged figures each within
5 ps), and the SDC checks pass in every mode at both levels. The top's
Liberty misses at TT and FF on ``scan_out[40]``, the model's late output
5.7 and 6.0 ps under flat timing (693.2 against 698.9 ps, 568.2 against
574.2 ps), as on the earlier layouts. ``make handoff-selftest`` passed on
these views: every check failed on its bad input and on a missing file.

The views of the repaired RTL were written by ``make handoff`` at commit
ce25d56 from the slice's ECO round (run ``rbd_slice_repairs``) and the top's
ECO round ``rep2`` (run ``rbd_top_repairs_eco``), about 18 minutes at two
threads beside a sign-off run, every check included. LEF and GDS pass at
both levels, the SDC checks pass in every mode at both levels, the slice's
Liberty passes at SS, TT and FF, and the top's passes at SS and TT (at TT
``scan_out[40]``'s late output 4.6 ps under flat timing) and misses at FF on
``scan_out[40]`` alone, the model's late output 5.5 ps under flat timing
(518.1 against 523.6 ps), as on the earlier layouts.

The top's views were written again from ECO round 12 (run
``rbd_top_eco12``, threshold swaps on round 4's layout, no wire changed, the
last signed-off top, of the RTL before commit 6cb74d0) by
make at commit 7ea003b (the ten top views named as targets, 514 s at two
threads), and the checks ran one by one: ``handoff-check-lef`` (4 s),
``handoff-check-gds`` (24 s), ``handoff-check-sdc`` (39 s) and
``handoff-check-liberty`` (277 s). LEF and GDS pass at both levels, the SDC
checks pass in every mode at both levels, the slice's Liberty passes at SS,
TT and FF, and the top's Liberty misses at all three corners on
``scan_out[40]`` alone, the model's late output 5.5, 6.0 and 6.4 ps under
flat timing (865.2 against 870.7 ps, 650.7 against 656.7 ps, 531.3 against
537.7 ps). ``make handoff-selftest`` passed on these views: every check
failed on its bad input and on a missing file.

Before that, the top's views were written from the delivered ECO round 9 (run
``rbd_top_eco9``, threshold swaps on round 4's layout, no wire changed) by
``make handoff-views`` at commit 5909318 (9 minutes at two threads), and the
checks ran one by one with ``make handoff-check-gds handoff-check-liberty``
(330 s) and ``make handoff-check-sdc`` (41 s): LEF and GDS pass at both
levels, the SDC checks pass in every mode at both levels, the slice's
Liberty passes at SS, TT and FF, and the top's Liberty misses at all three
corners on ``scan_out[40]`` alone, the model's late output 5.4, 6.1 and 6.3
ps under flat timing (872.2 against 877.6 ps, 654.6 against 660.7 ps, 533.4
against 539.7 ps). ``make handoff-selftest`` was not run again on these
views.

Before that, the top's views were written from ECO round 4 (run
``rbd_top_eco4``) by ``make handoff`` at commit d5150fa (top views about 9
minutes at two threads; the slice's views were up to date), and the checks
ran with ``make handoff-check-gds handoff-check-liberty handoff-check-sdc``
(339 s): LEF and GDS pass at both levels, the SDC checks pass in every mode
at both levels, the slice's Liberty passes at SS, TT and FF, and the top's
Liberty misses at all three corners on ``scan_out[40]`` alone, the model's
late output 5.5, 6.1 and 6.3 ps under flat timing at SS, TT and FF (879.8
against 885.3 ps, 659.5 against 665.6 ps, 536.3 against 542.6 ps). The make
targets compare dates: after an edit of a flow script, ``make handoff`` in a
build folder that holds the ECO rounds would build those rounds again, and
its check step calls make again, which drops ``-o``; the checks were
therefore called one by one with ``-o`` on the round 2 layout and the ECO
scripts. ``make handoff-selftest`` passed on these views (58 s): every check
failed on its bad input and on a missing file.

The earlier views came from the slice of run ``rbd_slice_eco`` and the top of
run ``rbd_top_third_route``, at commits faf588d and 91617ab.

GDS
---

The top's ``6_final.gds`` already holds the slice. The flow's merge reads the
slice's GDS beside the kit's cells, so we do not merge again. The check reads
both GDS files with KLayout and finds:

- one top cell, ``rbd_top``, spanning exactly the die
- four instances of ``rbd_slice`` with the boxes and orientations that the
  database gives them
- a ``rbd_slice`` cell identical, shape for shape through the hierarchy, to
  ``rbd_slice.gds`` (KLayout's layout comparison)
- no cell and no shape of the front end, M1 to M5 or V0 to V5 inside the
  keep-out

Note that ``fakeram7_64x256`` has no layout in the kit, so the 16 bank cells
are empty in both GDS files. The chip must place the real SRAM layout in
them. The merge also reads every kit cell that the slice uses a second time
from the slice's GDS, so 20,572 shapes of those cells stand twice in
``rbd_top.gds``. The duplicates add no geometry, and the check compares
with them ignored.

LEF
---

Each abstract covers every layer that the level uses with one obstruction
over the die, and gives every port as a pin with its shapes from the
database. In the top's abstract the keep-out is cut out of the M1 to M5
obstructions and of the implant layers, so that the chip can place the
sensors there and route to them. The check compares the outline, every pin's
direction, use and shapes with the database, and the area that each cut
metal layer covers with the die less the keep-out. Both abstracts pass.

The slice's supply pins include its M6 straps across the whole slice, where
the top's M7 straps land. The top's supply pins are only short stubs at its
edges, on M1, M2, M6 and M8. The top takes its supply from the bumps on its
M9 straps (see Power), and these straps are not pins of the abstract.

Liberty
-------

Each corner is written in an OpenROAD session of its own, from the routed
database with its SPEF and propagated clocks. With several corners loaded,
every view got the slow clock-to-output. The SDCs are read without their
driving cells, because the model would count the clock port's driver into
every arc. The slice's SDC drops them under ``RBD_ABSTRACT``, and the top's
has no such switch, so ``set_driving_cell`` is made a no-op while it is
read. The slice's views are written with its test controls free, so that
they serve every mode at the top. The top's are written in its SDC's
default mode, which held ``test_mode`` at 0 and left ``scan_en`` free at
commit faf588d. Later commits make that default ``func``, where the scan
inputs have no path and so no arc. The slice views of this run are identical
to those that the top was built and signed off with, apart from the library
name.

``write_timing_model`` leaves the derates out of the model: the slice's SS
model written with the derates removed is the same file. The check
therefore times each level's routed netlist (with its SPEF, and at the top
the slice's Liberty) and the level's Liberty in a wrapper, at each corner,
on ten ports a level.
It takes each output's latest and earliest arrival and each input's latest
and earliest allowed arrival, all from the clock edge at the clock port,
once under the SDC's derates and once without them. It judges the nominal
figures to 5 ps, except the earliest output arrival, which the model cannot
hold: it has one clock-to-output arc an edge, the latest. The top at SS
(run above):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Port, figure
     - Flat, nominal (ps)
     - Model, nominal (ps)
     - Flat, derated (ps)
     - Model, derated (ps)
     - Judged
   * - ``clu0_ray_ready``, latest arrival
     - 664.2
     - 664.2
     - 697.4
     - 697.4
     - yes
   * - ``spill_awvalid``, latest arrival
     - 827.7
     - 827.4
     - 869.1
     - 868.7
     - yes
   * - ``spill_awvalid``, earliest arrival
     - 796.7
     - 824.0
     - 756.9
     - 782.8
     - no
   * - ``spill_awready``, latest allowed
     - 1,292.0
     - 1,292.0
     - 1,253.1
     - 1,292.0
     - yes
   * - ``ring_in_valid``, latest allowed
     - 4,989.2
     - 4,989.2
     - 4,937.3
     - 4,989.2
     - yes
   * - ``scan_out[40]``, latest arrival
     - 789.0
     - 784.7
     - 828.5
     - 824.0
     - yes

We draw three rules for the chip from these figures:

- Clock-to-output arcs come out right under the chip's own derates, because
  the derates act on the model's delay arcs.
- Setup and hold constraints at the inputs carry no derate. Under 5%
  derates the model allows up to 52 ps more at SS than the flat top
  (``ring_in_valid``), and 39 ps on the spill inputs.
- The earliest clock-to-output is up to 27 ps later in the model at SS
  (``spill_awvalid``, ``ring_out_valid``), so hold at the chip's receivers is
  optimistic by as much.

The chip should therefore time the block flat, or add these margins. The
top's check fails at TT and FF on one port: the model gives ``scan_out[40]``
5.2 ps (TT) and 6.1 ps (FF) earlier than the flat top, and 4.3 ps at SS. Its
output buffer drives about 41 ps of wire to the pin, which the model does
not follow. This stays a listed miss of the check.

The slice's views pass at every corner, within 2.9 ps on the judged
figures. They show the same two gaps on a smaller scale: under the derates
the input constraints are up to 24 ps optimistic at SS (``ring_in_valid``,
``clu_ray_valid``), and the earliest clock-to-output is up to 18 ps late
(``xbar_tx_valid``). The top's own timing and sign-off read these views, so
those gaps are in the top's figures too, and only the flat timing across
both levels (``make flat-timing``) leaves them out.

SPEF
----

The kit has one extraction rule set, so the flow extracts once, and the
same parasitics serve SS, TT and FF. Sign-off extracts afresh with the same
rules. The top's SPEF holds the top level only, with each slice as a cell,
and the 2,092 cluster port nets that abut the slice pins have no top-level
wire.

SDC
---

Each mode's file is the sign-off SDC (``flow/rbd_slice/rbd_slice.sdc``,
``flow/rbd_top/rbd_top.sdc``) read with ``SIGNOFF_MODE`` set on the final
database with its SPEF, at SS and FF together, and written out. Times are in
ps and loads in fF, as in the kit's Liberty. The port delays count from the
mean register clock arrival of the level, as sign-off counts them, so each
names its reference register with ``-reference_pin``. With both corners
loaded, that register is the one nearest the mean at SS and at FF together.
The ``func`` and ``bist`` files hold the same constraints at both levels.
Every file reads back in OpenSTA on its level's netlist without a message.

Netlists
--------

``rbd_top.v`` instantiates ``rbd_slice`` four times as a cell, and
``rbd_slice.v`` holds the slice. Both instantiate ``fakeram7_64x256`` as a
cell. The scan chains are stitched, and ``scan_en`` and ``test_mode`` must
be tied to 0 in functional use.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Port
     - Source
     - Period
     - Notes
   * - ``core_clk``
     - L2 fabric clock
     - 0.909 ns
     - The spill port is synchronous to it. In ``shift`` it is the scan
       clock at 10 ns and also clocks the ring domain.
   * - ``ring_clk``
     - ring master
     - 5.0 ns
     - Asynchronous to ``core_clk``. Not used in ``shift``.

Both clocks must run whenever either reset is asserted. ``test_mode`` is 0
in ``func`` and ``bist``. It is 1 only in ``shift``, where the spine's clock
mux puts ``core_clk`` on the ring domain.

The top's views give the insertion delay from each clock pin to the
block's clock sinks as the Liberty's minimum and maximum clock tree paths
(nominal, rise to fall):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``core_clk`` min (ps)
     - ``core_clk`` max (ps)
     - ``ring_clk`` min (ps)
     - ``ring_clk`` max (ps)
   * - SS
     - 270 to 294
     - 691 to 756
     - 355 to 372
     - 448 to 508
   * - TT
     - 218 to 235
     - 527 to 563
     - 276 to 289
     - 339 to 369
   * - FF
     - 188 to 200
     - 226 to 237
     - 299 to 312
     - 277 to 294

The FF row does not agree with itself (the ``ring_clk`` minimum exceeds its
maximum) nor with the FF clock-to-output arcs, which need about 420 ps to
``clu0_ray_ready``. It should not be used to balance the chip's tree until it
is explained.

The top's external delays (320 ps on the cluster links, 500 ps on the spill
port, 2.0 ns on the ring) count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's launch and capture registers
must therefore see ``core_clk`` within the chip's own skew budget of that
mean arrival.

Resets
======

Both resets are asynchronous and active low, and the block synchronizes
each with two flops in every domain that it resets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``core_rst_n``
     - ``ring_rst_n``
   * - Minimum assertion, with both clocks running
     - 40 ns
     - 40 ns
   * - Logic in reset after assertion
     - 3 or 4 ``core_clk`` edges
     - 3 or 4 ``ring_clk`` edges
   * - Ready after release
     - after the 3rd or 4th ``core_clk`` edge
     - frames from the 4th or 5th ``ring_clk`` edge

The 40 ns hold for each reset alone and for both together. The two resets
need no order, either at assertion or at release. In ``shift`` both are held
inactive. Each reset has a zero input delay from its clock edge and a bound
of one core period to its first synchronizer flop, with no hold check.

- ``core_rst_n`` is the reset of the spill port's AXI4 interface, so the L2
  fabric port that serves the spill port must reset with it.
- The link logic of all four clusters must reset with ``core_rst_n`` (see
  Cluster links).
- A core reset drops every ray that the block holds, those in the L2 spill
  buffer included. The clusters must treat those rays as lost.
- A core reset returns the core copies of the configuration to their reset
  values while the ring registers keep theirs, so the ring master writes
  ``APPLY`` again after every core reset.
- ``ring_rst_n`` alone leaves traffic running under the applied
  configuration.

Ring programming
================

The ring is an 8-bit daisy chain on ``ring_clk`` from ``ring_in`` through the
spine node (node 0), ``u_slice0`` (node 1), ``u_slice1`` (node 2),
``u_slice3`` (node 3) and ``u_slice2`` (node 4) to ``ring_out``. A byte
returns 6 ring cycles after it enters. Frames, register addresses and fields
are defined in the Sukabumi-RBD interface specification (Ring frames, Ring
registers).

Start-up
--------

#. Release both resets and wait until the ring accepts frames.
#. Box: broadcast ``BOX_EXP`` and ``BOX_BASE_X``, ``_Y`` and ``_Z``. Every
   node keeps a copy, the spine's for re-entered rays.
#. Matrix: broadcast ``HASH_ROW`` 0 to 6.
#. Spill region: write ``SPILL_BASE_LO``, ``SPILL_BASE_HI`` and
   ``SPILL_SIZE_LOG2`` (S) in node 0. The region is 2^S entries of 32 bytes
   in L2 and must be reserved for the block. S = 0 turns spilling off, and
   rays then wait for room in their bins.
#. Write ``AGE_LIMIT`` in nodes 1 to 4, and ``BAL_CTRL`` and ``EPOCH_LEN``
   in node 0 where the defaults do not suit.
#. Broadcast ``APPLY``. Each node loads its core copies in one core cycle
   as the frame passes it, in ring order.
#. Start traffic.

Map
---

After a core reset the map is the identity, which at 32 bins a slice sends
hash h to slice h[6:5], local bin h[4:0]. ``APPLY`` never changes it. To
move a hash to another slice, write ``SWAP_REQ`` in node 0 with the two
hashes. One swap runs at a time, one more request is held, and a further one
is dropped, so software waits for the count in ``SWAP_STATUS`` to rise
before the next request. The map and ``SWAP_STATUS`` are read as snapshot
copies: read ``SNAP_COUNT``, write ``SNAPSHOT``, read ``SNAP_COUNT`` until it
has risen, then read ``MAP`` and ``SWAP_STATUS``. Software must time out after
200 ns, since a command written while the other domain is in reset is lost.
``SPILL_BASE`` and ``SPILL_SIZE_LOG2`` may change at an apply only while
``SPILL_FILL`` reads 0.

BIST
----

#. Stop traffic at the clusters and wait until every packet has been taken.
#. Broadcast a write to ``BIST_START``. All four slices start within 3 ring
   cycles of each other.
#. Wait at least 2,000 core cycles (1.82 us), or read ``BIST_STATUS`` of
   nodes 1 to 4 until done is 1.
#. Read ``BIST_STATUS``, ``BIST_BANK`` 0 to 3 and ``BIST_CYCLES`` of each
   slice. A fail bit names a bank, and that bank's ``BIST_BANK`` gives the
   first failing word address.
#. Assert ``core_rst_n`` for at least 40 ns, because BIST overwrites the
   bins. The results stay readable until a ring reset.
#. Broadcast ``APPLY`` and resume traffic.

Spill port
==========

The spill port is an AXI4 master on ``core_clk`` with single 32-byte beats
(write ID 0, read ID 1, length 0, size 5, burst INCR, all strobes). Addresses
are ``SPILL_BASE`` plus 32 times the entry index. The port has no cache,
protection, lock, QoS, region or user signals, and integration ties them at
the fabric. BREADY and RREADY are 1 whenever the core domain is out of
reset. Its inputs and outputs have 500 ps outside the block.

Its reset is ``core_rst_n`` (see Resets). A fabric port that outlived a core
reset would return responses for transactions that the block has forgotten.
AWVALID, WVALID and ARVALID are 0 from the assertion of ``core_rst_n`` until
the release, as AXI4 requires, and BREADY and RREADY from the fifth edge
after assertion. A response other than OKAY is kept as the first error in
``SPILL_ERROR``. It stops re-entry reads and every grant to the port until
the next core reset, and the rays already granted to the port are written
and lost.

Cluster links
=============

Each cluster has a ray link into the block (valid and ready) and a packet
link out of it, on ``core_clk`` with 320 ps outside the block. The block
holds 16 beat credits a cluster after a core reset and spends one a beat.
Each cycle with ``clu<n>_pkt_credit`` at 1 returns one, so the cluster must
buffer 16 beats. Credit pulses while the core is in reset are ignored. The
cluster's packet-link logic must therefore reset with ``core_rst_n``, after
which it holds no beat and owes no credit.

Pins
====

The slice's pins lie on M4 on its two long edges, in the band between its
macro pairs, in name order, so that every bus keeps its bit order. The top's
cluster pins lie exactly over the slice pins that they join, on the same
layer, and the pins of the spill port, ring, scan, clocks and resets alternate
between M5 and M7 along the south edge within the spine. The counts below
are those of the abstracts of the run above.

.. list-table::
   :header-rows: 1
   :widths: 15 40 20 10 15

   * - Level
     - Pins
     - Edge
     - Layer
     - Count
   * - ``rbd_slice``
     - ``clu_*``
     - west (cluster edge)
     - M4
     - 523
   * - ``rbd_slice``
     - ``xbar_*``, ring, scan, ``test_mode``, clocks, resets
     - east (spine edge)
     - M4
     - 577
   * - ``rbd_top``
     - ``clu0_*``, ``clu1_*``
     - west
     - M4
     - 2 x 525
   * - ``rbd_top``
     - ``clu2_*``, ``clu3_*``
     - east
     - M4
     - 2 x 525
   * - ``rbd_top``
     - ``spill_*``, ``ring_*``, ``scan_*``, ``test_mode``, clocks, resets
     - south
     - M5 and M7
     - 412 + 412

Of each cluster's 525 pins, 523 abut its slice. The other two are the
constant slice number in ``clu<n>_pkt_bin[6:5]``, driven by tie cells in the
spine and placed in the channel between the south and north slices. The
cluster ports have no top-level buffer at present, which the port-buffer
strips will change. The chains give 59 ``scan_in`` and 59 ``scan_out`` pins
(9 a slice and 23 in the spine).

Keep-out
========

The chip's droop detector and thermal sensor need a 10 x 30 um keep-out on
the spine's north-south axis, off centre toward the south (see Floorplan
figures). It holds no cell and no M1 to M5 geometry of the block, and the
rows under it are cut so that no tap or filler lands there. Block signals on
M6 and M7 and the M8 and M9 supply mesh pass over it. The chip places the
sensors there and routes to them on M1 to M5. The top's abstract leaves the
keep-out open on those layers, and the GDS check finds nothing there below
M6.

Power
=====

The block expects flip-chip bumps in a VDD and VSS checkerboard on a 40 um
pitch, each with a 16 um pad, over the whole die, with VDD at the south-west
bump. The M9 straps come in pairs on a 20 um pitch, VSS 3.8 um west and VDD
2.2 um east of each bump column's centre, so every pad covers a strap of its
rail. Sign-off feeds each rail at five points along that strap under each of
its pads (``make top-sources``). The chip's own drop above the bumps is not
part of the block's budget.

The static drop is limited to 3% per rail, and the levels' drops add, so the
limit is shared out. Each of the 16 macros counts as 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Level
     - Share
     - At 0.7 V
     - Measured
   * - ``rbd_slice``, from its pins
     - 0.8%
     - 5.6 mV
     - 0.51% (run ``rbd_slice_eco``)
   * - ``rbd_top``, to the slice pins
     - 2.2%
     - 15.4 mV
     - 2.093% (run ``rbd_top_third_route``)
   * - Sum
     - 3.0%
     - 21 mV
     - 2.599% (``scripts/ir_sum.py``)

The block draws 218.3 mW at TT in the sustained workload, 176.2 mW of it in
the four slices (run ``rbd_top_third_route``).

Slice budgets
=============

The slice is hardened once and placed four times, so the top sees it only
through its budgets and views. The figures below are what the slice was
built and signed off against (run ``rbd_slice_eco``).

Port delays
-----------

Every data, valid, credit and flush signal crosses the slice edge from a flop
to a flop. A ready leaves its receiver from a flop and is used by the
sender in the same cycle. Each side of a crossing keeps 40% of the period,
and the wire across the channel and the skew take the other 20%. Every
delay counts from the mean register clock arrival of the slice, and every
minimum is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Interface
     - Clock
     - Outside
     - Derivation
   * - Cluster links, ``clu_*``
     - ``core_clk``
     - 350 ps
     - The top's 320 ps outside, plus one port buffer and a wire of a few
       microns between the top's pin and the slice's (30 ps at SS).
       Loads 4 fF.
   * - Crossbar links, ``xbar_*``
     - ``core_clk``
     - 545 ps
     - 0.6 x 909 ps. Loads 8 fF.
   * - Ring, ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 3.0 ns
     - 0.6 x 5.0 ns. Loads 4 fF.
   * - Scan, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 545 ps; 6.0 ns in ``shift``
     - 0.6 of the period, since the scan pins reach the south edge through
       the spine. ``scan_en`` and ``test_mode`` are held by case analysis
       in every mode.
   * - Resets, ``core_rst_n``, ``ring_rst_n``
     - own domain
     - 0 ps
     - Counted from the clock edge, as at the top, and bounded to 909 ps
       to the first synchronizer flop without clock latency. No hold
       check. The slice of run ``rbd_slice_eco`` was signed off with the
       delay counted from the mean arrival (commit 2e4e518 changed it).

Inputs are driven by BUFx4 at sign-off. Note that the specification's slice
table still gives 340 ps (20 ps of top wire) for the cluster links. The SDC
and sign-off use 350 ps.

Clock latency
-------------

The slice's views give the insertion delay from its clock pins to its
earliest and latest clock sinks (nominal, rise to fall):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``core_clk`` min (ps)
     - ``core_clk`` max (ps)
     - ``ring_clk`` min (ps)
     - ``ring_clk`` max (ps)
   * - SS
     - 107 to 110
     - 327 to 343
     - 114 to 123
     - 128 to 137
   * - TT
     - 84 to 85
     - 257 to 275
     - 88 to 93
     - 99 to 105
   * - FF
     - 71 to 72
     - 216 to 234
     - 73 to 76
     - 83 to 86

The top's tree must therefore deliver ``core_clk`` to each slice pin about
327 ps (SS) ahead of the spine's registers, so that the registers on both
sides of a crossbar link see the same edge. Sign-off holds the registers on
port paths within 45.5 ps of the slice's mean arrival at SS, and the slice
measured 38.3 ps.

Other budgets
-------------

- IR drop: 0.8% of the supply from the slice's pins (see Power).
- Power: 44.0 mW at TT in the sustained workload (run ``rbd_slice_eco``).
- Routing: signals on M2 to M6, rails on M1 and M2, straps on M5 and M6, and
  supply pins on M6, where the top's M7 straps land. The top may cross a
  slice on M7 and above only.
- Pin sides: cluster pins on the outer edge, every other pin on the spine
  edge, all within the middle band. The MY copies face the same way toward
  the spine.

Not done
========

- The top's Liberty misses its check on ``scan_out[40]``: at TT and FF on
  the views of commit ec74e4e (5.7 and 6.0 ps), at SS, TT and FF on
  round 4's views (5.5, 6.1 and 6.3 ps), and at FF on the views of the
  repaired RTL's round ``rep2`` (5.5 ps); its FF clock tree figures are not
  understood.
- ``make handoff`` decides what to rebuild by file dates, so a flow script
  edited after the ECO rounds were built makes it build them again.
- The delivered top (round ``rep2``) passes ``signoff run --record``, but
  its release run has not been made, and flat timing (two scan outputs at
  SS) and the layout check stay open (see the README).
- The Liberty views hold no derate and no earliest clock-to-output (see
  Liberty).
- The Liberty checks cover ten ports a level.
- The GDS has no SRAM layout, and no DRC or LVS was run on the hand-off
  files themselves. They are copies of the layouts that sign-off read.
- The abstracts carry no supply pin on M9.
