Bench and mutants on the first integrated RTL
=============================================

The project ran ``signoff run signoff/rbd_top.toml --only lock,design,bench,mutants``
and the same at the slice level (the slice is tested where it stands, as
``dut.u_slice0`` to ``dut.u_slice3``), with the bench's eight runs. Figures
come from the run at commit d40ed28 unless a row says otherwise.

First failures
--------------

The first full bench run failed in every test on the packet latency::

    ERROR scoreboard: cluster 1: first beat of bin 1.31 came 7 cycles after the bin was ready, limit 6

The ready queue registered each append, so a full bin was popped two cycles
after its last slot was chosen. An appended bin now passes straight to the
dispatcher when the queue is empty (commit 490ba15).

The sustained workload then gave 3.844 rays a cycle against the goal of 3.9.
Counters added to a scratch copy of the RTL showed about 1% of writes stalled
on the dispatcher's bank, and each crossbar input lost 4.2% of its cycles,
because a stalled receive lane shifts one slice's rays against the rotating
permutation and they then collide at the crossbar outputs. The writer now
chooses its bank first and the dispatcher waits instead (commit 3e66782).

``test=ring`` read ``ARRIVAL_COUNT`` 36 for 37 rays of one hash. The crossbar
paired the load strobe of the map-read register with its previous hash, so
every arrival was counted under the ray before it (fixed in ae40abc).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``rays_per_cycle`` (``test=workload``)
     - 3.844
     - 3.953
   * - First beat after the bin is ready, bench count (cycles)
     - 7
     - 6
   * - ``ARRIVAL_COUNT`` for 37 rays
     - 36
     - 37

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - rbd_top
     - rbd_slice
   * - bench (12 items)
     - PASS
     - PASS
   * - mutants (26 of 30, 14 of 20 in control)
     - PASS, 7 survivors, 602 s at 6 jobs
     - PASS, 4 survivors, 147 s at 6 jobs
   * - ``bench_rays_per_cycle``
     - 3.953
     - 3.953
   * - ``bench_random_rays_per_cycle``
     - 2.607
     - 2.607
   * - ``bench_bist_cycles``
     - 1,284
     - 1,284

Survivors
---------

At the top level, four survivors are now caught by sharper checks (commit
ac83f0a), each seen to fail on a hand-mutated copy of the RTL:

- the spine's box copy loading without an apply (``test=random`` writes new
  shadows without an apply while rays re-enter)
- the ``EPOCH_LEN`` shadow written on cycles without a ring write
  (``test=ring`` holds every read-write register across other writes)
- bit 2 of one hash's arrival counter stuck at 1 (``test=ring`` checks three
  hashes)
- slice 0's BIST start not restarting the March element (``test=bist`` runs
  a second BIST with faults above row 31 in slice 0 only)

Three remain, each with its reason:

- A row bit cleared after the last BIST operation reaches only the SRAM
  address while chip enable is low. No output can show it.
- The first stage of a toggle synchronizer inverted gives the same events
  once both stages are filled, because an event is a change of the
  synchronized value. It differs only before the reset has acted.
- Bit 29 of a 32-bit packet counter needs 2^29 packets, out of reach of a
  short run. The low bits are checked exactly against the scoreboard.

Survivors at commits ac83f0a and 9cb3599
----------------------------------------

The RTL changes after d40ed28 moved the draw. The CI run of commit ac83f0a
(``signoff run --only lock,design,bench,mutants`` at both levels, from a clean
clone, 4 jobs) passed both levels with these survivors. Two of them are open
and need better tests:

- ``rbd_bin_table.sv:144``, the close of the two swapped bins stuck off. The
  swap still completes, since rays granted to the old bins drain through the
  age timer, and the scoreboard accepts either mapping of a swapped hash
  while a swap runs. The test needed: rays offered well after the close and
  before the exchange must arrive in the new owner's bin, while the old
  owner withholds credits. The protocol models have the same blind spot
  (a swap with bins that never close still completes when traffic stops).
- ``rbd_balancer.sv:223``, one bit of a slice's hottest count stuck at 1.
  The bench accepts any hash of the busiest and idlest slices in a balancer
  swap. With traffic from one cluster every arrival is counted, so the
  proposed pair can be predicted and checked exactly.

