Top global route again, on the routed slice's views
===================================================

Run ``rbd_top_fourth_route`` stopped at its route gate. This run traces the
gate's misses on that run's global-route database, fixes their causes in the
flow, and repairs the database again from a fresh global route
(``flow/rbd_top/grt_again.tcl``, build folder ``build/rbd_top``, 6 threads,
slice views written one corner a session from the ECO slice of run
``rbd_slice_outline``; the placement and the tree are those of run
``rbd_top_fourth_route``, which used views written from that slice after its
tree).

What the gate read, and why
---------------------------

The gate of run ``rbd_top_fourth_route`` read the global route back from its
guides, which give no parasitics estimate (GRT-0008). Read from the SPEF of a
fresh global route of the same database (``estimate_parasitics
-global_routing -spef_file``, no overflow, 28.6% usage) with the same views,
it gave::

    func SS setup -56.4 ps hold -26.3 ps     (guides: -56.3, -67.3)
    func FF setup +117.3 ps hold -38.7 ps    (guides: +172.0, -42.0)
    shift SS hold -120.9 ps                  (guides: -102.7)
    shift FF hold -90.0 ps                   (guides: -58.1)

Sorted by start and end point, the misses fall in four groups:

- Slice to spine, into the crossbar's input skid entries: 648 endpoints from
  slice 2 at FF (-38.7 ps), 100 to 296 a slice at SS (-26.3 ps). The routed
  slice's view launches ``xbar_tx_data`` 40.1 ps earlier at SS and 19.5 ps
  earlier at FF than the view written after the slice's tree, which the top's
  placement, tree and first repairs used; the inputs' setup and hold
  constraints moved by only 9 and 5 ps, so the difference is the output paths'
  extracted wires and repair, not the slice's clock insertion. These paths
  need hold delay at the spine's inputs.
- ``scan_in`` into scan inputs in shift (-120.9 ps at SS): func cuts every
  path from ``scan_in``, and the flow's shift pass kept the func constraints,
  so no repair ever saw these paths. ``shift_hold.tcl`` now lifts the cut for
  the shift pass.
- Spill input setup (-56.4 ps at SS on ``spill_rdata`` into ``reentry_data``,
  100 endpoints): the flow read these paths from the SDC that the tree stage
  wrote, whose port delays count from the register that had the mean clock
  arrival when it was read. On this database that register's latency is
  585.2 ps against a fresh read's 623.9 ps, so the flow saw -17.6 ps where
  signoff's own read gives -56.4 ps. The global-route repair now reads the
  sign-off SDC fresh after the new route is estimated, and repairs every
  violating endpoint (at the flow's 10%, 158 of 175 were left alone).
- Scan inputs within the spine's re-entry key store at FF (-25 ps), which the
  flow's earlier hold repair had left at -20.7 ps.

First attempt
-------------

On the fresh read the run started at setup -62.8 ps and hold -36.8 ps (two
corners, func). Setup repair took every endpoint to +0.05 ps (154 buffers
removed, 281 cells resized, 45 inserted, 321 s). Hold repair found 2,277
endpoints, ran 4,383 s and ended at -3.4 ps on one crossbar skid entry from
slice 2, which it could not mend. The incremental route after it then
stopped on GRT-0116 (congestion) and the run ended without a database. The
hook now writes the repaired database before that route, lets the
incremental routes end congested, and ends with one full global route, which
must end without overflow.

Second attempt
--------------

The second attempt ran the same hook (build folder ``build/rbd_top``, 6
threads) and wrote the func-repaired database (``5_1_grt_func_repaired.odb``:
setup +0.05 ps, hold -3.4 ps in its incremental read, 4,443 s of hold
repair). Its incremental route ended congested again (GRT-0115, allowed now),
and the shift pass then stopped, since a congested incremental route leaves no
estimate (EST-0005). The hook now routes afresh before the shift pass, and
``RBD_GRT_RESUME=shift`` starts ``grt_again.tcl`` from the func-repaired
database; the run resumed so (8 threads).

On a fresh global route of the func-repaired database the func read was setup
-25.7 ps and hold -34.5 ps (two corners), against +0.05 and -3.4 ps in the
incremental read that the repair ended on: the incremental and the full
global route differ by 25 to 30 ps on some paths. The shift pass found 1,054
endpoints, put in 622 hold buffers and stopped at -65.1 ps on
``ring_snapshot[38]``'s scan input from ``scan_in[58]``. The last full route
ended without overflow (28.82% usage, M2 to M7), and the flow's func check
read setup -10.2 ps (TNS -144 ps) and hold -15.3 ps.

Route gate on that database (sign-off SDC, the SPEF of its last estimate, one
corner a session, views of the slice's third ECO round of run
``rbd_slice_bank_clocks``; ``flow/rbd_top/route_gate.tcl`` with the settings
of ``make -f flow/flow.mk top-route-gate``, run outside make)::

    GATE PASS func SS setup -13.8 ps hold +9.2 ps     (TNS -71.8 ps)
    GATE PASS bist SS setup -13.8 ps hold +9.2 ps
    GATE FAIL func FF setup +148.1 ps hold -15.5 ps
    GATE FAIL bist FF setup +148.1 ps hold -15.5 ps
    GATE FAIL shift SS setup +567.4 ps hold -65.9 ps
    GATE FAIL shift FF setup +706.0 ps hold -49.7 ps

Func at SS is within the gate (setup -13.8 ps on ``spill_rdata`` into
``reentry_data``, from -56.4 ps). Func hold at FF misses on the re-entry key
store (-15.5 ps into ``head_ray``, -13.1 ps on a scan input). Shift hold
misses on scan inputs fed from ``scan_in`` (-65.9 ps at SS into
``ring_snapshot[38]``, -32.1 ps into ``reentry_data[156]``) and by -8.0 ps on
``scan_out[17]``. The shift pass runs with the func clocks, so the 909 ps
period and the scan ports' 364 ps input budget bound the hold buffers that it
may put on those paths, where shift has 10 ns: the likely reason why it
stopped at -65 ps. Not done in this session: the shift pass with the shift
period on the scan ports, a last hold round at FF, the detailed route, the
final report, the scripted ECO stage and the top's signoff.
