Top ECO route: the scripted ECO stage of the fifth route, routed whole
======================================================================

Run ``rbd_top_eco_route`` routes the ECO database that run
``rbd_top_fifth_route`` wrote on its routed base layout
(``eco/5_4_eco_delay.odb``: 36 slew buffers, 349 cells resized, 521 hold
delay buffers; see that run's record) and makes it the delivered top. It is
the ``route`` half of ``make -f flow/flow.mk top-eco``
(``flow/rbd_top/eco_route.tcl``, variant ``eco``, 14 threads), then the
flow's final report and GDS. Commit of the scripts: the commit that adds this
record.

Why the route was done whole
----------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was routed
     - Outcome
   * - 1 (run ``rbd_top_fifth_route``)
     - the 1,276 changed nets and the signal nets of every cell within 1 um
       of a changed cell (15,692), the other wires kept; incremental global
       route
     - the router worked over the whole die all the same: 33,893 violations
       after pass 0 (15 min) and 4,350 after pass 1 (19 min), against 44,746
       after pass 0 of the base layout's full route. In pass 2 it ripped up
       untouched nets beside the ECO's cells and stopped on the scan enable
       pin of an untouched crossbar skid counter
       (``u_spine.u_xbar.g_input[2].u_skid.count[0]``, DRT-1231). The
       script's retry clears the named net and starts again from pass 0,
       so each such stop costs about 35 minutes; stopped for time
   * - 2
     - every signal net's wires removed, incremental global route as before
     - the detailed route ended with 0 violations after 27 passes in 67
       minutes (peak 40.3 GB), but 202 nets were left without wires and the
       script stopped (``ECO left unrouted nets``). A read of the global
       route's database found 557 signal nets without guides, all created
       by the ECO (its repair buffers' and hold delay chains' nets): the
       incremental global route in a session of its own takes its net list
       from the guides read back, so nets that the ECO session created and
       never routed are not in it, and reconnecting their pins marks nothing
   * - 3
     - every signal net's wires removed, pin access and a whole global
       route, a check that every signal net of two pins or more has guides,
       and the slices on the delivered slice abstract (below)
     - see the sections below

Attempt 1 showed that keeping the untouched wires saved no router time on
this die, and attempt 2 that the incremental global route cannot serve a
route in a later session. The stage now removes every signal wire
(``RBD_ECO_ROUTE=all``), routes globally and in detail from scratch on the
ECO's placement, and stops before the detailed route if any net lacks
guides. The ECO's cells keep their places; no wire of the result was laid by
an earlier route.

Slice abstract
--------------

The top's floorplan read the abstract of an earlier slice run. Its pin VSS
has fourteen 0.12 x 0.024 um M5 strap ends on the south edge at x = 0.24 +
5.4 k um, where the delivered slice (run ``rbd_slice_bank_clocks``) has
twelve at x = 1.14 + 5.4 k um. The stage compares every pin and obstruction
shape of the two abstracts, and these 26 are the only ones that differ. signoff's macros check failed on this
in the base layout's run. Before the whole route the stage now reads the
slice views' LEF into the database and moves the four slice instances to
it (``ECO: 4 slices take the abstract of build/rbd_slice/views (26 shapes
differ)``), so the router works against the delivered slice's shapes. The
top's grid joins the slices through their M6 pins, which did not change.

Global route
------------

Pin access and the whole global route took about 7 minutes: 0 overflow,
28.85% of M2 to M7 (M3 44.25%, M2 35.34%), 1,629,282 um, 119,340 nets, and
every signal net with guides.
