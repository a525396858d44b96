=============
Design review
=============

The plan was checked against the requirements by working concrete cases
through it. Each row gives the case that failed, how serious it was, what the
plan does now and which run covers it. Rows R1 to R14 come from the review
of the first plan, and S1 to S3 from a second review of the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ready registered at both ends of a slice-spine link, the sender
       acts on a ready one cycle old. A ray sent after the receiver fills is
       lost, and one sent as ready returns is taken twice.
     - high
     - The receiver's ready flop drives the sender directly, and a two-entry
       skid buffer at the receiver absorbs the cycle. All other link
       signals stay registered.
     - ``test=random``, ``test=hot_bin``
   * - R2
     - Two rays read credit 1 for one bin in successive cycles and both go to
       the owner, which gets nine rays for eight slots. A credit returned
       between read and write is overwritten.
     - high
     - Credits are up/down counters per physical bin. The grant decides and
       takes the credit on the live value, with same-cycle returns added.
     - ``make model``, credit assertion in the RTL, ``test=hot_bin``
   * - R3
     - An apply reloaded the map over swapped bins that still held rays. A
       reset of one domain cleared its toggle and the other side took the
       edge as an apply.
     - high
     - Apply loads only the box and matrix, and the map changes only by swap.
       Toggle receivers re-align without an event while either side is in
       reset.
     - ``test=resets``, ``test=swap``
   * - R4
     - A core reset with a spill read outstanding left the fabric's response
       to pair with a later read. A write error was counted as written, so an
       old ray re-entered.
     - high
     - ``core_rst_n`` is the spill port's AXI reset, and the fabric port must
       reset with it. Any error response is sticky, stops re-entry and never
       forwards read data.
     - ``test=resets``, ``test=spill_errors``
   * - R5
     - With synchronized reset, readies and AXI valids stay live for the
       synchronizer cycles. Registers behind a disabled clock gate keep their
       power-up state, so the map need not come up as identity.
     - medium
     - The reset window, the minimum length and the running clocks are
       specified, and a transfer in the window is discarded. Clock gates of
       reset registers are enabled in reset. The spill port's AWVALID, WVALID
       and ARVALID are gated by ``core_rst_n`` itself, so they are 0 from the
       assertion as AXI4 requires.
     - ``test=resets``, ``test=spill_reset``, four-state reset simulation
       (Icarus)
   * - R6
     - At 48 bins a fixed bank of s mod 4 leaves two banks unused and the
       field widths overflow. At 16 the identity map names missing bins.
     - medium
     - Slot 8b + s lives in bank g mod NB at row g div NB, and every width,
       the map and the credits derive from the parameter.
     - ``make params``
   * - R7
     - A flush command sent beside the lane overtook a ray granted in the
       same cycle, and the bin's credit stayed at 7, stalling the swap.
     - medium
     - The flush is a marker in the owner's lane, behind every ray granted
       to the bin.
     - ``make model``, ``test=swap``
   * - R8
     - A ring node has one ring cycle to fill a read, but a request across
       the synchronizers takes several, so core values came back stale or
       torn.
     - medium
     - A snapshot command copies the core values into ring registers, and
       reads return the copy. The interface gives the age of a copy.
     - ``test=ring``
   * - R9
     - A dispatcher reading banks in fixed rotation blocks the writer's last
       free slot in about a quarter of bins, which gives 3.88 rays a cycle,
       and 3.56 with bins visited in a period of four.
     - high
     - Writer and dispatcher choose banks each cycle. The writer avoids
       the dispatcher's only bank when its bin has a free slot elsewhere,
       and the dispatcher reads outside the writer's bank.
     - ``test=workload``, ``test=hot_bin``
   * - R10
     - One power source a bump on a 40 um checkerboard holds the top's share
       only well below the expected power density.
     - high
     - Sources are the points along the M9 straps under each 16 um pad, and
       the 3% drop is split 0.8% slice and 2.2% top.
     - ``signoff`` ir at both levels, IR sum check of ``make signoff``
   * - R11
     - About 800 south-edge pins do not fit on one layer at the pin placer's
       default spacing (720 slots).
     - medium
     - The pins use M5 and M7 at one-track spacing, and are recounted with
       the final chain count.
     - ``scripts/check_floorplan``, global routing of ``rbd_top``
   * - R12
     - The spine's registers alone reach about 7,400 flops before the spill
       unit, and a re-entered ray arrives without its hash.
     - medium
     - The spine is planned at 8,000 flops, and ``rbd_reentry_key`` hashes
       re-entered rays from its own copy of the box and matrix.
     - ``test=random``, first synthesis cell and flop report
   * - R13
     - North slices half a pitch off the M4 and M6 tracks, and the east
       origin off the site grid, put about 1,100 pins a slice off-track.
     - medium
     - Outlines and origins snap to 8.64 um vertically and 1.728 um
       horizontally.
     - ``scripts/check_floorplan``
   * - R14
     - The packet latency omitted the SRAM's address edge and was one cycle
       short.
     - low
     - Recounted as 5 cycles against the limit of 6.
     - latency checks in the testbench (every run), ``test=workload``
   * - S1
     - A swap waiting for the routing pipeline to hold no ray of its hashes
       deadlocks when the spill buffer is full of such rays, which can
       neither spill nor be granted.
     - high
     - The pipeline condition is dropped. The swap waits only for the markers
       and full credits, and retags waiting rays at the exchange.
     - ``make model``, ``test=swap``
   * - S2
     - After a core reset the slice and the cluster disagreed on the packet
       link's beat credits, which overflows the cluster or stalls the link.
     - high
     - The slice restarts with 16 credits, ignores credit pulses in reset,
       and the cluster's link logic must reset with ``core_rst_n``.
     - ``test=resets``, ``test=hot_bin``
   * - S3
     - A bounded workload that visits bins at random keeps filling bins whose
       packets are still out, so it spills and cannot show 3.9 rays a cycle.
     - medium
     - No design change. The workload picks only bins with fewer than 8 rays
       outstanding, and the uniform random case is measured on its own.
     - ``test=workload``, ``test=random``
   * - C1
     - The cluster ports lay on the slices' pins at the die edge, so 2,092
       nets had no top-level wire or buffer, and parasitics and electrical
       failed.
     - high
     - The slices sit 6.912 um inside a port strip on the west and east
       edges. Every cluster port lies on the die edge level with its slice
       pin and has one buffer in the strip, placed by query and fixed. The
       specification derives the strip's part of the cluster budget.
     - ``scripts/check_floorplan.tcl`` (2,092 port buffers in their strips),
       run ``rbd_top_fourth_route``
   * - C2
     - The top's tree split near its root: about 600 ps of each crossbar
       path's clock was unshared, gated and free branches were balanced as
       macros, and the slices' pins hung at the end of one root wire.
     - high
     - A scripted trunk, hub and equal slice branches; the tree builder runs
       only below the spine root; clock gates hang on the register tree at
       the tap that levels their registers, with delay steps where no tap is
       early enough; the spine is levelled with the slices' view insertion.
     - ``flow/rbd_top/clock_report.tcl`` in runs ``rbd_top_clock_trunk``
       (trials) and ``rbd_top_fourth_route``; on the routed top of run
       ``rbd_top_fifth_route`` signoff read port register skew of 59.9 ps at
       SS against 45.45 ps (112 of 612 port registers), and 81.65 ps (144)
       on ECO round 1's layout, whose whole route laid the clock nets again
       (run ``rbd_top_eco_route``). ECO round 2 (run ``rbd_top_eco2``) swaps
       to super-low threshold the buffers of branches that arrive more than
       20 ps after their parent's mean (36 buffers, the late main branch
       among them), splits the 7 clock pins over 55 ps of slew at SS, and
       keeps every untouched clock net's wires through its route; its
       figures are in that run's record. ECO rounds 10 to 12 (runs
       ``rbd_top_eco10`` to ``rbd_top_eco12``) measure the port registers
       against the mean of all the clock's registers, as signoff's check
       does, and swap threshold steps above the leaves (round 10: 18
       buffers; round 11: the crossbar lane's clock gate, one level-2
       buffer faster and the level-1 buffer above the balancer's early
       registers slower, which moves that mean later). Round 12, the
       delivered top, reads 37.8, 37.6 and 44.9 ps at SS, TT and FF against
       45.45 ps, none over (fresh read one corner a session; the signoff
       figure is in run ``rbd_top_eco12``'s record)
   * - C3
     - Repair ran at placement and then only in an ECO after routing, so
       detailed routing started about 140 ps short.
     - high
     - Setup and hold repair after the tree, setup repair again after
       global route and a func check, and a route gate that reads every
       mode's sign-off SDC on the global route, one corner a session. The
       global-route repair runs on a fresh route with a fresh read of the
       sign-off SDC (``flow/rbd_top/grt_again.tcl``), since the tree stage's
       written SDC counted port delays from a mean arrival 39 ps off; every
       violating setup endpoint is repaired there; the shift pass lifts the
       func cut on ``scan_in``; and the gate reads the SPEF of the last
       estimate, since guides read back give none (GRT-0008).
       The gate's sessions also list every endpoint under 8 ps of hold with
       its hold path, and a stage after the global route puts delay buffers
       in front of them within their setup slack, or in front of a pin of
       that path with setup room (``flow/rbd_top/grt_hold.tcl``), in two
       rounds; the flow's own hold repair after global route, on the
       incremental route's estimate, left up to -65.9 ps that the full route
       showed and on the repaired RTL did not end, so it no longer runs
       there.
     - ``make -f flow/flow.mk top-route-gate``, runs ``rbd_top_fourth_route``,
       ``rbd_top_grt_again`` and ``rbd_top_fifth_route`` (gate passed in all
       six modes and corners: func SS setup -7.5 ps, worst hold -3.1 ps at
       FF). The routed top then read -70.7 ps of setup and -19.3 ps of hold
       at FF, so the detailed route still moved timing by 60 ps. Run
       ``rbd_top_repairs`` (repaired RTL): the gate, after two hold rounds,
       read setup -35.2 ps and hold -14.4 ps at FF and was passed at bounds
       of -45 and -15 ps; routed, -70.8 ps and -19.2 ps (signoff fails on
       slack)
   * - C4
     - test_mode and scan_en had no buffer tree, since case analysis kept them
       from repair (1,053 ps of slew at the ring clock mux copy).
     - high
     - Both nets are repaired with the analysis lifted after placement and
       after the tree.
     - run ``rbd_top_fourth_route`` (914 buffers on six nets at placement)
   * - C5
     - The ring clock mux copy lost its core_clk input, so one chain did not
       shift.
     - high
     - ``flow/rbd_top/cts_post.tcl`` joins every copy of the mux to the tap it
       chooses, and names each copy in its log.
     - run ``rbd_top_fourth_route`` (both copies joined); run
       ``rbd_top_fifth_route``: ``scripts/scan_shift.sh`` shifts all 59
       chains of the routed top (43,151 flops), chain 17 among them
   * - C6
     - A fresh read of the ECO database disagreed with the repair stage, and
       shift hold buffers broke a scan output in func.
     - medium
     - Each repair stage ends with a read of the other mode (func after
       shift), and shift hold keeps the gated registers' checks. Figures in
       run records come from fresh reads. The slice's ECO round reads shift
       hold in sessions of its own before it (``eco_shift_list.tcl``, which
       gives signoff's figure on the same database), mends those endpoints,
       and reads them again in func at its end.
       At the top the ECO stage (``flow/rbd_top/eco_delay.tcl``) takes its
       hold endpoints from sessions that read every mode and corner on the
       routed top's extraction, caps each endpoint's delay by its setup
       slack, and ``make -f flow/flow.mk top-eco-check`` reads the result
       again in every mode and corner on its own extraction.
     - ``flow/rbd_top/shift_hold.tcl``, run ``rbd_slice_bank_clocks`` (slice
       ECO), run ``rbd_top_fifth_route`` (top ECO), run
       ``rbd_top_eco_route`` (its routed result: the fresh read and the
       whole signoff run agree, setup -44.8 ps and hold -29.9 ps, both
       open); run ``rbd_top_eco2`` (the second round reads round 1's
       extraction, moves its hold lists by what its own session reads after
       the clock change, and keeps the clock wires, so the whole signal
       route moves only signal wires; fresh read and signoff figures in
       that run's record); run ``rbd_top_eco4`` (fresh read and whole
       signoff run agree: setup -46.1 ps, hold -14.5 ps at FF); runs
       ``rbd_top_eco6`` to ``rbd_top_eco12`` (threshold swaps only, no
       wire changed, ``flow/rbd_top/eco_swap.tcl``: each stage's own
       session and the fresh read of its saved database agreed to 0.1 ps
       up to round 10; in round 11 the session, which holds both corners
       and so picks the port reference pin nearest the mean at both, read
       the spill read port's worst input path 3.1 ps above the fresh read
       of one corner; round 12 reads setup +1.4 ps at SS and hold +1.7 ps
       at FF in every mode, all six modes and corners passing); run
       ``rbd_top_repairs_eco`` (repaired RTL: round ``rep1`` on the base
       layout's extraction, fresh read setup -46.0 ps at SS and hold -0.7 ps
       at FF against -70.8 and -19.2 ps on the base; round ``rep2``'s
       threshold swaps, fresh read +15.2 ps and +2.4 ps with all six modes
       and corners passing; signoff figures in that run's record)
   * - C7
     - The ECO's detailed route stopped on DRT-1231 beside new cells.
     - medium
     - The slice's ECO round met it three times on untouched scan pins
       beside new cells (run ``rbd_slice_outline``); it now reroutes the
       signal nets of every cell within 3 um of a changed one and retries
       with the named pins' nets cleared, and both ECO rounds of run
       ``rbd_slice_bank_clocks`` routed clean at the first attempt. At the
       top, keeping the untouched wires saved no router time (the router
       worked over the whole die in every pass) and ended on DRT-1231 in
       pass 2 on an untouched skid counter's scan enable pin; the
       incremental global route in a session of its own then left the
       ECO's 557 new nets without guides. The top's ECO stage
       (``flow/rbd_top/eco_route.tcl``, ``RBD_ECO_ROUTE=all``) now removes
       every signal wire, runs pin access and a whole global route, stops
       if any net lacks guides, and routes in detail on the ECO's placement
       with the slices on the delivered slice abstract. It completed with 0
       violations, and its layout is the delivered top. The whole route
       moves timing away from the ECO's own estimate (setup -44.8 ps and
       hold -29.9 ps in the fresh read against -13.4 ps and -1.1 ps), so
       the stage does not close timing by itself. A dump of every register
       clock arrival showed why: the whole route had laid the clock nets
       again, +22.3 ps on average and up to +71.4 ps. The second round
       (``RBD_ECO_KEEP_CLOCK=1``) types the wires of every untouched clock
       net FIXED (``flow/rbd_top/wire_type.tcl``, checked on its raw data
       and by ``make -f flow/flow.mk wire-type-selftest``), so the router
       neither rips them up nor routes them, and types them ROUTED again
       after the route. That route left two hold buffers' outputs shorted
       on M2 to kept clock leaf wires that run over them, which the router
       did not report and signoff's lvs and routing checks found. The
       ECO stage now moves every new or named ECO cell that a clock wire
       crosses to the nearest free site clear of clock wires
       (``rbd_clock_clear``, ``RBD_ECO_CLOCK_CLEAR``) instead of routing
       the clock nets again. Round 4 moved round 2's two buffers this way,
       kept every other net's wires and routed 9 nets: 0 violations in 28
       minutes, and signoff's lvs, drc and routing pass. Round 5 kept
       117,097 nets for a route of its 1,002 changed nets and ended twice
       with 734 violations that the router left unchanged for 64 passes,
       also after the named kept nets were released. Rounds 6 to 12 route
       nothing: they swap cells between threshold voltages, which share
       footprint and pins, so no detailed route runs and DRT-1231 cannot
       arise; round 12's layout was signed off. It is of the RTL before
       commit 6cb74d0, and the top of the repaired RTL is built anew. On
       it, round ``rep1`` (2,621 hold buffers, 8 clock pin buffers, 406
       resized cells) kept 1,879 clock nets' wires, moved 396 new cells
       clear of them and routed every signal net: 0 violations after 28
       passes in 82.5 minutes, and signoff's lvs, drc and routing pass on
       its swapped successor, round ``rep2``.
     - run ``rbd_slice_bank_clocks``; run ``rbd_top_eco_route`` (three
       route attempts, fresh read of the result); run ``rbd_top_eco2``
       (kept clock wires; two shorts found by signoff lvs); run
       ``rbd_top_eco3`` (every untouched net kept: the route ended clean in
       8 passes, 51.7 minutes; not signed off); run ``rbd_top_eco4``
       (``signoff run --record``, commit 109a5d3: lvs, drc and routing
       pass); run ``rbd_top_eco5`` (two routes, 734 violations each); runs
       ``rbd_top_eco6`` to ``rbd_top_eco12`` (no route); run
       ``rbd_top_repairs_eco`` (repaired RTL, rounds ``rep1`` and ``rep2``)
   * - C8
     - The slice's SDC bounded its resets from the mean register arrival,
       the top's from the clock edge.
     - low
     - Both count from the clock edge, with the reason in the SDC.
     - run ``rbd_slice_outline``
   * - C9
     - The spine's 138.24 um rested on one overflowed global route at
       69.12 um.
     - low
     - At the 54% slice outline the spine is 134.784 um wide and 388.80 um
       high, more area than it routed in, and its first global route ended
       without overflow (M3 at 43% usage).
     - run ``rbd_top_fourth_route``
   * - C10
     - Mutants survived every bench run without an analysis: the swap close
       in ``rbd_bin_table`` stuck off for one bin, two age bits of the bin
       store stuck at 1, the slice's box base z loaded without an apply, and
       the quantizer's first valid without its reset.
     - medium
     - ``test=swap`` holds a swap open on every bin, ``test=ring`` times a
       lone ray in every bin, and ``test=random`` applies a matrix that reads
       every cell bit. These checks fail on copies of the frozen RTL with
       the close stuck off for bin 0, 77 or 127, either age bit stuck at 1,
       or the base loaded without an apply. The quantizer's valid differs only under a
       reset shorter than two edges. The six survivors of the frozen RTL are
       analysed in the run record on the bench and mutants (section Current
       survivors), and ``test=resets`` now sweeps a ring reset across a
       ``SWAP_REQ`` crossing, on which the swap shadow survivor's analysis
       rests. Two survivors can still change a port: bit 29 of ``PACKETS``
       after 2^29 packets, and a second flush marker that moves a swap's
       exchange by one cycle, which the interface specification leaves free.
     - ``test=swap``, ``test=ring``, ``test=random``, ``test=resets``,
       ``signoff`` mutants at both levels (commit 68e6b77)

Status of the covering runs
===========================

- Every bench run named above passes on the RTL of commit 6cb74d0, through
  ``signoff run`` at both levels (the slice's whole run ``rbd_slice_repairs``
  ends SIGNOFF PASS, and the top's bench runs in CI). The throughput case of
  R9 gives 3.953 rays a cycle (``test=workload``). The bank sharing checks
  of R9 in ``test=hot_bin`` came later and pass on that RTL in CI (clean
  clone of commit 874a54f). They have not run on either level's netlists.
- ``make model`` passes both Murphi models at commit 0bed9b2, and the
  pipeline model with the earlier swap rule shows the S1 deadlock. The
  credit assertion of R2 is in ``rbd_bin_table`` and held in every bench
  run. The models abstract the crossbar's input queues as before, so they
  were not changed for the queue entries of commit 3036cbf.
- ``make params`` (R6) elaborates and passes ``test=random`` and
  ``test=swap`` at 16 and 48 bins per slice (CI clone of commit e74ca20).
- ``scripts/check_floorplan`` (R11, R13) passes on the placed slice and on
  both levels' flow settings. Global routing of the top, which R11 also
  names, ends without overflow once the spine is 138.24 um wide (run
  ``rbd_top_first_route``); at the planned 69.12 um it overflowed (run
  ``rbd_top_wide_spine``).
- ``signoff ir`` for R10 passes at both levels: 0.51% at the slice against
  0.8% (run ``rbd_slice_eco``) and 2.105% at the top against 2.2%, read from
  the points on the M9 straps under each bump pad (run
  ``rbd_top_second_route``); ``scripts/ir_sum.py`` adds them to 2.611%
  against 3%.
- The four-state reset simulation of R5 is ``scripts/reset_x.sh``, which
  passes on the ECO slice netlist of run ``rbd_slice_eco`` and on the routed
  top's netlist of run ``rbd_top_second_route``.
