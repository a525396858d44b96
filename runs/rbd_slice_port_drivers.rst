Slice with its output drivers beside their pins
===============================================

Run ``rbd_slice_port_drivers`` builds the slice of the repaired RTL (commit
6cb74d0) again, from synthesis, with one change to the flow: after detailed
placement every output pin's driver is moved beside its pin
(``flow/rbd_slice/place_post.tcl``). The build folder had lost every earlier
layout, so every stage ran: ``make -f flow/flow.mk slice-eco NUM_CORES=8``,
then ``slice-views RBD_VIEW_SOURCE=eco``, build folder ``build/rbd_slice``.
Outline, floorplan and the other flow settings are those of run
``rbd_slice_repairs``.

Why the drivers move
--------------------

The top reads the slice through its Liberty view, written by
``write_timing_model`` (``flow/scripts/abstract.tcl``). The view's
clock-to-output arc is the arrival at the output pin with the slice's own load,
plus the driver cell's own delay table over the load outside. The wire between
the driver and the pin is therefore counted with the slice's load only: outside,
the driver works into the top's wire through that wire's resistance, and the
view leaves that term out. On the placement that run ``rbd_slice_repairs``
shared with this run (the same synthesis and global placement), scan_out[7]'s
driver (a BUFx3 placed by repair) stood 110.2 um from its pin and scan_out[6]'s
132.0 um; the worst ordinary output buffers stood 96 um from theirs. Flat
timing of the delivered top read ``scan_out[34]``, which is slice 3's
``scan_out[7]``, at -41.7 ps, and ``scan_out[16]``, slice 1's ``scan_out[7]``,
at -0.4 ps, where the top's own timing through the view passed them (run
``rbd_top_repairs_eco``).

The hook moves each output's buffer (every output is driven by a buffer of its
own with the pin as its only load; the hook stops otherwise) to the pin and
legalizes: 554 drivers moved, the farthest 131.9 um, and each at most 0.6 um
from its pin after legalization. The long wire then lies ahead of the driver,
inside the view's arcs.

The view check
--------------

``scripts/view_check.tcl`` puts the same load (30 fF) on every output in two
sessions of one corner: the slice itself (its database, the SDC without
drivers, derates lifted as the view writer lifts them) and the view that it
writes, inside a wrapper with ideal wires. It fails where the view's arrival is
more than 5 ps earlier than the slice's. Readings, slow corner (view minus
slice, a negative figure is a view later than the slice)::

    placement before the move (placement estimate, ideal clocks)
        FAIL, 7 outputs over 5 ps: scan_out[6] 45.4 ps early, scan_out[7] 31.9 ps,
        clu_pkt_last 15.1 ps, clu_pkt_first 14.6 ps
    this run's placement (make view-check-placed)
        PASS, every output 9.3 to 13.5 ps late
    self test: scan_out[7]'s driver moved 110 um (make view-check-selftest)
        FAIL on scan_out[7], 21.4 ps early, as it must
    this run's ECO slice, extracted, propagated clocks (make view-check)
        PASS at SS and at FF: 553 outputs, the view within 0.2 ps of the slice,
        never earlier

(one output has no clocked path in either session). The check covers the setup
side of the output arcs only: the view writer takes the latest arrival for
every corner's view, so a view that is late is optimistic for hold at the top;
flat timing remains the check of both.

Tree stage
----------

With the new placement the tree builder hung the read clock gates of banks 2
and 3 on one delay buffer (``delaybuf_0_core_clk``). ``cts_post.tcl`` moves
each read gate onto its macro's clock net and stopped on the delay net left
without a load (first attempt, 13 minutes lost); it now removes such a buffer
with its net, and any buffer before it that drove nothing else.

Flow figures
------------

Synthesis gave 32,080 cells. The global route stage (its repair included) took
17 minutes and the detailed route 69 minutes at 8 threads beside a trial top
run (27.5 minutes in run ``rbd_slice_repairs``); it ended with no violation,
326,887 um of wire and 408,333 vias. The ECO round read the routed slice at
+17.21 ps setup and -5.63 ps hold, moved three chain-end registers one clock
level up, put 12 shift-hold buffers in front of six endpoints
(``g_bank[3].u_bank.read_data[254]`` SI at -9.3 ps the worst), and ended at
+30.00 ps setup and +10.00 ps hold in its own reading after its routes
(0 violations, 326,893 um).

On the extracted ECO slice at SS, the 6,177 ``core_clk`` registers have a mean
arrival of 270.8 ps (mean of the early and late rising arrival); the top's
balance now takes 271 ps (``RBD_SLICE_INSERTION_PS``, 275 before).

A second ECO round
------------------

The first ECO round's sign-off (``signoff run --record`` on a clean clone of
commit 9cd1f1c) failed slack on one endpoint: hold in shift at FF on
``u_intake.u_skid.spare[239]``'s D, -0.004 ps, listed at +0.2 ps by the round's
shift-hold reading and moved by its own repairs and routes; it was stopped. The
round now mends every endpoint listed under 2 ps (``eco.tcl``,
``shift_listed_ps``), and ran again from the routed base: 20 shift-hold buffers
on 14 endpoints (eight more than the first round, each listed between +0.1 and
+1.9 ps, one buffer each), routed with no violation. The first round's
databases are kept outside the build folder's results.

Sign-off
--------

``signoff run signoff/rbd_slice.toml -j 4 --record --out build/signoff/rbd_slice``
on a clean clone of commit 823fe3a with the build folder linked in (about 50
minutes, beside the top's run and a trial)::

    SIGNOFF PASS rbd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from that run: setup +17.5 ps at SS (func and bist), hold +1.5 ps
(shift, FF; func FF +5.4 ps), IR drop 0.32% (2.24 mV), power 43.9 mW on the
workload at TT, cell area 5,330.6 um2, 32,076 cells at synthesis, 326,836 um of
wire; the bench 16 of 16 (3.953 rays a cycle, ``BIST_CYCLES`` 1,284), gatesim 24
of 24, mutants, coverage, equivalence, DRC and LVS pass. ``runs/signoff.csv``
holds the recorded figures. The release run (``--release``) has not been made,
and the slice's own checks (scan shift, four-state reset, scan isolation, ring
BIST on gates, bank capture) have not run on this netlist.

The layout check's macro path part, read on this ECO slice
(``scripts/check_layout.tcl``), is worse than on the slice of run
``rbd_slice_repairs``: 28.7 ps into bank macro 0 and 37.9 ps into bank macro 2
against 45 ps (both from ``g_bank[1].u_bank.bist_select``), where that slice
read 37.4 ps into bank 0 alone; banks 1 and 3 (60.2, 93.4 ps) and every path
out of a macro pass. Utilization 53.61% against 54%, SLVT share 5.80%.
