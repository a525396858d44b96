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

The route gate's func FF session listed 857 endpoints under 0 ps (signoff
counted 865): 427 slice cluster inputs (``clu_ray_data`` of slices 0, 1 and
3, down to -12.1 ps; paths from a cluster input port through its port
buffer into the slice's Liberty view), 172 of the spill queue's ``wdata``,
158 crossbar skid entries (input 4's entry 2 the worst, -19.2 ps), 51
crossbar lane registers, 31 re-entry key entries and 18 others.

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
                         buffers below clock gates: crossbar lane gates 0,
                         1 and 3, re-entry key entry 1, crossbar input 4's
                         skid entries 0 and 2)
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
  first on ``u_slice0/clu_pkt_credit``): the first run stopped on the error,
  and a second, which caught it, refused 767 endpoints and was stopped
  before its route. The stage now lifts the mark for the insertion and puts it back on
  the port buffer's net, and counts any load that the resizer still refuses.
- ``rbd_hold_lists_shift`` (used with the clock ECO) returned three of the
  four lists and dropped the listed hold paths.

The global route's hold stage (``grt_hold.tcl``) sources the same
``hold_delay.tcl``. The base layout of run ``rbd_top_repairs`` was made
before these changes; a build from an empty folder at a later commit runs
that stage with them (the cluster inputs then get their buffers there too),
so its base layout, and the rounds on it, would not be this run's.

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
detailed route at 14 threads ended with 0 violations after 28 passes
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

Round rep2: threshold swaps
---------------------------

