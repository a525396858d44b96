Top with split crossbar clock gates (in progress)
================================================

Run ``rbd_top_gate_split`` builds the top of the repaired RTL again on the
slice of run ``rbd_slice_port_drivers`` (views written one corner a session
from its ECO layout), from an empty build folder (``make -f flow/flow.mk
top-final RBD_VIEW_SOURCE=eco NUM_CORES=12``, build folder
``build/rbd_top``). It takes up the two targets that the layout of run
``rbd_top_repairs_eco`` missed by more than the layout before the repairs
(run ``rbd_top_eco12``): flat timing at SS in func and bist (-41.7 ps on
``scan_out[34]``, -0.4 ps on ``scan_out[16]``, against -25.9 ps before), and
the cross-level port register skew on the crossbar links (-189.5 ps at SS and
-131.8 ps at FF, against 157.9 and 115.3 ps before, bound 91 ps).

Changes against run ``rbd_top_repairs``
---------------------------------------

- The slice (run ``rbd_slice_port_drivers``) has every output's driver beside
  its pin, so that its view holds the whole wire to the pin (the cause of the
  ``scan_out`` misses, see that run's record).
- The 24 crossbar clock gates (``RBD_GATE_SPLIT``: the lane gates, the skid
  entry gates and the skid spare gates) are split by position into 252 groups
  of at most 20 registers, each under an ``ICGx5_ASAP7_75t_L`` of its own at the
  group's centre with no tree below it (``cts_pre.tcl``). The groups' registers
  join the spine root for the tree builder, and ``cts_post.tcl`` then hangs each
  gate on the net above the leaf buffer that holds most of its group, moves the
  group behind it and removes the leaf buffers left without a load.
- The slice insertion behind its clock pin that the tree balances against is
  238 ps (``RBD_SLICE_INSERTION_PS``, 275 before): the mean ``core_clk``
  register arrival on the extracted ECO slice at SS with an ideal edge at the
  pin (238.4 ps). With the slice SDC's BUFx4 on the pin it reads 270.8 ps, and
  the earlier value came from such a reading; flat timing on a trial top below
  reads 236.5 to 236.8 ps behind each slice pin.

Each gate takes the net above its group's leaf buffer. A trial that let each
gate take the net on the whole path whose arrival lay nearest the free
registers' mean less 50 ps, with a second pass moving gates one net up or down
(125 moved up), read worse on the same placement after the tree: gate clock
pins 112 ps early to 66 ps late of the slices' registers (238 ps behind their
pins), gated registers 61 ps early to 120 ps late, and 199 register clock pins
over 80 ps of slew (278.6 ps the worst, under a gate hung on a net two levels
up); it was not kept.

Trials on a placed top
----------------------

A trial top (build folder outside ``build/``) was placed on views of the
slice's placement, and its tree stage was run again with views written from
the slice's routed base layout, to judge the gate split before the run's own
tree stage. Figures are placement estimates at SS unless said otherwise; the
``clock pin`` figure is the gate's clock arrival less the slices' register
arrival (the slice pin plus the insertion then in use, 275 ps):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - 252 gates (ICGx8DC, 5.7 fF clock pin, groups of 24) hung on the register
       tree like the other gates
     - free registers' mean from 794 to 949 ps as the gates loaded the taps;
       684 delay steps; gate clock pins 240 ps early to 60 ps late
   * - groups built into the tree, each gate on the net above its group's leaf
       (ICGx5, groups of 20)
     - gate clock pins 71 ps early to 4 ps late, gate delay into its registers
       44 to 58 ps, register clock slew at most 60 ps, 14 delay steps, slices
       level with the spine after one branch step
   * - the same after global route, the route's SPEF (the top through the views)
     - gate clock pins 58 ps early to 19 ps late, gate delay 46 to 61 ps
   * - the same, flat timing (func, SS; the route's SPEF, the slice's routed
       base netlist and SPEF; a development read, no repair after the route)
     - slices' registers 236.5 to 236.8 ps behind their pins, their means 10 to
       14 ps before the spine's mean (530.4 ps); crossbar link skew +96.4 to
       +125.1 ps for slices 0 and 1, now between a slice register and a gated
       spine register (``g_input[k].u_skid.g_entry[0].stored``,
       ``g_output[k].lane_data``), none against a gate's clock pin; cluster
       links within 25.5 ps

The flat read showed the gated registers late against the slices; part of it
is the insertion, which was 275 ps in that trial and is 238 ps now.

State of the run
----------------

Synthesis and placement ended (detailed placement with its setup repair took
653 s at 12 threads); ``3_place.odb`` stands and the next stage starts from it.
The tree stage started while the whole-path choice of the trial above was
still in ``cts_post.tcl`` (it hung the 252 gates, 107 moved up a net), so it
does not match this commit's flow and was stopped; its balanced database is kept
outside the build folder's results. No figure of the run's own layout is
recorded: neither target of the issue has been measured on it, and the tree,
the routes, the ECO rounds ``rep1`` and ``rep2``, the sign-off and the own
checks are still to run.