The others are the three explained above (the synchronizer stage, the BIST
row bit and bit 29 of a packet counter) and, at the slice level, an age
counter bit and an age register bit stuck at 1, the slice's box copy loading
without an apply, and a reset synchronizer stage stuck in the quantize
stage's valid logic, which have not been analysed.

Commit 9cb3599 added both tests to ``test=swap``, and each fails on a
hand-mutated copy of the RTL. The CI run of 9cb3599 (clean clone, 8 jobs)
then caught the balancer mutant. The swap-close mutant still survives: the
new check covers the two bins of the swap it makes, and the surviving
mutant most likely cuts the close of one other bin index, since the tool
unrolls the loop over bins. It stays open, with the slice-level survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - rbd_top
     - rbd_slice
   * - mutants, commit ac83f0a, 4 jobs
     - PASS, 5 survivors, 802 s
     - PASS, 4 survivors, 221 s
   * - mutants, commit 9cb3599, 8 jobs
     - PASS, 4 survivors, 498 s
     - PASS, 4 survivors, 156 s
   * - ``bench_rays_per_cycle``
     - 3.953
     - 3.953
   * - ``bench_random_rays_per_cycle``
     - 2.57
     - 2.57
   * - ``bench_bist_cycles``
     - 1,284
     - 1,284

Not checked here
----------------

Coverage, gate-level simulation and equivalence were not run. An RTL
assertion in ``rbd_dispatch`` fires before the reset has acted when an own
Verilator run starts from random register values; the sign-off's gate-level
runs carry no assertions, and the bench passes from random and all-ones
starts with assertions off.

Survivors at commit 3ac61e8
---------------------------

