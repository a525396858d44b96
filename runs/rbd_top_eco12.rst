Top ECO round 12: hold trials kept through the setup step (the delivered top)
============================================================================

Run ``rbd_top_eco12`` is the twelfth ECO round (variant ``eco12``, ``make -f
flow/flow.mk top-eco-12 RBD_VIEW_SOURCE=eco``, 8 threads), on round 11's
layout (run ``rbd_top_eco11``). Threshold-voltage swaps only; its layout is
the delivered top from commit 7ea003b on.

Cause
-----

Round 11 brought every port register inside 45.45 ps of the mean at SS, TT
and FF, but ended at hold -1.32 ps at FF on the bin table's
``return_bin[7]``, fed from a slice pin through one buffer at R. Its hold
trial (the flop L to R) was kept with setup room; the setup step that follows
it swapped the same flop back to L, since the flop launches a path under the
setup margin; the last trial, with no room, was then undone at setup
-3.36 ps. Round 9 had shown the same pull between the two steps.

Change
------

``RBD_SWAP_TRIAL_FREEZE=1`` (``eco_swap.tcl``): a cell that a hold trial keeps
slower is left out of the setup step's candidates afterwards, so the setup
step mends the path that the slower flop launches with other cells. Then
round 9's steps and trials, and the skew report.

ECO stage
---------

::

    start          setup +1.82 ps, hold -1.32 ps (round 11's layout read in
                   the two-corner session)
    setup step     71 cells faster; setup +1.82 ps
    hold step      4 cells slower
    hold trial     return_bin[7] flop L to R kept with room: -1.32 to +3.97 ps
    setup step     9 and 3 cells faster, the flop left at R: +1.82 ps
    hold step      4 cells slower
    trials         none needed
    end            setup +1.82 ps, hold +1.70 ps, TNS 0; 76 cells swapped
    skew           0 of 614 port registers beyond 45.45 ps: slow -24.9 to
                   +37.8 ps, fast -38.3 to +44.9 ps

Fresh read
----------

``make -f flow/flow.mk top-eco-check RBD_ECO_CHECK_VARIANT=eco12``::

    func  SS  setup   1.4 ps   hold   3.9 ps   PASS
    func  FF  setup 120.4 ps   hold   1.7 ps   PASS
    bist  SS  setup   1.4 ps   hold   3.9 ps   PASS
    bist  FF  setup 120.4 ps   hold   1.7 ps   PASS
    shift SS  setup 555.6 ps   hold   3.9 ps   PASS
    shift FF  setup 676.4 ps   hold   1.7 ps   PASS

Port register skew, read one corner a session with the SDC helper's
latencies of every core_clk register: SS 37.8 ps, TT 37.6 ps, FF 44.9 ps
against 45.45 ps, none over (earliest -24.9, -33.2 and -38.3 ps).

Signoff
-------

Whole ``signoff run signoff/rbd_top.toml -j 6 --record`` on a clean clone of
commit 7ea003b (build folder linked in), 4,453 s: **SIGNOFF PASS rbd_top: 29
passed**; not applicable: frozen, antenna, rebuilt, faults, record.

=================================  =========================================
Check                              Round 12 (round 10 in brackets)
=================================  =========================================
slack                              pass: setup +1.4 ps at SS (+6.7), +91.2
                                   ps at TT, +120.4 ps at FF; hold +1.7 ps at
                                   FF in every mode (+1.8), +8.3 ps at TT,
                                   +3.9 ps at SS
clocks                             pass, 21 of 21: port register skew 37.8
                                   ps at SS, 37.6 ps at TT, 44.9 ps at FF
                                   (43.6, 49.3, 53.0), 0 of 612 over; clock
                                   pin slew 52.2 ps at TT
electrical                         pass, 19 of 19 (worst slew 319.2 ps
                                   against 320 ps at SS)
lvs, drc, routing, equiv, rtl      pass (drc 0)
power                              217.9 mW, 174.6 mW in the four slices
ir                                 1.495% (VDD)
=================================  =========================================

Then ``signoff run signoff/rbd_top.toml -j 6 --release`` on the same clone,
4,403 s: **SIGNOFF PASS rbd_top: 30 passed** (record among them: 21 of 21
figures equal to runs/signoff.csv); not applicable: frozen, antenna,
rebuilt, faults.

Own checks and views
--------------------

At commit 7ea003b on round 12: scan isolation (5 s), four-state reset (89 s),
scan shift through 59 chains (602 s), the ring-driven BIST at gates at both
levels (758 s) and the IR sum (1.943% against 3%) pass. Flat timing fails
(1,172 s): func and bist SS setup -25.9 ps (12 endpoints, the spill
write-data outputs) and hold -7.1 ps (2), FF hold -6.7 ps (23), shift SS
hold -78.9 ps (346), shift FF hold -16.8 ps (171). The layout check fails
with 24 faults: bank macro paths 1 and 3 (38.9 and 32.1 ps against 45 ps)
and cross-level port register skew (crossbar links 94.3 to 157.9 ps against
91 ps and cluster links 48.0 to 59.0 ps against 45 ps at SS; crossbar links
93.0 to 115.3 ps at FF). Both stay in signoff/pending with their causes.

The top's hand-off views were written from round 12 (514 s at two threads);
LEF, GDS and SDC checks pass, the Liberty check misses ``scan_out[40]`` by
5.5, 6.0 and 6.4 ps at SS, TT and FF as on rounds 4 and 9, and ``make
handoff-selftest`` passes.

CI: a clean clone of commit 7ea003b passed ``bash .ci/run`` with HOME unset,
all five sequences, in 1,028 s.

Rounds 9 to 12
--------------

=======  ============  ============  ====================  ========
Round    Setup SS      Hold FF       Port skew SS/TT/FF    Swaps
=======  ============  ============  ====================  ========
9        +6.7 ps       +0.5 ps       59.9/55.0/55.8 ps     8
10       +6.7 ps       +1.8 ps       43.6/49.3/53.0 ps     286
11       +1.4 ps       -1.3 ps       37.8/37.6/44.9 ps     255
12       +1.4 ps       +1.7 ps       37.8/37.6/44.9 ps     76
=======  ============  ============  ====================  ========

Rounds 9 and 10 from signoff runs, 11 and 12 from fresh reads and the skew
probe. The final report's extraction and netlist of every round equal round
4's, threshold suffix aside.

The margin left is thin: 1.4 ps of setup at SS (an input path from the spill
read port into ``reentry_data[78]``) and 0.55 ps of port skew at FF
(``lane_data[143]``, under a clock gate whose last wire is about 84 um
long). Any later change to the spine's clock tree or to the slices' views
has to read both again.
