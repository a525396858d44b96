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

Sign-off of the ECO layout
--------------------------

Whole ``signoff run signoff/rbd_top.toml --record`` from a clean clone of
commit ec74e4e (``-D build=`` the build folder, 10 jobs, 3,523 s; the
drc, routing and exceptions checks took longest). Verdict **SIGNOFF FAIL**:
25 checks pass, slack, clocks and electrical are open on their pending
rows, and levels failed::

    PASS  size placement design structure bench grid coverage crossings
          equiv gatesim macros power parasitics corners mutants rtl lvs ir
          exceptions constrained sdc drc routing goals lock
    OPEN  electrical  47 pins over 320 ps at SS (372.8 ps, _130396_/B2),
                      12 at TT, 25 at FF
    OPEN  slack       setup -44.8 ps at SS (129 of 35,392 endpoints);
                      hold -29.9 ps at FF (283), -19.2 ps at TT, -0.8 ps at
                      SS in func and bist; -31.6 ps at FF in shift (322);
                      ring_out_data[4] output hold -1.7 ps at FF in shift
    OPEN  clocks      port register skew 81.65 ps at SS against 45.45 ps
                      (144 of 612; u_spine.u_xbar.g_output[0].lane_data[143]
                      at 661.9 ps against a mean of 580.3 ps), 73.8 ps at TT,
                      68.5 ps at FF; clock slew 110.6 ps at TT on
                      u_spine.u_reentry_key.head_ray[12] (6 of 16,624 pins)
    FAIL  levels      rbd_slice: no run of its own has judged this GDS

Against the base layout's stopped run, grid (the port buffers' supplies),
crossings (the ``scan_in`` entry), constrained (the ring-period bound from
``scan_in``) and macros (the delivered slice abstract) now pass, and drc,
which that run never reached, passes (0 violations on 297 of 1,482
windows; 231,014 markers in 17 rules that stock blocks break too, which
signoff does not judge). Port register skew is worse than the base layout's
59.9 ps: the whole route laid the clock nets again too.

levels failed because the run came from a clean clone with ``-D build=``
naming the build folder outside the clone. signoff counts a slice run only
if that run holds the slice GDS's digest among its inputs, and a run records
a file there only when it lies under its project root; the slice's recorded
run had been made the same way. With the slice's report missing, the top's
power (43.1 mW) and IR drop (0.758% VDD, 0.735% VSS) count the spine alone.
The fix is procedural: the release runs below come from clones with the
build folder linked in, and ``signoff/rbd_top.toml`` names the slice's
report.

The recorded figures are in ``runs/signoff.csv``, committed with be58ac1.

Layout check and flat timing
----------------------------

``make layout-check`` (``scripts/check_layout.tcl`` on both delivered
layouts and the flat timing's port clock tables): LAYOUT CHECK FAIL, 25
faults. Passing: the slice outline 114.048 x 190.08 um (aspect 1.667 against
5:3), utilization 53.51% against 54%, both bank channels 47.548 um, SLVT at
6.08% of the slice's cell area and 6.12% of the top's against 28%, every
chain, and the 8.64 um channels between the slices. Failing::

    macro_func into g_bank[1] slack 38.9 ps, g_bank[3] 32.1 ps, at least 45 ps
      (the same in bist; from the bank's bist_select register to wd_in)
    skew SS crossbar links 111.0 to 171.4 ps, limit 91 ps (all four slices)
    skew SS cluster links 48.3 to 60.8 ps against the spine mean, limit 45 ps
    skew FF crossbar output links 92.6 to 97.5 ps (slices 0 to 3), limit 91 ps

The macro paths are inside the signed-off slice, whose own sign-off reads
them with positive slack; the bound of 45 ps is the specification's own.
The skew faults are the cross-level form of signoff's port register skew.

``make flat-timing NUM_CORES=4``: func SS setup -44.8 ps (147 endpoints),
hold -0.9 ps; func FF hold -29.9 ps (340); bist as func. The shift SS
session wrote its worst paths (hold -81.1 ps at
``u_slice1/u_regs.u_event_bist_done.u_sync.stage1`` from
``u_mbist.done_toggle``: the capture clock comes through the ring clock mux
at 636.7 ps against 465.6 ps at the launch, as in the base layout's -74.2 ps)
and then spent 47 minutes in its boundary search beside two sign-off runs;
it was stopped there, and shift FF did not run. In the base layout's run
each shift session took about 5 minutes. The per-level setup figure now
matches flat: the ``scan_out[16]`` path from inside a slice that flat timing
read at -116.0 ps on the base layout is no longer the worst.

Power, IR drop and levels with the slice's own run
--------------------------------------------------

The slice's release run (see run ``rbd_slice_bank_clocks``) holds the slice
GDS's digest. ``signoff run signoff/rbd_top.toml --only power,ir,levels``
from a clean clone of commit 2e45d8a with the build folder linked in
(4 jobs, ``build/signoff/rbd_top_power``)::

    PASS  power   217.8 mW at TT on test=workload; each rbd_slice counts with
                  the 43.66 mW of its own run (174.6 mW in the four)
    PASS  ir      VDD 1.4953% (10.5 mV, at a cluster 3 port buffer on the
                  east strip), VSS 1.4437%, at most 2.2%
    PASS  levels  build/signoff/rbd_slice/report.json says PASS

``scripts/ir_sum.py`` on that report and the slice's: 1.495% + 0.448% =
1.943% against 3.0%, PASS.

The SDC after commit ec74e4e applies the ``scan_in`` bound into ring_clk
registers only when scan input pins exist (16,623 in the final netlist, 0
in the synthesized one, read by OpenSTA), so the final netlist's
constraints are those of the recorded run.

Release run (stopped)
---------------------

``signoff run signoff/rbd_top.toml --release`` from a clean clone of commit
2e45d8a with the build folder linked in (6 jobs, beside CI and the power
run) was stopped in drc after 77 minutes for the session's time; it has no
verdict. Finished: slack, electrical and clocks FAIL (under ``--release`` a
pending row does not make a check open), power and ir ERROR (``there is no
file build/signoff/rbd_slice/report.json``: the slice's release run had
emptied its folder and was still running), and lock, size, design,
placement, structure, grid, crossings, bench, macros, equiv, coverage,
gatesim, parasitics, corners, lvs, rtl, routing, exceptions, constrained,
sdc and mutants PASS. Running the two levels' release runs at the same time
was the mistake; the slice's run must end first.
