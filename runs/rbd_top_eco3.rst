Top ECO round 3: keeping every untouched wire (trial, not finished)
==================================================================

Run ``rbd_top_eco3`` is a trial of the third ECO round on the routed top
(variant ``eco3``, ``make -f flow/flow.mk top-eco-3``): the same repairs as
round 2, on round 2's layout (run ``rbd_top_eco2``), with the wires of every
net that the round leaves alone kept FIXED (``RBD_ECO_KEEP_CLOCK=all``) and
the nets of cells within 1 um of a changed cell routed again, so that the
repairs land on the wires they were sized on. It was started near the end of
the session to learn whether such a route converges and how long it takes;
it is not part of the delivered chain and has no signoff run. Scripts at
commit 8b121eb, ECO stage at 4 threads, route at 14.

ECO stage
---------

Hold lists from the fresh read of round 2 (``build/rbd_top/eco_lists_eco3``,
margin 15 ps). In the ECO session (func, flow corners, round 2's extraction
on untouched nets)::

    start           setup -46.14 ps   hold -14.47 ps
    slew repair     39 nets, 8 buffers
    setup sizing    172 cells resized (74 up, 98 threshold swaps)
    hold delay      467 buffers on 461 endpoints, 23 capped by setup
    end             setup +15.09 ps   hold -14.47 ps (endpoints capped by setup)

Route
-----

``ECO: 541 cells new, resized or moved; 1101 nets rerouted``; 16,080 nets
within 1 um of them lost their wires; 4,958 more were not kept because their
wires ran over a cell that an ECO round placed (the rule added after round
2's shorts); 99,353 nets kept FIXED. The global route of the 21,514 nets left
saw 9.60% usage of the resources that the kept wires left (6.59 million
against 8.36 million in round 2's whole route), 424,613 um, no overflow.

The detailed route ran in the router's incremental mode::

    pass 0    49,670 violations, 17.6 min (shorts 20,863: M3 6,873, M2 4,809,
              M5 3,906, M4 2,723, M7 1,283; eolKeepOut 13,764)
    pass 1     3,918 violations, 17.9 min, peak 44.9 GB
    pass 2     1,698 violations, 8.4 min
    pass 3       110, 3.7 min
    pass 4        14, 1.3 min
    pass 5, 6      5
    pass 7         0

against 45,193 and 7,330 after passes 0 and 1 of round 2's whole route. Each
pass still took as long as a pass of the whole route, since the router
visits every tile of the die. The peak memory came within 2.5 GB of the
machine's 47 GB.

The route ended with 0 violations after 8 passes in 51.7 minutes (peak
44.9 GB), 1,413,342 um and 1,308,896 vias by the router's count, against 31
passes in 76.6 minutes for round 2's whole route; the 99,353 kept nets were
typed ROUTED again and the final report and GDS followed. Netlist MD5
bae5de02a4d434000491cffead5adccf.

Fresh read
----------

The route gate's sessions on the final database and its extraction
(``make -f flow/flow.mk top-eco-check RBD_ECO_CHECK_VARIANT=eco3``, the same
sessions), setup and hold in ps::

                 round 2 (run rbd_top_eco2)      round 3 (this run)
    func  SS     setup -46.1   hold +14.4        setup -31.8   hold +17.9
    func  FF     setup +111.1  hold -14.5        setup +125.6  hold -33.9
    shift SS     setup +555.6  hold +13.2        setup +572.2  hold +17.3
    shift FF     setup +676.4  hold -14.5        setup +689.2  hold -33.9
    func SS setup TNS -1.568 ns -> -0.272 ns

Setup moved most of the way toward the ECO's estimate (TNS down by 83%; the
worst endpoint is now a crossbar ``owner_request`` register at -31.8 ps
against the estimate's +15.1 ps). Hold at FF got worse on the endpoint that
round 2 left worst (the spill queue's ``stored[230]``, -14.5 -> -33.9 ps):
its required time moved 20.7 ps later, that is, its capture clock arrives
later. The rule added after round 2's shorts routed again every kept net
that runs over an ECO cell, clock leaf nets among them; that is the likely
cause, but the register's clock net was not traced in this run. Keeping the
untouched wires brought the setup figures toward their estimate; hold still
moved.

What next
---------

- Route the shorted leaf nets of round 2 on purpose, and keep every other
  clock net's wires, instead of rerouting all 402 clock nets that cross an
  ECO cell; or place the hold buffers out from under kept clock wires.
- The 1 um neighbour halo took 16,080 nets into the route; the shorts rule
  alone may be enough, and a smaller route keeps more of the wires that the
  repairs were sized on.
- A signoff run of such a layout, and only then a change of the delivered
  top.
