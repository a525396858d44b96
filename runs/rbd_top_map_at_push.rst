Top placement after the crossbar's map read moved to the push
==============================================================

The placement of run ``rbd_top_first_route`` missed setup by 370.5 ps at SS.
Two study placements on the placed slice's views (``slice-views`` from
``3_place.odb`` of the base slice, written one corner a session, into a folder
of their own; 8 threads, build folders outside the checkout) looked for the
cause and the fix. Timing is at SS with the flow's placement parasitics and
ideal clocks, read in a session of its own with one corner loaded.

Ray select ahead of the grant
-----------------------------

Study ``rbd_top_ray_select`` changed only the crossbar's output select. Each input now picks
the entry at its issue pointer before the grant, so each output chooses among
five rays instead of fifteen entries. Synthesis fell from 95,052 to 85,487
cells. The worst groups of endpoints after placement::

    -288.4      5 u_spine.u_xbar.ray_routable[*]/D
    -250.6     15 u_spine.u_xbar.map_slice[*]/D
    -240.4     26 u_spine.u_xbar.map_tag[*]/D
    -191.9    674 u_spine.u_xbar.g_input[*].u_skid.head_tag[*]/D
    -180.5    689 u_spine.u_xbar.g_output[*].lane_data[*]/D
    -160.2     81 u_spine.u_bin_table.credit_state[*]/D
    -147.7    216 u_spine.u_spill.g_queue[*].stored[*]/D

The worst path is the map read at the skid head (``map_state`` through
the 128-way AND-OR to 524 ps) and then the 128-way read of the routable
vectors by that tag (another 600 ps). Every other group sits behind the
grant, which left the arbiters at about 400 ps after a request AND and a
high-fanout inverter (``stale[1]`` into an INVx1 with 12.6 fF). The grant
then fans out to 256 data bits through BUFx2 and BUFx3 buffers at 130 to
150 ps of slew.

The flow's own step after placement (``repair_timing -repair_tns 10``, target
``place_repair_timing``) took that placement from -288.4 to -52.6 ps in 13
minutes (81 endpoints left, ray_routable worst), mostly by Vt swaps and
upsizing (1,875 cells resized, 18 buffers).

Map read at the push and registered requests
--------------------------------------------

Study ``rbd_top_map_at_push`` (commit 7e0a393) added two RTL changes:

- The map is read as the ray is pushed into its queue, from the one-hot hash
  of the port, and both skid places keep the entry current through an
  exchange. The map-read register then loads its bin from a flop, and the
  routable read of the bin vectors is the only 128-way read in front of it.
  The stale cycle at the exchange is gone, as the specification already
  describes the retag.
- The requests of each map-read register to the five outputs are registers,
  loaded from the register's next state, so the arbiters start from flops.
  Assertions hold them to the map-read registers.

All eight bench runs pass. The top's placement now ends with
``flow/rbd_top/place_repair.tcl`` (setup repair, legalization, supplies).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbd_top_first_route``
     - ``rbd_top_ray_select``
     - ``rbd_top_map_at_push``
   * - Cells after synthesis
     - 95,052
     - 85,487
     - 82,043
   * - Spine flops after synthesis
     - 17,838
     -
     - 16,623
   * - Setup WNS at SS before repair (ps)
     - -370.5
     - -288.4
     - -112.3 (615 endpoints)
   * - Setup WNS at SS after repair (ps)
     -
     - -52.6 (81 endpoints)
     - +0.23 (none)
   * - Setup TNS at SS after repair (ns)
     -
     - -0.82
     - 0

Run ``rbd_top_map_at_push``'s repair ended at +0.15 ps with 305 cells resized, 5 buffers removed
and one inserted, and legalization left +0.23 ps in func and in bist, read
from the sign-off SDC in each mode (``SIGNOFF_MODE``).

Not checked
-----------

These placements sit on the placed slice's views, with ideal clocks. The
clock tree, hold, routing and extraction were not run on them. Run
``rbd_top_third_route`` repeats it on the ECO slice's views.
