Second routed slice
===================

Run ``rbd_slice_routed`` failed signoff on setup at SS, shift-mode hold, an
unbuffered ``test_mode``, the gate runs and two unlisted crossings. The fixes went into
the RTL assertions (commit 47f5d95), the crossing list and the flow's own
constraints (commit 9b5dd03): ``test_mode`` is left free so that repair
buffers it, each crossing gets the hold check that shift sees, scan paths
between the domains are left to shift, and setup is repaired with a 30 ps
margin. ``rbd_slice`` was then rerun from synthesis to GDS (run
``rbd_slice_second``, build folder ``build/pd5``, 6 threads, 57 minutes) and
the whole ``signoff run signoff/rbd_slice.toml --record`` ran on it (845 s at
6 jobs).

Result
------

24 checks pass, among them drc (0 violations), lvs, equiv, rtl, structure,
crossings, gatesim (16 runs), coverage, mutants, bench, ir and power. Two fail
and one is open::

    FAIL  slack  setup/func/SS: -0.00403 ns, xbar_tx_ready to
                 u_xbar_tx.u_skid.spare[59]; 3 of 14330 endpoints miss
    FAIL  electrical  slew/func/SS: 5 pins over; worst _54744_/A 0.3241 ns
                 (at most 0.32)
    OPEN  clocks  port_skew/func/SS/core_clk: 0.071298 ns (at most 0.04545),
                 g_bank[3].u_bank.input_data[25]; 2 of 1856 port registers

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbd_slice_routed``
     - ``rbd_slice_second``
   * - Setup WNS at SS, func and bist (ps)
     - -24.7 (136 endpoints)
     - -4.0 (3 endpoints)
   * - Hold WNS, shift at SS (ps)
     - -41.7
     - +21.9
   * - Hold WNS, func at FF (ps)
     - +2.1
     - +6.2
   * - Pins over the slew limit
     - 1,026 (6.4 ns)
     - 5 (0.324 ns)
   * - Cells at synthesis / placed
     - 32,337 / 35,599
     - 32,471 / 36,512
   * - Cell area (um²)
     - 5,233
     - 5,300
   * - Utilization, cells and banks over the core
     - 59.3%
     - 59.6%
   * - Power at TT, workload (mW)
     - 43.9
     - 44.0
   * - IR drop
     - 0.53%
     - 0.50%
   * - Clock latency and skew at SS (ps)
     - 263.8, 192.3
     - 276.0, 202.0

The remaining setup miss starts at the ``xbar_tx_ready`` input, whose budget
counts from the mean register arrival, and ends in the transmit skid. The
slew misses are 4 ps over on five pins. Both want a small ECO on the routed
database, which the flow does not have yet (the first attempt is described in
run ``rbd_slice_routed``). The port skew comes from two bank write-data
registers behind a bank's clock gate.

Not checked
-----------

The views for the top were written from this slice (``make slice-views
RBD_VIEW_SOURCE=final``), but the top that was being routed used the views of
run ``rbd_slice_routed``.
