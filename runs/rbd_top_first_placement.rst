Top placement on the placed slice views
=======================================

``rbd_top`` was synthesized with the slice as its Liberty view and placed to
detailed placement. The slice views were written from the placed slice of the
nine-chain run, one corner a session, so every top figure on a slice path is an
estimate. Timing is at the slow corner with estimated parasitics and ideal clocks.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - Spine cells
     - 16,000
     - 91,749
   * - Spine flops
     - 8,000
     - 15,859
   * - Spine cell area (um2)
     -
     - 11,782

The spine is far above its plan in cells and flops, and above the locked size of
32,000 cells. Scan gives 21 spine chains of 755 or 756 flops, which with the
slices' 736 and 737 stays within 10% and below 800.

Placement
---------

The slices sit at the corners on the grid, the keep-out is clear of cells, and
every pin is on its edge and layers, so the floorplan check passed. Cells and
slices fill 87.3% of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
   * - Setup WNS, func, SS (ps)
     - -572.4
   * - Setup TNS (ps)
     - -356,068
   * - Design area with slices (um2)
     - 90,831

The worst paths run from the crossbar's arrival hash into the balancer's arrival
counters::

    Startpoint: u_spine.u_xbar.arrival_hash[26]$_DFFE_PP_
    Endpoint: u_spine.u_balancer.count[436]$_SDFFE_PN0P_
                                   -572.37   slack (VIOLATED)

The counter update decodes the hash and increments in one cycle across the spine.
It needs a register stage in the RTL, and no flow setting was tried on it. The
clock tree, routing, hold and the power grid's bump sources were not run.
