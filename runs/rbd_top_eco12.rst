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
