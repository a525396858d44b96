Slice with bank clock buffers and a fanout bound
================================================

The slice of run ``rbd_slice_outline`` was taken again from its placed
database (``3_place.odb``, same outline, floorplan and placement) through the
tree, global and detailed route, its ECO round and its views, with the fixes
that the outline run's three misses called for (build folder
``build/rbd_slice``, 8 threads to the route, 6 in the ECO round; the outline
run's folder was kept as ``build/rbd_slice_outline``). Commands:
``make -f flow/flow.mk slice-final slice-eco slice-views RBD_VIEW_SOURCE=eco``
(the tree-to-final steps through ORFS's own ``do-*`` targets, the ECO round
four times, as below).

Causes and fixes
----------------

- Clock slew (402 ps at bank 2's read clock gate) and port skew (114.6 ps on
  bank 2's read registers): after the tree, each bank's macro clock pin was
  hung on its write-data gate's clock net, so a bank pair's two macros and
  four gates shared one leaf net across the slice's width. ``cts_post.tcl``
  now gives each bank's macro and two gates a BUFx12 of their own at the
  middle of the three pins (4 buffers).
- Setup -42.3 ps from ``xbar_tx_ready`` into the transmit skid: the skid's
  256-bit load enable left the flow on three BUFx24 nets of about 90 loads
  each, and detailed routing took the rest. ``cts_post.tcl`` bounds fanout at
  32 before the tree stage's repair, which split 321 nets with 541 buffers
  (+0.3% area); the bound is written into the stage's SDC, so global route
  keeps it.
- Shift output hold -15.0 ps at FF on ``scan_out[8]``: no func repair sees
  it. ``flow/scripts/eco_shift_list.tcl`` reads shift hold one corner a
  session on the routed slice and lists the endpoints under 10 ps; the ECO
  puts BUFx2 delay steps in front of the failing ones before its func repairs.
  With the scan enable's constant on the scan flops' SE pins and test_mode
  free (``flow/scripts/shift_case.tcl``), so that the clock gates pass the
  clock while the SDC picks its reference pins, this read gives the -15.0 ps
  that signoff gave on the outline run's ECO database; with the constants on
  the ports it gave +6.0 ps.

Flow figures
------------

The tree stage's repair read setup +11.0 ps (margin 30 ps) and put in 1,766
hold buffers; global route read +19.2 ps. Detailed route took 29 min 43 s
(16.7 GB) and ended with no violations. The bank buffers' names kept the
escaped brackets of the bank instances, which the final report's SPEF reader
rejected (STA-1670); they were renamed in ``5_route.odb`` (backslashes
dropped, nothing else changed) and ``cts_post.tcl`` now builds the names
without them.

The ECO round's first read of the routed slice (extracted parasitics, fresh
SDC) gave setup +7.6 ps and hold -11.4 ps in func, against -29.8 ps setup at
the outline run. The shift read listed one endpoint below 0, ``scan_out[8]``
at -8.7 ps at FF (worst at SS +3.2 ps).

The whole ``signoff run signoff/rbd_slice.toml --record`` was run after each
ECO round (clean clone of the commit, 4 or 5 jobs, about 21 minutes each).

The first ECO round's signoff passed slack and electrical and kept port skew open: 63.7 ps at SS (bound
45.5 ps) on bank 2's ``input_data[12]``, the head of chain 7, which sits
behind the write-data gate one leaf level below the register tree and now
also behind the bank buffer. The ECO's port register section named two bank 3
registers of an earlier stitch; it now finds every chain end from the scan
ports and hangs those behind a write-data gate one level up (bank 0's
``input_data[36]``, bank 2's ``input_data[12]`` and ``input_data[21]``). The
second round read +9.1 ps setup and +4.6 ps hold first, repaired 380 setup
endpoints by sizing and 10 hold endpoints, put two delay steps on
``scan_out[8]``, and ended at +6.6 ps setup and +10.0 ps hold in its own
read. Its incremental route ended with no violations at the first attempt
(no DRT-1231). Its signoff passed port skew (worst 36.9 ps at SS, on bank 1's
``read_data[252]``) but failed the clock slew bound at TT: 65.1 ps against
60 ps on ``input_data[12]``, which lies 62 um south of its new clock net's
driver, so that the net's long wire now ends on its clock pin.

The third round gave that register a BUFx4 of its own beside it on the same
net. Slew fell to 45.7 ps at TT (worst pin), but the buffer, fed through the
long wire, put the register 65.1 ps after the mean at SS, later than on its
leaf. A trial on that database (placement estimates on the changed nets)
compared the choices: the register straight on the net read 25 ps earlier
than with the buffer at 68 ps of slew at SS, a buffer beside the net's driver
9 to 21 ps later than the buffer beside the register, and the net's driver
made a BUFx24 with the register on the net 5 ps earlier at 57 ps of slew. The
fourth round does the last.

Signoff
-------

The fourth round's whole ``signoff run signoff/rbd_slice.toml --record``
(clean clone of the commit that carries this round's ECO script, with the slice's pending rows removed, 6 jobs,
build folder ``build/signoff/rbd_slice``) ends **SIGNOFF PASS**: 28 checks
pass, the die-area goal among them (21,678 um2 against 21,700 um2)::

    SIGNOFF PASS rbd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from that run: setup slack +15.4 ps at SS (func and bist; +71.6 ps on
output paths), hold slack +1.2 ps at FF (``xbar_rx`` skid into bank 2's
``input_data[204]``), shift output hold +11.8 ps at FF; port skew 37.1 ps at
SS against 45.5 ps; clock slew 54.6 ps at TT against 60 ps, on
``input_data[12]``; IR drop 0.40% on VDD and 0.45% on VSS against 0.8%;
power 43.7 mW; cell area 5,309.6 um2 and 29,535 cells (buffers and ties
aside) against 72,000; mutants 30 of 30 and 19 of 20 in control logic;
line coverage 100%; drc (258 rules) and lvs clean. With the four banks
(6,224.4 um2) the cells take about 11,534 um2 of the outline, 53.2%; the own
layout check, which reads both levels, was not run, since the top on this
slice is not routed. The first three rounds' signoff runs, on the same
outline, ended SIGNOFF FAIL as described above.

Release run
-----------

``signoff run signoff/rbd_slice.toml --release`` on the delivered slice,
from a clean clone of commit 2e45d8a with the build folder linked in under
the clone's root (8 jobs, ``build/signoff/rbd_slice``), ends **SIGNOFF
PASS**: 29 checks pass, record among them (the run's figures lie within 2%
of ``runs/signoff.csv``)::

    SIGNOFF PASS rbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the recorded ones: setup +15.4 ps, hold +1.2 ps, power
43.7 mW, die area 21,678 um2. An earlier release run from a clone that named
the build folder with ``-D build=`` (commit ec74e4e, folder
``build/signoff/rbd_slice_release``) also passed, but like the recorded run
it held no digest of the slice GDS among its inputs, since the GDS lay
outside the clone; the top's levels check reads that digest (run
``rbd_top_eco_route``). This run's report holds it.
