Slice placement with the first complete RTL
===========================================

``rbd_slice`` was synthesized at 909 ps and run through detailed placement with the
flow settings of ``flow/settings.mk``. Timing figures are at the slow corner with
estimated parasitics and ideal clocks, so hold is not judged. The banks have only a
typical view, so every figure on a bank path is an estimate.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - Cells
     - 24,000
     - 32,532
   * - Flops
     - 6,000
     - 6,632
   * - Cell area with banks (um2)
     -
     - 10,418
   * - SLVT share of cells
     - at most 28%
     - 10.8%

Cause and fix
-------------

The first run stitched eight chains, as the package then declared. The floorplan
check stopped on the chain length::

    FAIL longest chain has 829 flops, above 800

6,632 flops need nine chains of at most 800. The package now declares nine slice
chains (and 21 spine chains), and the flow stitches nine. The second run holds
736 or 737 flops a chain, with one lockup latch where a chain passes from the core
to the ring domain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight chains
     - Nine chains
   * - Longest chain (flops)
     - 829
     - 737
   * - Setup WNS, func and bist, SS (ps)
     - +11.9
     - +2.5
   * - Setup TNS (ps)
     - 0
     - 0
   * - Utilization, cells and banks over the core
     - 57.3%
     - 57.3%
   * - Global placement overflow
     - 0.099
     - 0.099

The worst functional path runs inside the spine receive skid buffer::

    Startpoint: u_xbar_rx.u_skid.out_data[257]$_DFFE_PP_
    Endpoint: u_xbar_rx.u_skid.out_data[195]$_DFFE_PP_
                                      2.55   slack (MET)

Checks
------

The CI checks passed in func, bist and shift, the floorplan check passed, and
``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passing. In shift, OpenSTA reports 2,560
endpoints behind clock gates as unconstrained because it passes no edge through an
ICG with SE held high. signoff times those registers, so the flow check only
reports them.

Utilization is 57.3% against the 54% target, which holds at RTL freeze. The clock
tree, routing and hold were not run.
