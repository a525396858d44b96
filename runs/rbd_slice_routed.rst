First routed slice
==================

``rbd_slice`` went from synthesis to GDS with the ORFS flow (run
``rbd_slice_routed``, build folder ``build/pd1``, 8 threads, 47 minutes, of
which detailed routing took 33) and ran the whole ``signoff run
signoff/rbd_slice.toml`` on it (877 s at 6 jobs).

Clock tree
----------

The first tree stopped in hold repair. With the banks hung on a register
leaf, their write pins needed 50 ps of hold against data launched behind the
bank's write-data clock gate, and repair gave up after 7,200 buffers::

    [ERROR RSZ-0060] Max buffer count reached.

A scratch session after the tree compared clock points for the bank clock.
The default macro tree put the banks 63 ps after the write-data registers (write
hold -41 ps at FF). On the net that feeds the bank's own write-data clock gate
they sit ahead of those registers:

.. list-table::
   :header-rows: 1

   * - Bank clock on
     - Write hold, FF (ps)
     - Read hold, SS (ps)
     - Write setup, SS (ps)
   * - default macro tree
     - -41.3
     - +228.0
     - +95.7
   * - nearest register leaf
     - -51.5
     - +158.1
     - +102.5
   * - write-data gate's net
     - +7.4
     - +84.5
     - +69.5

The flow now uses the gate's net. Hold repair then took 1,506 buffers, and
setup repair after the tree met in the flow's own mode (+0.4 ps).

Routing and sign-off
--------------------

Global routing had no overflow (30% of the M2 to M6 resource), and detailed
routing ended with 0 violations after 64 iterations. signoff passed lvs, drc
(0 violations), antenna, equiv, rtl, structure, placement, macros, grid,
routing, corners, parasitics, power (43.9 mW), ir (0.53% against 0.8%),
coverage, mutants and bench. What it failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -24.7 ps at SS in func and bist, 136 endpoints; hold -41.7 ps in
       shift at SS
     - the flow's estimate read +1.2 ps on the first path; the flow's false
       hold paths between the clocks hid the shift-mode hold of the
       ring-to-core copies
   * - electrical
     - 1,026 pins with 6.4 ns slew
     - ``test_mode`` drove 1,025 pins unbuffered, because the flow held it by
       case analysis and repair skips such nets
   * - gatesim
     - every run failed
     - the spine's RTL assertions fired from the random start before the
       reset acted
   * - crossings
     - 17 unlisted
     - the BIST cycle count's qualified copy and a scan chain ending in the
       ring domain were not listed
   * - clocks
     - port skew 70.0 ps against 45.5 ps, 2 of 1,857 port registers
     - two write-data registers behind a bank's clock gate sit late on the
       tree

The assertions now wait for the reset (gate runs then passed, 16 of 16), the
crossings are listed, and the flow leaves ``test_mode`` free, gives each
crossing the hold check that shift sees and repairs setup with a 30 ps
margin. An ECO round on the routed database was tried first: after its
incremental global route the detailed router started over every net with the
old wires in place (498,772 violations in its first iteration), so it was
stopped and the slice was rerun whole instead (run ``rbd_slice_second``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, synthesis / placed with taps and fill excluded
     - 32,337 / 35,599
   * - Flops
     - 6,632
   * - Utilization, cells and banks over the core
     - 59.3%
   * - Wire length
     - 322,105 um
   * - Clock latency and skew at SS
     - 263.8 ps, 192.3 ps (gated branches included)
