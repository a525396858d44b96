Top ECO round 9: hold trials with setup room (the delivered top)
================================================================

Run ``rbd_top_eco9`` is the ninth ECO round (variant ``eco9``, ``make -f
flow/flow.mk top-eco-9``, ``eco_swap.tcl`` at commit 0aaa796, 3 threads),
on round 8's layout (run ``rbd_top_eco8``). No wire changes. Its layout is
the delivered top from commit ffde844 on.

Cause
-----

Round 8 ended at setup +6.72 ps and hold -1.15 ps at FF on the bin table's
``return_bin[7]``. Its trial of that flop at R gained hold (+1.14 ps there)
but was undone, since at that moment the worst setup of the session went to
-1.18 ps.

Change
------

``RBD_SWAP_TRIAL_SETUP_ROOM_PS=10``: a first round of hold trials may leave
the worst setup slack down to -10 ps; the setup and hold steps then run
again, and both trials once more without room.

ECO stage
---------

In the session (func, SS and FF, round 8's extraction)::

    start                setup +6.72 ps   hold -1.15 ps
    setup step           6 and 1 cells faster: +7.18 ps
    hold step            4 cells slower (setup 40 to 745 ps there): setup
                         back to +6.72 ps
    hold trial (room)    return_bin[7] flop L to R kept: -1.15 to +4.14 ps
                         at the endpoint; setup +6.72, hold +1.85 ps
    setup step again     5 and 1 cells faster; among them the same flop back
                         to L (it launches a path under the 15 ps margin), so
                         hold -1.15 ps again
    hold step again      3 cells slower
    trials again         return_bin[7] flop L to R kept again: -1.15 to
                         +4.14 ps
    end                  setup +6.72 ps, hold +1.85 ps, TNS 0; 8 cells
                         swapped against round 8

The second setup step undid the hold trial, and the last trial did it
again: the sequence works, but the steps pull against each other on that
one flop. A step that left cells alone which a trial had kept would be
cleaner; it was not written.

Fresh read
----------

``make -f flow/flow.mk top-eco-check RBD_ECO_CHECK_VARIANT=eco9``, the
sign-off SDC per mode, one corner a session, on the final report's
extraction of the saved database::

    func  SS  setup   6.7 ps   hold  12.3 ps   PASS
    func  FF  setup 115.9 ps   hold   1.8 ps   PASS
    bist  SS  setup   6.7 ps   hold  12.3 ps   PASS
    bist  FF  setup 115.9 ps   hold   1.8 ps   PASS
    shift SS  setup 555.6 ps   hold  12.3 ps   PASS
    shift FF  setup 676.4 ps   hold   0.5 ps   PASS

The final report's extraction equals round 4's on every net with the
threshold suffix of the cell names taken off, and so does the netlist
(rounds 6 to 9 changed no wire).

Rounds 6 to 9
-------------

=======  ==============  ==============  ===============  =============
Round    Setup SS        Hold FF         Cells swapped    Run
=======  ==============  ==============  ===============  =============
4        -46.1 ps        -14.5 ps        --               signoff run
6        -5.2 ps         -8.4 ps         753              fresh read
7        -1.6 ps         -4.2 ps         98               fresh read
8        +6.7 ps         -1.2 ps         13               fresh read
9        +6.7 ps         +1.8 ps         8                fresh read
=======  ==============  ==============  ===============  =============

Signoff
-------

Whole ``signoff run signoff/rbd_top.toml -j 10 --record`` on a clean clone
of commit 5909318 (the build folder linked in): **SIGNOFF OPEN**, 28 checks
pass, none fails, open: clocks. A first whole run on commit ffde844 was
stopped after its timing groups, since nothing failed under the pending
rows of slack and electrical and they had to go (commit 5909318).

=================================  =========================================
Check                              Round 9 (round 4 in brackets)
=================================  =========================================
slack                              pass: setup +6.7 ps at SS (-46.1), hold
                                   +0.5 ps at FF in shift, +1.8 ps in func and
                                   bist (-14.5); TT hold +8.3 ps (shift)
electrical                         pass: 19 of 19 items (15 pins over 320 ps
                                   at SS)
clocks                             open: port register skew 59.9 ps at SS,
                                   55.0 ps at TT, 55.8 ps at FF against 45.45
                                   (67.7, 58.5, 55.8); clock pin slew 52.2 ps
                                   at TT
lvs, drc, routing, equiv, rtl      pass (drc 0)
power                              217.9 mW (217.8)
ir                                 1.495% (1.495%)
=================================  =========================================

Own checks on round 9 (``make`` targets at commit 5909318): scan isolation, four-state reset (0 of 14 control outputs
unknown), scan shift (59 chains, 43,151 flops, 549 s), ring-driven BIST at
gates at both levels (``BIST_CYCLES`` 1,284, each macro's fault found, the
self-test failing) and the IR sum (1.943% against 3%) pass; flat timing
(1,136 s) and the layout check (24 faults) fail, as signoff/pending says.

Release run
-----------

``signoff run signoff/rbd_top.toml -j 8 --release`` on a clean clone of
commit cbc9fe4, beside CI, was stopped by its process id after 3,160 s for
the session's time, before its drc and record checks: 25 checks had passed
(slack, electrical, lvs and routing among them) and clocks had failed (a
release admits no open row). It gave no verdict.