The bench gained three checks, each seen to fail on a hand-mutated copy of
the RTL: a sweep in ``test=swap`` that holds 64 swaps open in turn and
requires rays offered between close and exchange to spill and arrive only in
the new bin (close stuck off for bin 77 alone: "ray 000024dc, offered while
its swap had closed both bins, was written in slice 2 without spilling"), a
lone ray in every bin at ``AGE_LIMIT`` 4 in ``test=ring`` (an age bit stuck at
1 sends a packet 8 cycles after its write), and a hash matrix in
``test=random`` that reads every cell bit (a box base loaded without an
apply puts a ray in bin 2.14 instead of 2.16). ``signoff run --only
lock,design,bench,mutants`` then gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control
     - Survivors
   * - ``rbd_slice``
     - 30 of 30
     - 19 of 20
     - 1
   * - ``rbd_top``
     - 28 of 30
     - 18 of 20
     - 4

The slice's survivor drops the reset of the quantizer's first valid, which
loads the intake's valid, 0 from the first reset edge, so it differs only
under a reset shorter than two edges. At the top, the same-slice compare of
the second flush marker stuck at 1 sends bin B's marker a second time one
cycle later when A and B belong to different slices. The second marker
reaches a bin that is already flushed and costs one lane cycle, and neither
the marker count nor the exact latency during a swap is specified, so no
check can fail on it. The other three are the packet counter's bit 29, the
inverted first synchronizer stage and the BIST row bit, explained above.
Coverage is 100% of lines at both levels, and 99.6% (slice) and 99.8% (top)
of branches. The one uncovered top branch, in ``rbd_ring_node``, needs eight
valid ring bytes in a row, which no legal frame has.

Survivors at commit 3036cbf
---------------------------

The mutant run on the RTL before commit 3036cbf passed both levels with seven
survivors, six at the top and one at the slice level. Each was read against
the RTL and the interface specification. Only one of them changes anything
that the specification fixes at a port or register within a run of practical
length: bit 0 of the
hash in the second skid entry of crossbar input 1, stuck at 1, which moves
arrivals of an even hash to its odd neighbour in ``ARRIVAL_COUNT``. The ring
test sent its arrival rays from cluster 0 alone, and its only even hash
with rays was saturated at 4,095.

The bench gained three checks:

- ``test=ring`` lets each cluster alone send 24 rays to each of two hashes
  (18 and 109 from cluster 0, 76 and 51 from cluster 1, 39 and 88 from
  cluster 2, 113 and 14 from cluster 3), and ``ARRIVAL_COUNT`` of each must
  read exactly 24. Three packets' worth for one bin wait for its slot
  credits, so the input queue of that cluster's crossbar input fills. The
  two hashes of a cluster are complements, so a hash bit stuck at either
  value moves arrivals of one of them.
- ``test=bist`` runs a fourth BIST with two stuck-at cells in every macro,
  one stuck at 1 above row 31 and one stuck at 0 below it. The up (r0, w1)
  element of the solid background meets the upper cell first, so
  ``BIST_BANK`` must give the upper row, although the lower row fails later
  in the March. Before, each macro had one faulty cell, so a first failing
  address that later mismatches overwrite went unseen, and only slice 0 had
  faults above row 31.
- ``test=swap`` swaps the bins 1.29 and 2.7, holding 3 and 5 rays, with
  ``AGE_LIMIT`` at 0. Each bin must leave as one packet of exactly the rays
  it held, and after the exchange a lone ray in either bin must stay for 300
  cycles, because only a full bin, its age or a flush marker may send it.

Each check was seen to fail on a copy of the RTL changed by hand, built
outside ``rtl/`` and run without RTL assertions, as the mutant runs are. The
assertion on the one-hot hash in ``rbd_xbar`` stops the changed crossbar in
the bench's own runs before any check.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run
     - First error
   * - Bit 0 of the second skid entry's hash stuck at 1, every input
     - ``test=ring``
     - ``ARRIVAL_COUNT of hash 76 reads 00000016, expected 00000018``, and
       the same for hashes 18, 88, 14 and 100
   * - Bit 1 of that hash stuck at 0, every input
     - ``test=ring``
     - the same for hashes 18, 51, 39 and 14
   * - First failing row loaded at every mismatch
     - ``test=bist``
     - ``node 1 register 32 (BIST_BANK first failing address with a later
       failure in a lower row) reads 00000101, expected 00002301``
   * - Flush requests never cleared
     - ``test=swap``
     - ``bin 1.29 sent a lone ray after its swap with AGE_LIMIT 0``

The other six stay listed:

- ``rbd_spine_regs.sv:173``, bit 4 of the reset value of the hash A shadow
  of ``SWAP_REQ`` inverted. The shadow is read only when the swap toggle
  changes, and only a ``SWAP_REQ`` write changes it, which loads the shadow
  at the same ring edge. A ring reset clears the toggle too, but the core
  receiver is realigned within three core edges of the pin and the ring
  logic takes its reset values three or four ring edges later, so no event
  follows and the reset value is never taken.
- ``rbd_slice_regs.sv:272``, bit 29 of a slice's ring copy of ``PACKETS``
  stuck at 0. It shows only after 2^29 packets, about 4 x 10^9 core cycles,
  and the low bits are checked exactly against the scoreboard.
- ``rbd_sync.sv:13``, the first stage of slice 3's apply synchronizer
  inverted. An event is a change of the synchronized toggle, and inverting
  both samples gives the same changes. They differ only before the reset has
  acted, and the receiver is realigned while either side is in reset.
- ``rbd_bin_table.sv:321``, the same-slice compare of the second flush
  marker stuck at 1. With the bins on two slices both markers leave in the
  cycle after the close, because a receive lane never stalls outside BIST,
  and the mutant sends bin B's marker once more in the next cycle. That
  marker reaches a closed bin that is empty or already queued, and its
  flush request is cleared when the packet ends, before the credits are back
  at 8 and the exchange lets a ray in. What remains is one lane cycle and an
  exchange one cycle later, and neither is specified.
- ``rbd_mbist.sv:82``, bit 5 of the March row cleared after the last
  operation. Chip enable is low from then on, every recorded row comes from
  a read issued earlier, and the next start loads row 0, so the row reaches
  only the address pins of idle macros.
- ``rbd_quantize.sv:86`` (slice level), the reset of the quantizer's first
  valid dropped. The intake's valid is 0 from the first reset edge and the
  second stage's valid is held at 0, so the first stage takes that 0 at the
  second edge. Only a reset shorter than two edges could show it, against a
  minimum of 44 core cycles.

A copy of the RTL with the last five changes at once, each in every instance
of its module, passes all eight runs, the three new checks included.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All mutants
     - Control
     - Survivors
     - Time
   * - ``rbd_top``
     - before 3036cbf
     - 26 of 30
     - 18 of 20
     - 6
     -
   * - ``rbd_top``
     - 3036cbf, new checks
     - 27 of 30
     - 18 of 20
     - 5
     - 998 s at 3 jobs
   * - ``rbd_slice``
     - before 3036cbf
     - 30 of 30
     - 19 of 20
     - 1
     -
   * - ``rbd_slice``
     - 3036cbf, new checks
     - 30 of 30
     - 19 of 20
     - 1
     - 524 s at 1 job, beside the top's run

The draw at 3036cbf kept the same survivors apart from the caught one. At
the slice level one drawn mutant (the BIST controller's active flag stuck in
its drain logic) was proved equivalent and replaced. The eight runs take
18.6 s in the project's own build, against 18.3 s before, and 15.6 s in the sign-off's
bench. ``test=swap`` grew from 58,381 to 61,386 cycles, ``test=ring`` from
60,688 to 64,150 and ``test=bist`` from 12,403 to 15,941.

The arrival check does not reach the re-entry input's queue, because
re-entered rays arrive beside slice traffic, and then not every arrival is
counted. Each burst passes only two of its 24 rays through the second skid
entry, so a change of the crossbar's timing could take the fill away without
any check failing.

Survivors of the frozen RTL
---------------------------

The RTL has not changed since the freeze at commit 984803a, and the bench
had not changed since commit f3f3680. ``signoff run --only
lock,design,bench,mutants -j 2`` on commit 97dbf86 drew the same survivors
as at 3036cbf: five at the top and one at the slice level. The survivors
that the design review lists under C10 came from the draw of commit ac83f0a.
Repeating that draw with signoff 1.6d on an export of ac83f0a
(``signoff run signoff/rbd_slice.toml --only design,bench,mutants``) names
the slice's four:

- ``rbd_bin_store.sv:222``, bit 1 of the incremented age stuck at 1
- ``rbd_bin_store.sv:216``, ``age[252]`` (bin 31, bit 4) stuck at 1
- ``rbd_slice_regs.sv:214``, the apply condition of ``box_base_z`` stuck at 1
- ``rbd_quantize.sv:86``, the reset of the quantizer's first valid dropped

The first three and the top's swap close (``rbd_bin_table.sv:144`` at
ac83f0a, now line 162) were applied by hand to a copy of the frozen RTL,
switched by plusargs in one build, and the bench of f3f3680 fails on each:

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run
     - First error
   * - Close stuck off for bin 0, 77 or 127 alone
     - ``test=swap``
     - ``ray 00002f7f, offered while its swap had closed both bins, was
       written in slice 2 without spilling`` (bin 77), and the same in
       slices 0 and 3
   * - Bit 1 of the incremented age stuck at 1, in every bin, bin 0 or bin
       31
     - ``test=ring``
     - ``lone ray 000028e4 of bin 0.0 was sent 31 cycles after its write,
       AGE_LIMIT 4 allows 48 to 96`` (bin 0)
   * - Bit 4 of bin 31's age stuck at 1
     - ``test=ring``
     - ``lone ray 00002960 of bin 0.31 was sent 8 cycles after its write``
   * - ``box_base_z`` loaded in every cycle
     - ``test=random``
     - ``ray 00002c33 (hash 28) delivered in bin 0.6, expected 0.28``

