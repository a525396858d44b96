Top ECO round 8: trial swaps around the last failing endpoints
==============================================================

Run ``rbd_top_eco8`` is the eighth ECO round (variant ``eco8``, ``make -f
flow/flow.mk top-eco-8``, ``eco_swap.tcl`` at commit b5b621d, 3 threads),
on round 7's layout (run ``rbd_top_eco7``). No wire changes.

Cause
-----

Round 7 left one setup endpoint, the crossbar's ``spill_request[1]``
(-1.57 ps), whose path cells, launching and capturing flops were all SL
already, and one hold endpoint, the bin table's ``return_bin[7]`` (-4.15
ps at FF), fed from a slice pin through a single buffer at R. Neither the
path steps nor the hold steps could move them; only the capturing cell and
the clock drivers of the two registers can.

Change
------

``RBD_SWAP_TRIAL=1``: each endpoint under 0 ps gets trial swaps, one at a
time, of its capturing cell (faster for setup, slower for hold), its
capturing register's clock driver (slower for setup, faster for hold) and
its launching register's clock driver (faster for setup, slower for hold).
A trial is kept only when its endpoint gains and neither the session's
worst setup nor its worst hold slack gets worse (below zero); otherwise it
is swapped back.

ECO stage
---------

In the session (func, SS and FF, round 7's extraction)::

    start          setup -1.57 ps   hold -4.15 ps
    setup step     14 cells faster, no gain
    hold step      3 cells slower, no gain
    trial, setup   spill_request[1]: its clock leaf clkbuf_leaf_327 (BUFx12)
                   L to R, kept: -1.57 to +7.18 ps at the endpoint
    trial, hold    return_bin[7]: the flop L to R gave +1.14 ps there but took
                   the worst setup to -1.18 ps, undone; its clock leaf
                   clkbuf_leaf_27 L to SL, kept: -4.15 to -1.15 ps
    end            setup +6.72 ps, hold -1.15 ps; 13 cells swapped

Fresh read
----------

``make -f flow/flow.mk top-eco-check RBD_ECO_CHECK_VARIANT=eco8``::

    func  SS  setup   6.7 ps   hold  12.3 ps
    func  FF  setup 115.9 ps   hold  -1.2 ps
    bist  SS  setup   6.7 ps   hold  12.3 ps
    bist  FF  setup 115.9 ps   hold  -1.2 ps
    shift SS  setup 555.6 ps   hold  12.3 ps
    shift FF  setup 676.4 ps   hold  -1.2 ps

Round 9 (run ``rbd_top_eco9``) goes on from this layout.
