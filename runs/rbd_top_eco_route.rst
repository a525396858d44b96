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

Detailed route and final report
-------------------------------

The detailed route (14 threads) ended with 0 violations after 33 passes
(44,675 after pass 0, 576 after pass 5) in 64 minutes, peak 42.0 GB:
1,419,811 um of wire and 1,348,979 vias. Fillers (246,007), the supply
connection of the 2,092 dont_touch port buffers (``ECO: 2092 dont_touch
cells joined to the supplies``) and the flow's final report and GDS merge
followed. The whole stage took 74 minutes from the ECO database.

The first database that this attempt wrote still held the old slice master
beside the new one, and signoff's macros check, run alone on it, compared
the old one (``1 differences from the LEF that the layout was made with: pin
VSS``). ``flow/rbd_top/slice_abstract.tcl`` now removes a slice master that
no instance uses once the slices have moved, and stops unless exactly one is
left. It was applied to this run's ``6_1_fill.odb`` (one master removed; the
netlist that the final report wrote again has the same MD5,
1cf7a1246eaaecd5d4f7212057b66858), and the final report and GDS were written
again from it. The stage's script does the same before routing, so a rebuild
gives this database.

Fresh read
----------

``make -f flow/flow.mk top-eco-check``: the route gate's sessions on the
final database and its extraction, one mode and corner a session, with the
sign-off SDC (setup and hold in ps)::

    func   SS setup -44.8  hold  -0.8      FF setup +102.0  hold -29.9
    bist   SS setup -44.8  hold  -0.8      FF setup +102.0  hold -29.9
    shift  SS setup +580.6 hold  -0.8      FF setup +697.4  hold -31.6

func SS TNS is -1.29 ns. The worst setup path runs from the bin table's
swap exchange register into a map state register (-44.8 ps), then crossbar
output lanes (-33.5 ps). The worst hold paths run from the balancer's
sample count into its hot counts. The base layout read setup -70.7 ps and
hold -19.3 ps at FF, and the ECO's own estimate, made on the base layout's
extraction, setup -13.4 ps and hold -1.1 ps: the whole route laid every
wire again, and the repairs sized on the old wires do not hold on the new
ones. The ``scan_out`` output paths now pass (+18.9 ps, against -14.3 ps).

A probe in the func SS session (``find_timing_paths`` from the cluster,
spill and scan inputs and to those outputs, spine registers only) found 617
port registers with a mean clock arrival of 591.9 ps, 100 of them more than
45.45 ps from it; 11 register clock pins over 60 ps of slew at SS, the worst
117.2 ps on a re-entry key register; and the ``ring_clk`` pins of slices 3
and 1 at 316.3 and 315.2 ps of slew at SS (slice 0: 70.6 ps), which stays
under Liberty's 320 ps but is far above the clock pins' 60 ps. The probe's
port register set is its own, not signoff's.

Own checks on the ECO layout
----------------------------

On the ECO layout's netlist (MD5 1cf7a1246eaaecd5d4f7212057b66858) with the
delivered slice netlist (MD5 d00d58bc606d56513509e07db85bedc8):

- ``scripts/scan_shift.sh rbd_top``: SCAN SHIFT PASS, 59 chains, lengths 722
  to 737, 43,151 flops (build 551 s). The 521 hold delay buffers on scan
  paths keep every chain shifting.
- ``make reset-x``: RESET X PASS at both levels (0 of 14 control outputs of
  the top unknown after a 40 ns reset).
- ``make scan-isolation``: PASS at both levels (59 scan input loads and
  16,627 scan enable pins at the top).
- ``make bist-ring-gates``: BIST RING PASS on the slice netlist and on the
  top (16 macros clean and with one stuck-at fault each, ``BIST_CYCLES``
  1,284, self-test fails on macros 0.1 and 2.3 as it must).
