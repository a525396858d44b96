Top clock tree (unfinished)
===========================

The top was synthesized from commit 2898586 (85,916 cells with the four slice
instances) and placed on the views of run ``rbd_slice_routed``, then started
through the clock tree, routing and GDS (run ``rbd_top_routed``, build folder
``build/pd1``, 8 threads). It had not left the clock-tree stage when this
pass ended, so there is no routed top, no GDS and no top signoff run.

What the tree stage showed
--------------------------

The first start spent its post-tree repair on scan paths between the two
clock domains, which the flow's own mode bounded by the crossings' 909 ps::

    u_spine.u_regs.map_words[986]$_SDFF_PN0_/SI   874.76  1142.63  -267.87 (VIOLATED)

Those paths exist only while shifting, when one clock drives both domains, so
the flow now times them for hold alone (commit 0841c62).

The later starts found 1,918 real endpoints failing, at -405.7 ps before
repair. Repair over all of them managed about one endpoint every six
seconds; over the worst tenth it reached -109.4 ps and then ran on for more
than ten minutes without gain. The last start (worst tenth, ``-max_passes
300``) stood at -131.8 ps after 620 passes, still running.

.. list-table::
   :header-rows: 1

   * - Start
     - Repair settings
     - Setup WNS reached (ps)
     - Worst endpoint
   * - 1
     - every endpoint, scan crossings timed
     - -238.1, stalled (stopped)
     - ``map_words`` scan input, a shift-only path
   * - 2
     - every endpoint
     - -119.1 after 330 passes (stopped)
     - crossbar input skid clock-gate enable
   * - 3
     - worst tenth
     - -109.4 after about 580 passes, no gain by 680 (stopped)
     - ``u_slice3/scan_in[7]``
   * - 4
     - worst path only
     - -158.1 after 110 passes (stopped)
     - crossbar input skid clock-gate enable
   * - 5
     - worst tenth, ``-max_passes 300``
     - -131.8 after 620 passes (running)
     - balancer scan select, crossbar skid clock-gate enables

The figures are the flow's own estimates (placement parasitics, built clock
tree), not signoff's.

Cause
-----

The worst group is the enable of the clock gate on each crossbar input
skid's head register. The enable follows the grant (ready, pick and the
map-read load), and a clock gate sits near the root of the tree, so its
check comes about one insertion delay earlier than a register's. The next
groups are the routable bits' map read and the balancer's scan read. These
need RTL changes (an enable registered a cycle ahead, or a head register that
loads from a registered select), which is why RTL freeze was not declared.

Not checked
-----------

Global and detailed routing, GDS, signoff, flat timing across the levels,
the top's IR drop and its hold after the tree.
