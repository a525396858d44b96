CI time
=======

CI runs ``.ci/run`` on a clean clone, which calls ``make test``. Until commit
1f358b9 the suite ran as four sequences side by side on four cores each, and
a clean clone of commit 5dfb85c took 28 minutes against an aim of 20.

Where the time went
-------------------

Each sequence of commit 97dbf86 was timed alone through
``scripts/run_steps.sh`` in a clean clone, with ``nice -n 10``, HOME unset and
``NUM_CORES=4 SIGNOFF_JOBS=4``. Other sessions kept the load average of the
15-core machine at 11.6 to 16.5 during these runs.

The 16 and 48 bin check (``make params``) took 1,450 s, and nearly all of it
was gcc. Verilator turns the bench's initial blocks into one coroutine of
about 190,000 lines (``Vrbd_tb___024root__0.cpp``, 17 to 29 MB), and
``run_bench.sh`` compiled it at Verilator's default ``-Os`` on one core. The
bench already ran on Verilator, so no change of simulator was open. The
yosys elaboration took about 2 s at each size and the four runs 13 s, but the
two sizes ran one after the other::

    - Verilator: Walltime 1118.006 s (elab=0.099, cvt=8.977, bld=1107.972); cpu 10.910 s on 4 threads
    - Verilator: Walltime 312.694 s (elab=0.177, cvt=7.970, bld=303.919); cpu 9.379 s on 4 threads

The top's sign-off run spent 891 of its 893 s in mutants on four jobs. The
layout sequence ran ``early-slice``, ``early-top`` and the floorplan checks
one after another, although each needs only the placed slice.

Changes
-------

- ``run_bench.sh`` compiles the model without optimization (``BENCH_OPT``
  sets another level and ``BENCH_JOBS`` the build jobs). In a trial on two
  jobs the 32 bin bench built in 291 s at ``-O1`` and in 48 s at ``-O0``.
  The runs take five to seven times longer (``test=swap`` at 16 bins 2.5 s
  before, 16.3 s after) and stay short.
- ``check_params.sh`` runs both sizes side by side, each on half of
  ``NUM_CORES``, and prints their logs in the old order.
- ``run_groups.sh`` accepts leading ``NAME=VALUE`` settings and
  ``AFTER=N,M`` for a sequence, which then starts when sequences N and M have
  ended. ``make test`` now runs five sequences, shown below.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Steps
     - Cores
     - Starts
   * - 1
     - model-test, cases-check, signoff-ci-slice, params
     - 4
     - at once
   * - 2
     - signoff-ci-top
     - 7 jobs
     - at once
   * - 3
     - ci-slice-place
     - 4
     - at once
   * - 4
     - early-top
     - 4
     - after 3
   * - 5
     - early-slice, check-floorplan, check-floorplan-selftest
     - 4
     - after 1 and 3

The settings give 15 threads at any time, because sequence 5 takes the cores
of sequence 1 and sequence 4 those of sequence 3.

Every target, sign-off group, bin count and bench run is the same as before.
The bench output at ``-O0`` matches the ``-Os`` output line for line, apart
from Verilator's own summary lines, for both runs at both sizes. The top
keeps its five survivors (1, 9, 16, 101, 108) and the slice its one (100),
with the same bench figures.

The check still fails on a bad input. A copy of the RTL with an elaboration
error at 48 bins alone fails at 48 bins while 16 bins passes, and a PATH
without Verilator fails both sizes::

    mkdir -p /tmp/bad48 && cp -r rtl /tmp/bad48/
    sed -i '$i\  if (rbd_pkg::BINS_PER_SLICE == 48) begin : g_bad\n    $fatal(1, "no 48");\n  end' /tmp/bad48/rtl/rbd_top.sv
    RTL_DIR=/tmp/bad48/rtl PARAMS_OUT=/tmp/bad48/out scripts/check_params.sh   # exit 1

    ERROR: Design elaboration failed; see full log for details
    elaboration failed at 48 bins
    check failed at 48 bins

Result
------

After figures come from ``env -u HOME nice -n 10 bash .ci/run`` on a clean
clone of commit 1f358b9 (logs in ``build/steps``), which passed all five
sequences in 1,002 s. The load average was 9.1 at its start, up to 23.9
during it and 12.1 at its end. Sampled every second, its processes used 4.8
cores on average and 11.1 at most. Their runnable threads went above 15 in 18
of the 1,002 samples (27 at most), in short bursts of tool threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, alone (s)
     - After, in CI (s)
   * - model-test
     - 4
     - 2
   * - cases-check
     - 0
     - 1
   * - signoff-ci-slice
     - 276
     - 306
   * - params
     - 1,450
     - 141 (99 alone)
   * - signoff-ci-top
     - 893 (4 jobs)
     - 705 (7 jobs)
   * - ci-slice-place
     - 448
     - 685
   * - early-top
     - 348
     - 316
   * - early-slice
     - 78
     - 75
   * - check-floorplan
     - 1
     - 1
   * - check-floorplan-selftest
     - 41
     - 43
   * - Longest sequence
     - 1,450 (params)
     - 1,001 (3, then 4)
   * - Whole CI
     - 28 min (commit 5dfb85c)
     - 1,002 s (16.7 min)

The lone ``params`` time is ``make params`` with ``NUM_CORES=4`` in a clean
clone of commit 97dbf86 carrying the scripts of commit 09187b6. ``make bench``
(all eight runs at 32 bins) took 147 s on commit 1f358b9, 31 s of it for the
build.

Open
----

- ``ci-slice-place`` grew from 448 s to 685 s, and its global placement from
  145 s to 322 s. Commit 2e4e518 moved the slice to its 54% outline between
  the two measurements, and the step was not timed alone at the new commit,
  so the share of the design change and of the load is not known. It is now
  the longest path, with ``early-top`` behind it.
- The before figures are sequences alone and the after figures come from
  inside the whole run. The top's sign-off run on seven jobs was not timed
  alone.
- In the before runs the sign-off ``lock`` check failed on both levels,
  since the locked limits had moved after commit 97dbf86. The check takes
  0 s, so the times stand, and it passes in the after run.
