Top global route and the spine width
====================================

The top of run ``rbd_top_spill_decode`` (commit 3036cbf, 69.12 um spine) was
taken through the clock tree without repair and into global routing (variant
``study`` of build folder ``build/rbd_top``, 8 threads). After five of the
router's 30 extra iterations its congestion report still held 60,836
overflowed tracks in its first 20,000 tiles, spread over the whole spine height
and from x = 60 to 220 um, about 45 um into the slices on both sides, where
only M7 is free and runs the wrong way::

    violation type: Horizontal congestion
        srcs: net:u_spine.u_xbar.g_input\[3\].u_skid.in_data\[112\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (206.3400, 239.9700) - (206.9100, 240.5400) on Layer -

The plan sized the spine for 8,000 flops and 3,800 um² of cells. The spine
has about 95,000 cells and 14,400 um², and each of the crossbar's five
outputs selects 256 bits from 15 queue entries. The route was stopped, the spine doubled to
138.24 um and the placement density lowered to 0.35, so that the
spine's cells spread over the wider channel (commit 4d61fb6). The bump array
and its power sources follow the die.

The wide spine's global route (run ``rbd_top_wide_spine``) left 1,337
overflowed tiles after 15 iterations, every one with no capacity at all, and
all on eight nets::

    [('net:clu3_pkt_bin[5]', 268), ('net:clu1_pkt_bin[5]', 268), ('net:clu1_pkt_bin[6]', 226), ...]

These are the constant slice-number bits of the packet ports. Their tie
cells sit in the spine, and their ports lay at the slices' outer edge, which
no wire can reach across a slice. They now lie in the channel between the
south and north slices (commit e74ca20), and the top was placed and routed
again from the floorplan (run ``rbd_top_first_route``).

.. list-table::
   :header-rows: 1

   * - Figure (func, SS, placement, ideal clocks)
     - 69.12 um spine
     - 138.24 um spine
   * - Setup WNS (ps)
     - -584.0
     - -249.0
   * - Setup TNS (ns)
     - -332.1
     - -171.0
   * - Die (um)
     - 283.392 x 371.52
     - 352.512 x 371.52
   * - Overflowed tiles in global routing, iteration 15
     - over 20,000
     - 1,337 (eight nets, no capacity)

With the wider channel the worst paths lost their chains of wire buffers. The
worst path is now the crossbar's grant into the spill queue data, from the
registered spill enable::

    -249.0   512  u_spine.u_spill.g_queue[*].stored[*]/D   <- u_spine.u_regs.spill_enable
    -219.7   845  u_spine.u_xbar.g_output[*].lane_data[*]/D <- u_spine.u_xbar.map_valid[1]
    -200.2     5  u_spine.u_xbar.ray_routable[*]/D         <- u_spine.u_bin_table.map_state[385]
