Top placement with the sampling balancer
========================================

The balancer now counts one arrival a cycle, taken in rotation over the five crossbar
inputs, in place of an adder per hash. ``rbd_top`` was resynthesized and placed to
detailed placement on the slice views of run ``rbd_slice_writer_bank`` (run
``rbd_top_sampled_balancer``). The flow settings are those of the first top placement.
Timing is at SS with estimated parasitics and ideal clocks, and every figure on a slice
path rests on the slice's placed views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (before)
     - Sampling balancer (after)
   * - Cells after synthesis, four slices counted as four
     - 91,753
     - 78,523
   * - Flops after synthesis
     - 15,859
     - 15,293
   * - Placed cells, taps excluded
     - 100,794
     - 84,717
   * - SLVT share of placed cells
     - 10.1%
     - 10.1%
   * - Utilization, cells and slices over the core
     - 87.3%
     - 85.6%
   * - Spine cells over the core left by the slices
     - 51.6%
     - 45.0%
   * - Overflowed routing tiles at global placement
     - 71.3%
     - 13.8%
   * - Setup WNS, func and bist (ps)
     - -572.4
     - -368.6
   * - Setup TNS, func and bist (ps)
     - -356,068
     - -223,874
   * - Failing endpoints, func
     - 4,528
     - 2,970
   * - Setup WNS, shift (ps)
     -
     - +494.9

The counters' path is gone, and so are about 13,000 cells. The 87% that the first run
reported is mostly the four slices, which cover 77,755 of the 105,286 um2 core. The
spine logic fills 45% of the area left to it, so density is not what limits the top.
Global placement gave up on routability after three rounds without gain::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [WARNING GPL-0999] Revert to iter:  719 overflow: 0.200 HPWL: 948170543

Worst path groups
-----------------

Func and bist give the same list, since both modes share one SDC.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Slack (ps)
   * - ``spill_wready`` (port)
     - ``u_spine.u_spill.spill_count``
     - 27
     - -368.6
   * - ``spill_wready`` (port)
     - ``u_spine.u_spill.awaddr``
     - 35
     - -336.1
   * - ``spill_rvalid`` (port)
     - ``u_spine.u_spill.reentry_count``
     - 22
     - -263.7
   * - ``u_spine.u_xbar.g_input[*].u_skid.out_data``
     - ``u_spine.u_xbar.take_local``
     - 160
     - -136.5
   * - ``u_spine.u_balancer.scan_hash``
     - ``u_spine.u_balancer.count``
     - 1,247
     - -132.9
   * - ``u_spine.u_bin_table.swap_hash_b``
     - ``u_spine.u_bin_table.swap_count``
     - 16
     - -129.0
   * - ``spill_arready`` (port)
     - ``u_spine.u_spill.read_ptr``
     - 13
     - -126.6
   * - ``u_spine.u_balancer.tally_hash``
     - ``u_spine.u_balancer.count``
     - 289
     - -124.6
   * - ``spill_wready`` (port)
     - ``u_spine.u_spill.u_head_gate.u_icg/ENA``
     - 1
     - -120.8
   * - ``spill_rvalid`` (port)
     - ``u_spine.u_spill.response_ptr``
     - 13
     - -116.8

Cause
-----

Seven of the ten groups start at a spill port. The port keeps 500 ps of the 909 ps
period outside, and the handshake then feeds the carry of a 21-bit or 32-bit counter.
The worst path is a ripple of seventeen OR gates after the pin::

    500.0  500.0 ^ input external delay
     38.7  545.8 ^ input440/Y (BUFx2_ASAP7_75t_L)
     ...
     39.9 1114.4 v _109401_/Y (OR3x1_ASAP7_75t_SL)
    -368.6   slack (VIOLATED)

The spine groups are one-cycle reads of 128-entry tables that feed a decoder: the map
lookup into the crossbar's one-hot local bin, the balancer's counter clear and increment
at a decoded hash, and the swap's map lookup into the bin table's wait and open logic.

None of these is a floorplan or placement fault. The logic depth alone exceeds the
period, and the port budget is the specification's. No setting changed for this
run. The fixes belong in the RTL:

.. list-table::
   :header-rows: 1

   * - Module
     - Signal
     - Suggested change
   * - ``rbd_spill``
     - ``awready``, ``wready``, ``bvalid``, ``arready``, ``rvalid``
     - a register slice on each AXI channel, so that every handshake reaches the
       pointers and counters from a flop
   * - ``rbd_spill``
     - ``spill_count``, ``reentry_count``
     - count from a registered ``pop`` and ``read_ok``, one cycle late
   * - ``rbd_spill``
     - ``awaddr``
     - hold the address of ``write_ptr + 1`` in a register, so ``pop`` only selects
   * - ``rbd_xbar``
     - ``map_local``, ``take_local``
     - register the looked-up tag and decode it in the next cycle, which takes the
       spare cycle of the 12-cycle intake-to-write budget
   * - ``rbd_balancer``
     - ``count``, ``scan_hash``
     - clear through a one-hot scan pointer in place of a decoded hash
   * - ``rbd_balancer``
     - ``count``, ``tally_hash``
     - read the counter in one cycle and write it in the next, with a bypass when the
       same hash is sampled twice in a row
   * - ``rbd_bin_table``
     - ``swap_hash_a``, ``swap_hash_b``
     - register the two map lookups of a swap before the credit compare and the
       exchange

Open items
----------

- Placed WNS is -368.6 ps against the goal of -45 ps. The RTL changes above are needed
  first.
- The top holds about 78,500 cells in its logic after synthesis, well above the 32,000
  cells of its limits.
- The clock tree, routing, hold with a built tree, timing repair and the power grid's
  drop were not run.