The quantizer's reset is the slice survivor below.

Current survivors
-----------------

Each survivor was read against the RTL. To see what each one changes at the
ports, we built one scratch copy of the RTL in which every survivor is switched on
by a plusarg in every instance of its module, with a bound monitor that
prints all outputs of ``rbd_top`` at each core edge where one of them
changes. All eight runs of each survivor were compared with the unmutated
run of the same build (sign-off flags, seed 1). Every run passed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outputs in the eight runs
   * - ``rbd_spine_regs.sv:173``, bit 4 of the reset value of swap hash A
     - identical
   * - ``rbd_slice_regs.sv:272``, bit 29 of the ring copy of ``PACKETS``
       stuck at 0
     - identical
   * - ``rbd_sync.sv:13``, first synchronizer stage inverted
     - identical
   * - ``rbd_bin_table.sv:321``, same-slice compare of the second marker
       stuck at 1
     - ``test=ring`` differs from edge 53,555, where ``clu3_ray_ready``
       falls one cycle early during a swap under traffic, and ends 11
       cycles sooner. The other seven are identical.
   * - ``rbd_mbist.sv:82``, row bit 5 cleared after the last operation
     - identical
   * - ``rbd_quantize.sv:86`` (slice), reset of the first valid dropped
     - identical

The reasons, each against every legal port sequence:

