Top ECO round 11: the last port registers beyond the bound at TT and FF
=======================================================================

Run ``rbd_top_eco11`` is the eleventh ECO round (variant ``eco11``, ``make -f
flow/flow.mk top-eco-11 RBD_VIEW_SOURCE=eco``, 8 threads), on round 10's
layout (run ``rbd_top_eco10``). Threshold-voltage swaps only.

Cause
-----

Round 10 passed signoff's port register skew at SS (43.6 ps against 45.45)
but not at TT (49.3 ps, 1 of 612 over) or FF (53.0 ps, 3 over). A probe that
reads the layout one corner a session with the SDC helper's latencies of
every core_clk register (the measure that signoff reports; it gave signoff's
figures to 0.1 ps on round 10) named the registers:

- ``u_spine.u_xbar.g_output[0].lane_data[143]`` at +53.0 ps (FF), under the
  crossbar output lane's clock gate (ICGx1 at R). The four buffers between
  the gate and the register are SL already; the last wire, from
  ``clkbuf_2_2__f`` to the register's leaf buffer, is about 84 um long and
  takes about 87 ps at FF with the leaf;
- two spill re-entry registers at +46.0 and +45.8 ps (FF).

The earliest register at FF was the balancer's ``count[320]`` at -42.9 ps.

Attempts
--------

1. The tree step again, measured as signoff measures at the session's two
   corners (``RBD_SWAP_SKEW_TREE_MEASURE=latency``), through clock gates
   (``RBD_SWAP_SKEW_TREE_GATES=1``), to 43 ps: pass 1 took
   ``clkbuf_2_1_0`` (above 124 port registers) and the lane gate, pass 2
   three more, pass 3 ``clkbuf_1_0_1``, a level-1 buffer above 297 port
   registers and about half the spine. The session then read setup -16.27 ps
   and hold -16.28 ps, and the setup step left -16.21 ps. Stopped by its
   process id.
2. The same to 44.5 ps, on buffers above at most 400 registers
   (``RBD_SWAP_SKEW_TREE_MAX_SINKS=400``): only the lane gate (256 registers)
   was allowed, R to L to SL, and 27 registers stayed between 44.5 and
   46.2 ps. Stopped by its process id.
3. Trials on round 10's layout, one corner a session, swaps made in the
   session and the skew read as above:

   ============================================  ======  ======  ======  =========  =========
   Swaps                                         SS      TT      FF      setup SS   hold SS
   ============================================  ======  ======  ======  =========  =========
   none (round 10)                               43.6    49.3    53.0    +6.7       +10.1
   gate to SL, clkbuf_2_1_0 to SL                43.3    40.7    46.7    -3.4       -3.0
   and clkbuf_1_1_0 to R                         --      --      44.7    -12.2      -16.1
   and clkbuf_1_1_1 to R (chosen)                --      --      44.9    -12.8      -6.9
   and both level-1 buffers to R                 30.4    33.8    42.8    -33.2      -27.3
   ============================================  ======  ======  ======  =========  =========

   Slowing a level-1 buffer above the balancer's early registers moves the
   mean of all registers later (1.8 ps at FF for ``clkbuf_1_1_1``), which
   brings the lane register inside the bound without touching its branch.
   ``clkbuf_1_1_1`` costs less hold than ``clkbuf_1_1_0``.

Change
------

``RBD_SWAP_LIST`` (``eco_swap.tcl``, NAMED SWAPS): the lane gate two steps
faster (R to SL), ``clkbuf_2_1_0_clock_spine_root_out`` one step faster (L to
SL) and ``clkbuf_1_1_1_clock_spine_root_out`` one step slower (L to R), then
round 9's steps and trials. ``RBD_SWAP_SKEW_REPORT=1`` prints the skew at the
end of the session, measured as signoff measures it.

ECO stage
---------

::

    start          setup +6.72 ps, hold +1.85 ps
    named swaps    setup -12.75 ps, hold -6.93 ps
    setup step     -2.19 ps (the remaining path all SL)
    hold step      37 cells slower: hold -1.32 ps (return_bin[7], fed from a
                   slice pin through one buffer at R)
    hold trial     return_bin[7] flop to R kept with setup room (-3.36 ps);
                   the setup step after it swapped the flop back
    setup trial    reentry_data[78]: its leaf buffer clkbuf_leaf_525 SL to L
                   kept, -2.19 to +4.50 ps
    hold trial     return_bin[7] flop to R again: setup -3.36 ps, undone
    end            setup +4.50 ps, hold -1.32 ps; 255 cells swapped
    skew           0 of 614 port registers beyond 45.45 ps: slow -24.9 to
                   +37.8 ps, fast -38.3 to +44.9 ps

Fresh read
----------

``top-eco-check`` (one corner a session)::

    func  SS  setup   1.4 ps   hold   3.9 ps   PASS
    func  FF  setup 120.4 ps   hold  -1.3 ps   FAIL
    bist  SS  setup   1.4 ps   hold   3.9 ps   PASS
    bist  FF  setup 120.4 ps   hold  -1.3 ps   FAIL
    shift SS  setup 555.6 ps   hold   3.9 ps   PASS
    shift FF  setup 676.4 ps   hold  -1.3 ps   FAIL

Port register skew, probe as above: SS 37.8 ps, TT 37.6 ps, FF 44.9 ps, none
over. The fresh read's SS setup (+1.4 ps on ``reentry_data[78]``, an input
path from the spill read port) is 3.1 ps below the session's: the session
holds both corners and its port reference pin is the register nearest the
mean at both, while a session of one corner takes the nearest at that corner.

Round 11 is not signed off; round 12 works on its layout.
