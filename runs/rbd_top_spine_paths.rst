Top placement after the spine path fixes
========================================

Run ``rbd_top_sampled_balancer`` left the spill port, the balancer, the swap
sequencer and the crossbar's local-bin decode as the worst path groups. We
changed the RTL for each (commits 3e715a2, 0f04289, cfa4c70 and 463a3ee),
checked that all eight bench runs pass, resynthesized ``rbd_top`` and placed
it on the slice views of run ``rbd_slice_writer_bank`` (run
``rbd_top_spine_paths``, build folder ``build/pd``). Timing is at SS with
estimated parasitics and ideal clocks, from ``flow/scripts/ci_check.tcl`` in
func.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbd_top_sampled_balancer``
     - ``rbd_top_spine_paths``
   * - Setup WNS, func, SS (ps)
     - -368.6
     - -286.9
   * - Setup TNS, func (ps)
     - -223,874
     - -359,122
   * - Hold WNS, func, ideal clocks (ps)
     -
     - +11.9
   * - Cells after synthesis
     - 78,523
     - 78,206
   * - Global placement overflow at the end
     - 0.200
     - 0.194

The spill, balancer and swap groups no longer appear among the 400 worst
endpoints. What is left is the crossbar's grant::

    Startpoint: u_spine.u_xbar.map_tag[28]$_DFFE_PP_
    Endpoint: u_spine.u_xbar.g_output[1].lane_data[1]$_DFF_P_
                               -286.88   slack (VIOLATED)

The routable lookup, request and round-robin arbiter take about 650 ps, and
the grant then drives the select of 256 data bits on each output lane, which
the placer buffers over another 450 ps. The worst groups by endpoint are the
lane data (-286.9 ps), the spill write data (-284.3), the map-read valid
(-276.2), the spill spare register (-259.0), the map-read slice and tag
(-248.5, -245.1), the credit snapshot (-200.7), the arrival hash (-192.8) and
the input skid count (-191.8). TNS grew because more of the 256-bit lane
endpoints now sit behind the one worst path.

Cause and next fix
------------------

The grant and the data movement share one cycle. The fix is to register the
grant as a one-hot select per output and move the data into the output
register in the next cycle, with the map-read registers holding their ray
for that cycle. This spends the spare cycle of the 12-cycle intake-to-write
limit, so the bench's check of that latency must be tightened to separate
contention from pipeline depth first. Neither change has been made.

Not checked
-----------

The clock tree, routing, hold with a built tree and the power grid's drop
were not run. The spine's logic stays far above the locked size of 32,000
cells.
