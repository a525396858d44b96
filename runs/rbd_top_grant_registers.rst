Top placement with the grant started from registers
===================================================

Run ``rbd_top_spine_paths`` left the crossbar's grant as the top's worst path
(-286.9 ps): a 128-way read of the routable vector behind the map-read
register, the request and round-robin pick, and then the 256-bit lane select.
The RTL changed in three rounds, with all eight bench runs after each, and
``rbd_top`` was placed on the placed slice views of run
``rbd_slice_writer_bank`` each time. Timing is at SS in func with estimated
parasitics and ideal clocks, read with an own OpenSTA script that groups the
violating endpoints by register.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL change
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Worst group
   * - ``rbd_top_spine_paths``
     - (before)
     - -286.9
     - -359.1
     - lane data behind the grant
   * - ``rbd_top_live_routable``
     - routable bit per map-read register; data selected by the pick
     - -330.8
     - -23.5
     - the routable bit's own map read
   * - ``rbd_top_onehot_hash``
     - hash decoded into the skid, map read as AND-OR
     - -281.8
     - -224.7
     - lane data from ``map_valid`` through a chain of five buffers
   * - ``rbd_top_onehot_hash`` after repair
     - placement-stage ``repair_timing``, 643 s, scratch only
     - -151.6
     - -42.9
     - the routable bit's map read
   * - ``rbd_top_spine_reads``
     - registered flush markers, one-hot swap reads, balancer, re-entry head
     - -727.6
     - (not read)
     - balancer counter reads through one-hot selects

The first round took the lane data out of the worst paths and cut TNS by a
factor of fifteen. The routable bit then carried the 128-way map read and a
second 128-way read of the bin table's vectors in one cycle.

The third placement showed how much of the spine's timing is placement. The
same lane-data path that met in the first round missed by 282 ps, because
``repair_design`` had driven the 256 select loads through five BUFx3 in a
row. A placement-stage ``repair_timing`` on that database recovered 130 ps in
11 minutes, which is what the clock-tree stage repeats.

In the fourth round the balancer's one-hot counter reads came out far worse
than the binary ones they replaced: AND5x1 cells driving 17 fF wires took
240 ps each. The reads went back to binary selects, read separately for the
scan and the tally so that the phase no longer drives the select, and the
counter clear moved to the one-hot scan pointer alone. Spill room is now
registered from the next fill, and a skid head that reads the map during an
exchange waits one cycle instead of comparing hashes in the map read.

The netlist with all of these went straight to the full top flow (run
``rbd_top_routed``), since the slice's routed views were ready by then.

Not checked
-----------

The fourth placement's full path list was read only to its worst groups. The
repair-stage figure comes from a scratch session and is not a flow run.