``eco_swap.tcl`` with the settings of variant ``swap`` (run
``rbd_top_repairs``, stopped there on the base layout): the port registers'
clock paths towards the mean arrival, setup, slew, hold, hold trials and
frozen trial cells, in one session on round ``rep1``'s layout and
extraction (func constraints, the flow's two corners). Every change swaps a
cell for the same footprint at another threshold voltage, so no wire
changes. About 33 minutes at 4 threads, the final report and GDS included::

    start            setup -46.0 ps   hold -0.7 ps
    port registers   7 of 614 beyond 45.45 ps of the mean at SS (excess
                     18.4 ps); 7 clock buffers swapped in two passes, none
                     beyond (worst 45.3 ps, read at the slow corner's late
                     arrival)
    setup            149 endpoints under the 15 ps margin, 113 cells one step
                     faster: +8.2 ps; five more passes of 7, 2, 2, 1 and 1
                     cells: +15.2 ps
    slew             9 pins over their limit, 6 drivers one step faster: none
    hold             466 endpoints under 8 ps, 321 cells one step slower;
                     then 10 and 0: hold +2.4 ps, 126 endpoints under 8 ps
    setup again      4 cells faster: +15.2 ps
    trials           none needed (no endpoint under 0 ps)
    end              setup +15.2 ps, hold +2.4 ps, TNS 0; 471 cells swapped,
                     none added, moved or resized

Fresh read, ``make -f flow/flow.mk top-eco-check RBD_ECO_CHECK_VARIANT=rep2``,
in ps::

                 round rep1               round rep2
    func  SS     setup -46.0  hold +11.0  setup  15.2  hold 11.0   PASS
    func  FF     setup 128.1  hold  -0.7  setup 130.8  hold  2.4   PASS
    bist  SS     setup -46.0  hold +11.0  setup  15.2  hold 11.0   PASS
    bist  FF     setup 128.1  hold  -0.7  setup 130.8  hold  2.4   PASS
    shift SS     setup 240.7  hold +11.0  setup 240.7  hold 11.0   PASS
    shift FF     setup 305.9  hold  -0.7  setup 305.9  hold  2.1   PASS

The routed picture ``runs/rbd_top_routed.png`` (``make -f flow/flow.mk
picture-top-routed``) is round ``rep2``'s layout.

Round rep2's GDS
----------------

Both rounds were made without ``RBD_VIEW_SOURCE=eco``, so the flow's GDS
step merged the slice's base layout into their GDS, and a first ``signoff
run --record`` on round ``rep2`` (clean clone of commit 751090a) failed lvs:
``rbd_slice is not drawn as in its library``. It was stopped. Round
``rep2``'s GDS was merged again with the ECO slice's layout (the flow's
``do-gds`` alone; the database is unchanged), and both rounds now merge the
ECO slice whatever ``RBD_VIEW_SOURCE`` says (``RBD_GDS_SETTINGS_rep1`` and
``_rep2`` in ``flow/flow.mk``, commit fce3cba). Round ``rep1``'s GDS, which
no check reads, was left as it was.

Sign-off
--------

``signoff run signoff/rbd_top.toml -j 6 --record --out build/signoff/rbd_top``
on a clean clone of commit 751090a with the build folder linked in, about
83 minutes (06:28 to 07:51 UTC, beside the own checks and the hand-off
views): **SIGNOFF PASS**, 29 checks pass; not applicable: frozen, antenna,
rebuilt, faults, record. Figures, all from that run::

    setup   func/bist SS +15.2 ps (u_balancer.tally_hash[0] to update_count[0]),
            TT +88.8 ps, FF +130.8 ps; shift SS +240.7 ps
    hold    SS +11.0 ps, TT +11.8 ps, FF +2.4 ps in func and bist
            (clu2_ray_data[16] into u_slice2), shift FF +2.1 ps
    clocks  core_clk port register skew 42.3 ps at SS, 33.5 ps at TT,
            30.8 ps at FF against 45.45 ps (0 of 612 over); clock pin slew
            49.0 ps at TT against 60 ps (0 of 16,624 over)
    slew    worst 319.7 ps at SS against 320 ps, 0 pins over in every mode
    ir      1.56% (10.9 mV, VDD), 1.45% VSS, against 2.2%
    power   217.5 mW on the workload at TT, 175.4 mW of it in the four slices
    route   0 router violations, 0 opens and shorts, 1,343,609 um,
            1,257,006 vias; drc 0 violations
    cells   82,251 at synthesis, 117,101 placed; die 376.704 x 388.80 um
            (146,462.5 um2)

Its figures are in ``runs/signoff.csv``. ``make ir-sum`` with the slice's
run ``rbd_slice_repairs``: 1.869% against 3%.

Own checks
----------

On round ``rep2``'s final netlist and SPEF with the ECO slice of run
``rbd_slice_repairs`` (``RBD_FINAL_TOP`` and ``RBD_FINAL_SLICE``):

- ``make flat-timing``: fails, 2 of 6 sessions. All 43,172 registers are
  clocked and no endpoint is unconstrained in each session::

    FIGURE func  SS setup_wns_ps -41.7 setup_violations 2 hold_wns_ps 11.0
    FIGURE func  FF setup_wns_ps 117.2                    hold_wns_ps  2.3
    FIGURE shift SS setup_wns_ps 240.7                    hold_wns_ps 11.0
    FIGURE shift FF setup_wns_ps 305.9                    hold_wns_ps  0.8

  (bist reads as func). The two misses are scan outputs in func and bist:
  ``scan_out[34]`` -41.7 ps, launched by ``u_slice3``'s chain end
  ``g_bank[3].u_bank.read_data[235]``, and ``scan_out[16]`` -0.4 ps.
  Signoff's slack check reads them through the slice's Liberty view and
  passes them; flat timing follows the chain-end register behind the
  slice's bank read clock gate.
- ``make layout-check``: 10 faults, as on the base layout: the slice's path
  into bank macro 0 (37.4 ps against 45 ps in func and bist), and
  cross-level port register skew on the crossbar links, -189.5, -161.0,
  -141.5 and -188.4 ps at SS and -131.8, -97.6 and -130.0 ps at FF against
  91 ps, each between a slice register and a spine clock gate's clock pin,
  and 101.0 ps at SS between slice 1's ``spare[49]`` and
  ``g_output[1].lane_data[49]``. The cluster links are within 45 ps (at most
  35.7 ps).
- ``make scan-shift``: pass, 59 chains of 722 to 737 flops (43,151).
- ``make reset-x``, ``make scan-isolation``: pass.
- ``make bist-ring-gates``: pass at both levels; the top's 16 macros clean
  and with one stuck-at fault each, ``BIST_CYCLES`` 1,284, and the
  self-test fails as it must.
- ``make handoff`` (views of both levels, see the integration notes, Views):
  every check passes but the top's Liberty at FF, whose late output on
  ``scan_out[40]`` is 5.5 ps under flat timing against 5 ps (518.1 against
  523.6 ps); ``make handoff-selftest`` passes.

Continuous integration: a clean clone of commit 751090a passed ``bash
.ci/run`` with HOME unset in about 21 minutes beside round ``rep2``, and one
of commit e6dd82e (this run's sign-off result, records and documents) in
about 17 minutes; the commits after it change this record only.
