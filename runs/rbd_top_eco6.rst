Top ECO round 6: threshold swaps alone, no route
================================================

Run ``rbd_top_eco6`` is the sixth ECO round on the routed top (variant
``eco6``, ``make -f flow/flow.mk top-eco-6``, stage ``flow/rbd_top/
eco_swap.tcl`` at commit 0219c0b, 8 threads). It works on round 4's layout
(run ``rbd_top_eco4``), since round 5 (run ``rbd_top_eco5``) ended without
a layout twice.

Cause
-----

Every round before this one lost part of what its ECO stage had sized to
the route that followed: round 1's whole route moved the register clocks
by +22.3 ps on average, round 3 rerouted 402 clock nets, and round 5's
route with 117,097 kept nets ended twice with 734 violations that the
router did not mend. Round 4's open rows are setup (-46.1 ps at SS), hold
(-14.5 ps at FF), slew (15 pins at SS) and port register skew. ASAP7's R, L
and SL cells of one function and size share one footprint and one set of
pin shapes, so a swap between them changes no pin and needs no wire.

Change
------

``eco_swap.tcl`` reads the source layout and its final extraction (both
corners), the func constraints with propagated clocks, and makes only
threshold swaps, each checked to keep the footprint:

- port register skew: the clock leaf buffers whose port registers lie on
  average more than half the 45.45 ps bound from their mean arrival go one
  step faster (late) or slower (early); a pass that does not narrow the
  spread is undone;
- setup: on the worst path to every endpoint under 15 ps, every cell whose
  output's setup slack is under 15 ps goes one step faster, up to four
  passes while the worst slack improves;
- slew: the driver of every pin over its Liberty limit goes one step
  faster;
- hold: on the worst hold path of every endpoint under 8 ps at SS or FF,
  the cell nearest the endpoint whose setup slack is at least 30 ps goes one
  step slower, three passes.

The stage then writes the fill database (the pin-overlap wires of the
cluster ports drawn again, the routed-design check run) and the flow's
final report extracts it and writes the layout.

First attempt: ``repair_timing -sequence vt_swap`` (as in round 5) mended
setup from -46.1 to -23.0 ps with 445 swaps, but the stage's routed-design
check then stopped: ``ECO SWAP: the design is not routed``, ODB-0232 on
1,295 nets. A probe of the database written before the check showed those
nets without wires; on the slice's layout the same call took the wires off
too, while replace_cell swaps (the hold step) kept them. repair_timing needs
the global router's incremental mode here (without it the stage stopped on a
segmentation fault), and in that mode it took the wires off the nets of the
cells it swapped. The setup step was written again with replace_cell
(commit 0219c0b). A dont_use pattern that the cell's own master matches
too (``SDF*``) no longer stops the swap of a scan flop to another threshold.

Trial on the slice's layout (variant ``swaptest``, not delivered): setup
+15.4 to +28.0 ps with a 60 ps margin, hold +1.2 to +6.2 ps, every wire
kept, and its new extraction equal to the old one but for the cell names.

ECO stage
---------

In the session (func, SS and FF, round 4's extraction on every net)::

    start                       setup -46.07 ps   hold -14.47 ps
    port register skew          614 port registers, 86.8 -> 80.1 ps from their
                                mean in the session; 40 leaf buffers (BUFx12)
                                swapped (late spill port leaves L to SL, early
                                balancer leaves L to R); a second pass undone
    setup, 4 passes             133, 34, 32, 23 cells faster: -13.68, -11.15,
                                -5.24, -5.24 ps
    slew                        15 pins over 320 ps; 8 drivers faster
                                (6 INVx2 R to L, 2 scan flops L to SL): 0 pins
    hold, 3 passes              421, 46, 14 cells slower (401 L to R, 80 SL
                                to L among them): -12.92, -10.37, -8.36 ps
    end                         setup -5.24 ps (TNS -0.014 ns), hold -8.36 ps
                                753 cells swapped, none added, moved or resized

Left at the end: setup on the re-entry key's clock gate enable (-5.24 ps,
ICGx1 at R, not a candidate: the step swapped only cells whose outputs lie
on the path) and two crossbar spill requests (-4.61, -4.51 ps); hold on
the spill queue's g_queue[1].stored[230] (-8.36 ps), the bin table's
return_bin[7] (-4.15 ps) and stored[238] (-0.39 ps), each pass still
gaining about 2 ps on them.

Layout
------

The final report's extraction equals round 4's on every net (the SPEF
files compared with the cell names' threshold suffix taken off: identical),
and so does the netlist with the suffix taken off. No wire changed; the
router did not run.

Fresh read
----------

``make -f flow/flow.mk top-eco-check RBD_ECO_CHECK_VARIANT=eco6``: the
sign-off SDC per mode, one corner a session, on the final report's
extraction of the saved database::

    func  SS  setup  -5.2 ps   hold  12.3 ps
    func  FF  setup 115.8 ps   hold  -8.4 ps
    bist  SS  setup  -5.2 ps   hold  12.3 ps
    bist  FF  setup 115.8 ps   hold  -8.4 ps
    shift SS  setup 555.6 ps   hold  12.3 ps
    shift FF  setup 676.4 ps   hold  -8.4 ps

It matches the stage's own figures to the tenth of a ps, which rounds 1 to
5 never did (C6). Round 7 (run ``rbd_top_eco7``) goes on from this layout.

Before and after
----------------

=========================  ===============  ================
Figure                     Round 4          Round 6
=========================  ===============  ================
Setup WNS, SS, func        -46.1 ps         -5.2 ps
Hold WNS, FF               -14.5 ps         -8.4 ps
Slew pins over 320 ps, SS  15               0 (session)
Cells swapped              --               753
Wires changed              9 nets routed    none
=========================  ===============  ================

Round 4's column is its signoff run; round 6's is the fresh read above and
the stage's session. Round 6 has no signoff run of its own.