- Swap hash A's reset value reaches a port only if the core takes a swap
  event while the shadow still holds it. Only a ``SWAP_REQ`` write toggles
  the swap flop, and it loads the shadow at the same edge. A ring reset
  clears the toggle, but the core receiver is realigned from within three
  core edges of the pin until two or three edges after its release, and
  the cleared toggle reaches the core within 23 ns of the pin, against the
  40 ns minimum. ``test=resets`` now checks this step (below).
- ``PACKETS`` bit 29 is set only after 2^29 packets of one slice. A packet
  has at least one beat and the link carries one beat a cycle, so this
  needs at least 2^29 core cycles, 0.49 s
  at 1.1 GHz and about 14 hours of the bench at its 10 us of simulated
  time a second. The low bits are checked exactly. It stays a survivor.
- An inverted first stage inverts both samples that the receiver compares,
  so the events fall on the same edges. The two differ only in the first
  two edges after power-up, which the reset covers, since it holds the
  receiver realigned for at least 44 core cycles.
- With bins A and B on two slices, both markers leave in the cycle after
  the close, because a receive lane stalls only in BIST, and the mutant
  sends B's marker once more in the next cycle. That costs slice B's lane
  one cycle and delays the exchange by one cycle. The second marker
  reaches bin B before any ray of the new map can, and its flush request
  is cleared when B's last packet ends, so no bin is flushed early. The
  interface specification fixes neither the lane cycles that a swap costs
  nor the cycle of its exchange, and rays that meet a running swap may
  spill or wait, so the mutant is a legal implementation and no check
  derived from the specification can fail on it. It stays a survivor.
- After the last March operation the row reaches the macros' address pins
  for the four drain cycles with chip enable low, which the macro ignores,
  and, in ``test_mode``, the read register's fold of the collar outputs.
  That register leaves the slice only through a packet beat or a scan
  chain. No packet is sent while BIST runs, and the RTL's scan outputs are
  tied low. Every recorded row comes from an earlier read, and the next
  start loads row 0.
- Without its reset the quantizer's first valid still loads the intake's
  valid in every cycle of a reset, because the second stage is held empty.
  The intake's valid is 0 from the first reset edge, so the first valid is
  0 from the second. Only a reset shorter than two edges could show it.

The swap hash survivor rests on the receiver's realignment, which no run
exercised for swaps: ``test=resets`` swept resets across the snapshot and
apply crossings only, and a copy of the RTL with the swap receiver's
realign tied off passed all eight runs. ``test=resets`` now ends with a
sweep that writes ``SWAP_REQ`` for two hashes on different slices and
pulses ``ring_rst_n`` for 40 ns at each half ring cycle from 0 to 37.5 ns
after the frame (commit 68e6b77). Every step must end with the swap
finished or lost, never with two swaps counted. On the real RTL 12 of the
16 requests finish and 4 are lost. The copy with the realign tied off now
fails::

    ERROR swap status 00000002 after a ring reset at step 0 of a swap request, expected 0 or 1 completed

The sweep adds 10,879 cycles to ``test=resets`` (70,496 to 81,375, and
236,232 to 247,111 over the eight runs), about one second in the
sign-off's bench build. ``scripts/run_bench.sh`` at its default arguments
passes all eight runs on an export of commit 9b8deb3, which has the same
RTL and bench, in 129.2 s of runs on two cores with its unoptimized
build, 42.4 s of them in ``test=resets``.

The draw and every verdict were the same before and after the sweep at
both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All mutants
     - Control
     - Survivors
     - Time at 2 jobs
   * - ``rbd_top``
     - 97dbf86
     - 27 of 30
     - 18 of 20
     - 5
     - 1,426 s
   * - ``rbd_top``
     - 68e6b77
     - 27 of 30
     - 18 of 20
     - 5
     - 1,348 s
   * - ``rbd_slice``
     - 97dbf86
     - 30 of 30, one more proved equivalent
     - 19 of 20
     - 1
     - 344 s
   * - ``rbd_slice``
     - 68e6b77
     - 30 of 30, one more proved equivalent
     - 19 of 20
     - 1
     - 291 s

The runs wrote to ``/var/cache/rbd/mutants/top_before``, ``slice_before``,
``top_after`` and ``slice_after``. The port comparison used one seed, and
the sweep covers the ring reset only; a core reset during a ``SWAP_REQ``
crossing and resets across ``BIST_START`` are not swept. With the sweep,
``signoff run signoff/rbd_slice.toml --only design,gatesim`` passes all
eight runs on the slice's synthesized netlist from three random starts and
from all ones. Its final netlist was not run, because the ECO layout's
database was absent from the build folder at the time. Coverage was not
repeated.

