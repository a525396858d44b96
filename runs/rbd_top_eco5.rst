Top ECO round 5: threshold swaps and branch hold delay (trial, route not clean twice)
=====================================================================================

Run ``rbd_top_eco5`` is a trial of a fifth ECO round on the delivered
layout of round 4 (run ``rbd_top_eco4``), variant ``eco5``, ``make -f
flow/flow.mk top-eco-5``, scripts at commit d73b39d, ECO stage at 4 threads,
route at 14. It is outside the delivered chain and has no signoff run.

Idea
----

Round 4's misses in slack are of two kinds. Setup (-46.1 ps, 93 endpoints)
sits on paths that sizing could mend, but a resized cell needs new wires,
and new wires move the timing that the repair was sized on (rounds 1 and 3).
Hold at FF (-14.5 ps, 18 endpoints) sits on the spill queue's ``stored``
registers, whose own setup slack at SS (37 to 57 ps) leaves no room for a
delay buffer in front of them: a BUFx2 adds about 9 ps at FF and 25 to 35 ps
at SS. So this round:

- mends setup by threshold swaps alone (``RBD_ECO_SETUP_SEQUENCE=vt_swap``,
  ``repair_timing -sequence vt_swap``), which keep every cell's footprint,
  pins and wires;
- for an endpoint whose own setup slack caps its delay buffers, puts them
  in front of the first pin back on its fastest hold path whose own setup
  slack allows them (``RBD_HOLD_BRANCH=1``, ``rbd_hold_branch_pin`` in
  ``hold_delay.tcl``): there the fast path has left the slow one;
- reads hold again in the session after the first pass's buffers and adds
  more where func endpoints stay under the target (``RBD_HOLD_PASSES=2``);
- moves every new cell that a clock wire crosses clear of clock wires
  (``RBD_ECO_CLOCK_CLEAR=1``), leaves the slew repair out, and keeps every
  untouched net's wires.

ECO stage
---------

Hold lists from the fresh read of round 4 (``build/rbd_top/eco_lists_eco5``,
margin 15 ps). In the ECO session (func, flow corners, round 4's extraction
on untouched nets)::

    start               setup -46.07 ps   hold -14.47 ps
    threshold swaps     441 cells (RSZ-0051: 0 up, 0 down, 441 VT)
    hold delay pass 1   496 buffers on 482 endpoints, 29 of them in front
                        of a branch pin (spill queue stored[122] to [243],
                        crossbar skid head_hash), 3 capped by setup
                        (spill reentry_data[136], [147], [174])
    hold delay pass 2   27 endpoints under 8 ps at FF: 25 buffers on 24
    clock-free places   125 of 521 new cells moved clear of clock wires
    end                 setup -22.95 ps (TNS -0.035 ns)   hold +3.13 ps

The setup left is on the re-entry key's clock gate enable (-22.95 ps: the
gate's clock arrives about 330 ps before its launch register's), the
quantizer's out_ray[215] (-7.25 ps) and a crossbar spill request (-4.52 ps).
A session of its own on this stage's database, with placement estimates on
every net and round 4's extraction read over them, read hold -13.3 ps at FF
after the first pass (spill queue stored[133], a second fast path), which
is why the second pass was added.

Route
-----

``ECO: 521 cells new, resized or moved; 1002 nets rerouted``; 1,626 signal
nets lost their wires because they ran over a new cell; 117,097 nets kept
FIXED. The first detailed route stopped in pass 2 on DRT-1231 (``Pin
u_spine.u_reentry_key.g_entry[3].stored[152]$_DFF_P_/D does not have access
point``, after 15,374 and 1,077 violations in passes 0 and 1); the stage
cleared that pin's net and routed again::

    pass 0    16,113 violations
    pass 1     1,815
    pass 2     1,161
    pass 3       767
    pass 4       741
    pass 7..63   734, unchanged

It ended after 64 passes (30.1 minutes for the second attempt, peak 44.5
GB) with 734 violations: 390 end-of-line keep-out, 131 shorts, 83 metal
spacing, 64 end-of-line spacing, 48 cut spacing, 18 rechecks. Which of
the nets that the report names were kept and which rerouted was not
traced in this run; the router does not move a FIXED wire, so a violation
between a kept wire and a new one can only be mended on the new side, and
the count stood still for 57 passes. The stage then stopped in its
retype loop (``invalid command name "NULL"``): the net that the DRT-1231
retry had cleared was still in the kept list without a wire.

Result and changes
------------------

No layout; no fresh read after route. The ECO estimate (setup -22.95 ps,
hold +3.13 ps) is not a routed figure. Changed after the run, not yet run:

- ``eco_route.tcl`` types every kept net that the router's report names in
  a violation ROUTED and routes again, up to ``RBD_ECO_UNKEEP`` times (2 in
  round 5), and stops with an error when the route still ends with
  violations, instead of going on to the final report;
- the retype loop skips nets that the retries left without a wire.

Second route: kept nets released
--------------------------------

The route of this round was run again with the changes above (``make -f
flow/flow.mk top-eco-5``, commit d0a15d5's scripts, 14 threads, ECO stage
database of the first run). It repeated the first run: DRT-1231 on the same
register pin in the first attempt, the pin's net cleared, and a second
attempt that ended after 64 passes with the same 734 violations. The stage
then typed ROUTED the 205 kept nets that the router's report named and
routed again (``ECO: 205 kept nets named in the route's 734 violations
typed ROUTED, route again (1 of 2)``)::

    pass 0 .. 64   734 violations, unchanged (23.1 minutes, peak 44.7 GB)

Its second release found no kept net left among those named, and the stage
stopped as written: ``the ECO route ended with 734 violations
(5_route_drc.rpt)``. No layout.

A probe of the stage's global-route database (``5_4_eco_grt.odb``) against
the final report of violations: of the nets that it names, 205 are the
released ones (route guides and wires), 249 are this round's own new nets
(guides, no wires before the route), 2 are the supplies (80 of the 734
violations name VDD or VSS: 52 metal spacing, 25 shorts, 3 end-of-line
keep-out) and 15 were not found under the report's name. So every signal
net in a violation had guides and could be moved by the router, and the
router still moved none of them in 64 passes. Why was not traced further;
the count did not move in the first pass after the release either, which
points at the router's handling of wires that it finds in the database at
its start rather than at the kept-net rule.

Round 5 stays a trial without a layout. Its repairs go on in round 6
(run ``rbd_top_eco6``), which changes no wire at all.
