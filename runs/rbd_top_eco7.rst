Top ECO round 7: threshold swaps on round 6, capturing cells included
=====================================================================

Run ``rbd_top_eco7`` is the seventh ECO round (variant ``eco7``, ``make -f
flow/flow.mk top-eco-7``, ``eco_swap.tcl`` at commit 7629810, 3 threads),
on round 6's layout (run ``rbd_top_eco6``). No wire changes.

Cause
-----

Round 6's stage ended at setup -5.24 ps and hold -8.36 ps with each of its
three hold passes still gaining about 2 ps on the spill queue's last
endpoints, and its worst setup endpoints ended on cells that its setup step
did not consider: the re-entry key's clock gate (ICGx1 at R, whose enable
is the endpoint) and two crossbar spill request registers at L.

Change
------

- ``RBD_SWAP_SETUP_ENDPOINT=1``: the capturing register or clock gate of
  each failing setup path is a candidate as well (a faster one needs less
  setup time);
- up to eight setup passes and eight hold passes.

ECO stage
---------

In the session (func, SS and FF, round 6's extraction)::

    start                setup -5.24 ps    hold -8.36 ps
    port register skew   no leaf left to swap that narrows the spread (80.1 ps
                         in the session), pass undone
    setup, 3 passes      42, 12, 7 cells faster: -1.76, -1.57, -1.57 ps
    slew                 0 pins over the limit
    hold, 5 passes       42, 3, 2, 1, 0 cells slower: -5.93, -4.15 ps
    end                  setup -1.57 ps, hold -4.15 ps; 98 cells swapped

Left: setup on the crossbar's ``spill_request[1]`` (-1.57 ps), whose path
cells, launching flop and capturing flop are all SL; hold on the bin
table's ``return_bin[7]`` (-4.15 ps), fed from ``u_slice1/xbar_credit_bin[2]``
through one buffer (BUFx3 at R), whose setup slack is 653.6 ps (a probe of
the stage's database, ``report_checks`` on both paths).

Fresh read
----------

``make -f flow/flow.mk top-eco-check RBD_ECO_CHECK_VARIANT=eco7``::

    func  SS  setup  -1.6 ps   hold  12.3 ps
    func  FF  setup 115.9 ps   hold  -4.2 ps
    bist  SS  setup  -1.6 ps   hold  12.3 ps
    bist  FF  setup 115.9 ps   hold  -4.2 ps
    shift SS  setup 555.6 ps   hold  12.3 ps
    shift FF  setup 676.4 ps   hold  -4.2 ps

The extraction is round 6's (no wire changed). Round 8 (run
``rbd_top_eco8``) goes on from this layout.
