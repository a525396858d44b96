Top ECO round 10: port register skew swaps up the clock tree
=============================================================

Run ``rbd_top_eco10`` is the tenth ECO round (variant ``eco10``, ``make -f
flow/flow.mk top-eco-10 RBD_VIEW_SOURCE=eco``, ``eco_swap.tcl`` at commit
7f4cbff, 8 threads), on round 9's layout (run ``rbd_top_eco9``). No wire
changes; threshold-voltage swaps only.

Cause
-----

signoff's clocks check holds every register on a top-level port path within
5% of the period (45.45 ps) of the mean clock arrival of *all* the clock's
registers, which is also the reference pin that the SDC's port budgets count
from (the SDC helper's ``at_mean_arrival``), at every corner. Round 9's
figure was 59.9 ps at SS. Read against signoff's own timing report of round
9 (port registers from its audit, latencies from its sink rows):

- the mean of all 16,624 core_clk sinks at SS was 576.6 ps; 103 port
  registers were late, up to +55.8 ps (spill re-entry data, crossbar output
  lane 0, spill address registers), nearly all under the spine root's
  subtrees ``clkbuf_6_16__f`` and ``clkbuf_6_17__f`` (both below
  ``clkbuf_5_8_0``, whose fanout is only those two), whose leaf buffers were
  SL already;
- 9 were early, down to -59.9 ps (the balancer's ``count`` registers), under
  five leaves at R already.

The leaf step of rounds 6 and 7 measured against the mean of the port
registers alone (589.6 ps at SS), which is not what signoff measures.

Change
------

``RBD_SWAP_SKEW_TREE=1`` (``eco_swap.tcl``, PORT REGISTER SKEW IN THE CLOCK
TREE): for each port register beyond the bound of the all-register mean, its
clock path is walked from the leaf towards the root, and the first buffer
with a threshold step left in the needed direction is swapped, if no port
register under it then comes within 15 ps of the other bound. A pass is kept
only while the summed excess over the bound shrinks. Then round 9's setup,
slew and hold steps and trials.

ECO stage
---------

In the session (func, SS and FF, round 9's extraction; arrivals at the slow
corner's late edge, with derates, so about 6% above signoff's midway
latencies)::

    start        614 port registers, mean 614.8 ps, 117 beyond 45.45 ps,
                 excess 993.3 ps
    pass 1       10 buffers (clkbuf_6_16__f, 6_17__f, 6_20__f, 6_11__f and
                 lane 0's clkbuf_1_1_0 to SL; 6_44__f, 6_33__f, 6_62__f,
                 6_40__f, 6_42__f to R): 68 beyond, excess 262.2 ps
    pass 2       6 buffers (clkbuf_5_8_0, 5_10_0 and lane 0's clkbuf_0 to SL;
                 5_22_0, 5_20_0, 5_21_0 to R): 3 beyond, excess 2.3 ps
    pass 3       clkbuf_3_2_0 to SL, clkbuf_3_5_0 to R: 0 beyond, worst 45.0 ps
    after skew   setup -4.40 ps, hold +0.62 ps
    setup step   248 and 1 cells faster: +7.18 ps
    hold step    24 cells slower; trial: return_bin[7] flop to R kept
    again        setup 7 cells faster, hold 3 slower, the same trial kept
    end          setup +6.72 ps, hold +1.85 ps, TNS 0; 286 cells swapped

Fresh read
----------

``make -f flow/flow.mk top-eco-check RBD_ECO_CHECK_VARIANT=eco10`` (77 s)::

    func  SS  setup   6.7 ps   hold  10.1 ps   PASS
    func  FF  setup 116.6 ps   hold   1.8 ps   PASS
    bist  SS  setup   6.7 ps   hold  10.1 ps   PASS
    bist  FF  setup 116.6 ps   hold   1.8 ps   PASS
    shift SS  setup 555.6 ps   hold  10.1 ps   PASS
    shift FF  setup 676.4 ps   hold   1.8 ps   PASS

Signoff
-------

A first whole run was stopped after its lvs check failed ("rbd_slice is not
drawn as in its library"): the round had been made without
``RBD_VIEW_SOURCE=eco``, so its GDS merged the base slice layout. The GDS
step was run again with the ECO slice layout (``do-gds``, 29 s); nothing
else depends on it.

Whole ``signoff run signoff/rbd_top.toml -j 6 --record`` on a clean clone of
commit 19fdb9a (build folder linked in), 4,404 s: **SIGNOFF OPEN**, 28
checks pass, none fails, open: clocks.

=================================  =========================================
Check                              Round 10 (round 9 in brackets)
=================================  =========================================
slack                              pass: setup +6.7 ps at SS (+6.7), hold
                                   +1.8 ps at FF in every mode (+0.5 in
                                   shift); TT hold +7.5 ps in shift (+8.3)
clocks, port skew at SS            pass: 43.6 ps against 45.45 (59.9), 0 of
                                   612 over (112)
clocks, port skew at TT            fail: 49.3 ps (55.0), 1 of 612 over (91):
                                   crossbar output lane_data[143]
clocks, port skew at FF            fail: 53.0 ps (55.8), 3 of 612 over (83):
                                   lane_data[143] and two spill re-entry
                                   registers at +46.0 and +45.8 ps
clock pin slew                     52.2 ps at TT (52.2)
electrical, lvs, drc, routing      pass (drc 0)
power                              217.9 mW (217.9)
ir                                 1.495% (1.495%)
=================================  =========================================

The per-corner figures were read again with a probe that loads the layout
one corner a session, sources the SDC and takes the SDC helper's latencies
of every core_clk register (the measure signoff reports): SS 43.6 ps, TT
49.3 ps, FF 53.0 ps, with 0, 1 and 3 registers over, as signoff gave.

Own checks
----------

On round 10 at commit 19fdb9a: scan isolation (5 s), four-state reset
(88 s), scan shift through 59 chains (699 s) and the ring-driven BIST at
gates at both levels (798 s) pass. Flat timing fails (1,187 s): func and bist
SS setup -28.4 ps on the spill write-data outputs (round 9: -25.2 ps), FF
hold -7.1 ps on 27 endpoints (55), shift SS hold -78.9 ps (unchanged), shift
FF hold -17.9 ps (-21.3). The layout check fails with 24 faults, the same
as round 9 (bank 1 and 3 macro paths; cross-level port skew).

Why the spill outputs stay short in flat timing: the flat session picks its
port reference pin as the register nearest the mean of all registers of
*both* levels. The slices' registers arrive 30 to 150 ps before the spine's
port registers on the crossbar links (the layout check's cross-level skew),
so the flat mean and reference sit earlier than the top's own (581.1 ps
against 615.8 ps for the setup edge at SS, read in round 9's flat and signoff
reports), and an output budget counted from it is shorter by about that much. A trial on round 10's layout that slowed
the eight core_clk branch buffers to the slices by one step (L to R) made the
slices' clock pins 42 to 44 ps later at SS and 16 to 17 ps at FF, but took
the top's setup to -13.1 ps at SS on crossbar paths from the slices; it was
not made a round.
