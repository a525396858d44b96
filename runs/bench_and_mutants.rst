Bench and mutants on the first integrated RTL
=============================================

We ran ``signoff run signoff/rbd_top.toml --only lock,design,bench,mutants``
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
