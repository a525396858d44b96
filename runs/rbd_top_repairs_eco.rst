Top ECO rounds on the repaired RTL's routed base
================================================

Run ``rbd_top_repairs_eco`` makes two ECO rounds on the routed base layout
of run ``rbd_top_repairs`` (``runs/rbd_top_repairs.rst``), the top of the
repaired RTL, whose sign-off failed on slack, clocks and electrical:

- round ``rep1`` (``make -f flow/flow.mk top-rep-1 NUM_CORES=14``): clock
  ECO, slew repair, setup sizing, hold delay buffers and a route of every
  signal net, with the clock wires that the round leaves alone kept;
- round ``rep2`` (``make -f flow/flow.mk top-rep-2 NUM_CORES=4``):
  threshold-voltage swaps on round ``rep1``'s layout, no cell added or moved
  and no wire changed.

Scripts: ``flow/rbd_top/eco_delay.tcl`` with ``clock_eco.tcl`` and
``hold_delay.tcl``, ``eco_route.tcl`` with ``wire_type.tcl``, and
``eco_swap.tcl``, then the flow's final report and GDS after each round.

What the base layout's sign-off left
------------------------------------

From run ``rbd_top_repairs``'s ``signoff run --record`` and the route
gate's sessions on the base layout (``make -f flow/flow.mk top-eco-check``),
setup and hold in ps::

    func SS   setup -70.8 (172 endpoints)   hold  -9.0 (3)
    func FF   setup 127.0                   hold -19.2 (865)
    shift FF  setup 306.9                   hold -19.2

The FF hold misses were crossbar input 4's skid entries, the spill queue's
``wdata`` and 427 slice cluster inputs (``u_sliceN/clu_ray_data[*]`` and
``clu_pkt_credit``, down to -12.1 ps): paths from a cluster input port
through its port buffer into the slice's Liberty view.

Round rep1: the ECO stage
-------------------------

The route gate's six sessions on the base layout, with the final report's
extraction, list every endpoint under 15 ps of hold (with the input pins of
its worst hold path) and func SS's setup slack. ``eco_delay.tcl`` then works
in one session (func constraints, the flow's two corners, the base
extraction on untouched nets, placement estimates on new ones):

::

    start                setup -70.8 ps   hold -19.2 ps
    clock ECO            17 clock buffers to the super-low threshold voltage
                         (clkbuf_1_0_0 above 7,246 registers 23.7 ps after
                         its parent, seven gated-branch delay buffers, nine
                         leaf buffers: crossbar lane gates, re-entry key
                         entry 1, crossbar input 4's skid entries 0 and 2)
                         -> setup -80.3 ps, hold -15.0 ps
    slew repair          38 slew violations, 8 cells resized, 23 buffers
    clock pin split      8 register clock pins over 55 ps at SS given a
                         BUFx4f each (61.0 to 130.3 ps; crossbar input 4's
                         skid entries 0 and 2 stored[251], the spill queue's
                         wdata[250..252], core_snapshot[141], a lane register)
    setup sizing         352 endpoints, 406 cells resized (103 up, 303
                         threshold swaps), to +15.0 ps against the 15 ps margin
    hold lists           2,033 listed endpoints moved by more than 1 ps with
                         the clock ECO
    hold delay           2,621 buffers on 1,929 endpoints, 17 in front of a
                         pin of the listed hold path, none capped by setup,
                         none refused
    clear of clocks      396 of 2,652 new cells moved clear of clock wires
    end                  hold +5.9 ps

Two changes to ``hold_delay.tcl`` came out of this stage's first runs:

- The port buffers' nets are dont_touch (``port_buffers.tcl``), so the
  resizer refused every buffer in front of a slice cluster input (RSZ-3017,
  767 endpoints, first on ``u_slice0/clu_pkt_credit``); the first run stopped
  on it. The stage now lifts the mark for the insertion and puts it back on
  the port buffer's net, and counts any load that the resizer still refuses.
- ``rbd_hold_lists_shift`` (used with the clock ECO) returned three of the
  four lists and dropped the listed hold paths.

The stage's closing ``report_worst_slack -max`` read -1,164.3 ps while the
path groups' own lists began at +15.0 ps (core_clk) and the whole worst path
that ``report_checks`` gives was a met one; a session on the first run's ECO
database with placement estimates alone read -9.2 ps. The figure was left
unexplained; the routed layout's fresh read below is the one that counts.

Round rep1: the route
---------------------

``eco_route.tcl`` with ``RBD_ECO_ROUTE=all`` and ``RBD_ECO_KEEP_CLOCK=1``:
2,750 cells new, resized or moved, 4,770 nets changed; the wires of 114,693
signal nets removed for a whole route; 1,879 clock nets kept and typed FIXED
(306 clock nets not kept, as their wires ran over a new or moved cell). The
detailed route at 14 threads ended with 0 violations after 27 iterations
(44,484 after the first pass, 7,415 after the second) in 82.5 minutes, peak
38.8 GB: 1,343,609 um of wire and 1,257,006 vias. The kept nets were typed
ROUTED again; the flow's final report and GDS followed.

Round rep1: fresh read
----------------------

``make -f flow/flow.mk top-eco-check RBD_ECO_CHECK_VARIANT=rep1`` (the route
gate's six sessions, the final extraction, the sign-off SDC), in ps::

                 base layout              round rep1
    func  SS     setup -70.8  hold  -9.0  setup -46.0  hold +11.0
    func  FF     setup 127.0  hold -19.2  setup 128.1  hold  -0.7
    shift SS     setup 241.5  hold  -9.0  setup 240.7  hold +11.0
    shift FF     setup 306.9  hold -19.2  setup 305.9  hold  -0.7

(bist reads as func). The worst setup endpoints are the balancer's
``group_count[89]``, ``[85]`` and ``[92]`` (-46.0, -37.6 and -33.7 ps); two
endpoints miss hold at FF, ``u_reentry_key.u_quantize.a_ray[161]`` SI
(-0.7 ps) and ``a_ray[64]`` D (-0.2 ps).