Four repairs
------------

Commit 6cb74d0 repairs the spill port after an error, the balancer's arrival
sampling, the spill valids in reset and a second ``BIST_START``, and adds
the bench runs ``spill_after_error``, ``arrival_share``, ``spill_reset`` and
``bist_restart``. Each fails on an export of the RTL before the repair and
passes on the repaired RTL (Verilator, default build), and the eight earlier
runs pass on the repaired RTL. ``signoff run --only
lock,design,bench,mutants,coverage`` at 4 jobs on the working tree of that
commit (build folder ``build/signoff-ci``) passed at both levels with the
same survivors as above:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - All mutants
     - Control
     - Mutants time
   * - ``rbd_top``
     - 16 of 16 items, 169 s
     - 100% (1,309), 99.31% (576 of 580)
     - 27 of 30
     - 18 of 20
     - 911 s
   * - ``rbd_slice``
     - 16 of 16 items, 158 s
     - 100% (531), 99.62% (261 of 262)
     - 30 of 30, one more proved equivalent
     - 19 of 20
     - 348 s

The survivor ``rbd_slice_regs.sv:272`` is now reported at line 275, since
the BIST start write moved it down by three lines. The analysis above still
reads the survivors against eight runs; the four new runs were not compared
port by port for them.

The writer's bank choice
------------------------

A copy of the RTL with the writer's single-bank condition inverted in
``rbd_bin_store`` (``writer_choice[bank] != '0`` made ``== '0``) passed all
twelve bench runs at commit 2d9dc6a. On that copy the writer takes the
dispatcher's only bank whenever its bin also has a free slot elsewhere, and
stalls when its one free slot is in that bank. ``test=workload`` printed
3.852 rays a cycle on the copy against 3.953 on the RTL, but the bench
prints the rate only as a figure, and signoff compares it with the 3.9 goal
in the run without mutants.

``test=hot_bin`` now checks the rule after its hot bin rounds. Slice 1's
cluster withholds beat credits until the slice's dispatcher holds a packet
with only its last slot (bank 3) unread, and then returns one credit while
cluster 0 streams rays into other bins of slice 1. The delay from that
credit on the cluster pins to the packet's last beat is measured first with
the writer idle. The bench ran ``scripts/run_bench.sh +test=hot_bin`` on
the RTL and with ``RTL_DIR`` on the copy (Verilator, default build), and
the copy again with ``+keep_going`` to see every check:

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - RTL
     - Copy
   * - Last beat after the credit, writer idle
     - reference
     - 6 cycles
     - 6 cycles
   * - Same, writer streaming into bins with their lowest free slot in
       bank 3 and free slots in other banks
     - equal to the reference
     - 6 cycles
     - 8 cycles, fails
   * - 12 rays into bins whose one free slot is in bank 3, SRAM write log
     - 12 consecutive cycles
     - 12 cycles
     - 13 cycles, fails
   * - Last beat after the credit while those rays are written
     - longer than the reference
     - 12 cycles
     - 6 cycles, fails

The checks first ran as a thirteenth run, ``test=bank_share``, which
signoff's design check refused (at most twelve runs), so they were moved
into ``test=hot_bin``. On the RTL the run also passes with ``+seed=2``,
``+seed=3`` and Verilator's random register starts. The gate-level runs of
the sign-off runs ``rbd_slice_repairs`` and ``rbd_top_repairs_eco`` were
made before this change, and the new checks have not run on either level's
netlists.

The CI run of commit 874a54f (clean clone, ``signoff run --only
lock,design,bench,mutants,coverage`` at both levels) passed with the
checks in ``test=hot_bin``. The draw and its survivors are unchanged:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - All mutants
     - Control
   * - ``rbd_top``
     - 16 of 16 items, 144 s
     - 100% (1,309), 99.31% (576 of 580)
     - 27 of 30
     - 18 of 20
   * - ``rbd_slice``
     - 16 of 16 items, 356 s
     - 100% (531), 99.62% (261 of 262)
     - 30 of 30, one more proved equivalent
     - 19 of 20

signoff notes that the twelve runs take 53 s (top) and 61 s (slice)
together, against its advice of 40 s for gate-level runs and mutants.
