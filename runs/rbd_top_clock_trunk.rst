Top clock structure trials
==========================

The new floorplan (port-buffer strips, spine 134.784 um) was placed on the
slice views of run ``rbd_slice_eco`` (the first outline) and taken through
the clock tree several times, 6 threads, build folder
``/var/cache/rbd/trial``. Each trial was read before any repair, at SS with
placement parasitics and propagated clocks, by
``flow/rbd_top/clock_report.tcl``. The reference is the tree of run
``rbd_top_third_route`` read the same way from its ``4_cts.odb``.

Cause
-----

The stock tree put the slices' clock pins, the 33 spine clock gates and the
spine's 6,195 free registers on one net from the south-edge pin, with the
gates and slices on a macro tree of their own. It split at the root wire, so
the worst crossbar path shared only 150 ps of its clock::

    worst crossbar path u_spine.u_xbar.owner_request[6]$_SDFF_PN0_/CLK -> u_spine.u_xbar.g_output[1].lane_data[226]$_DFF_P_/D, slack -100.6 ps
    last shared clock pin wire34771/Y at 149.7 ps, unshared launch 603.4 ps, unshared capture 592.4 ps

Fix
---

``flow/rbd_top/cts_pre.tcl`` builds a trunk from the core_clk pin (now on the
spine axis) to a hub level with the midpoint of the slices' clock pins, a
branch per side with one buffer per slice pin, and a spine root. The tree
builder runs only below the spine root, on the gated nets and on the ring
clock. The first trial left the gates on the root, where the builder made
them a macro tree of their own: the gated registers then spread from 469 to
711 ps. From the second trial the gates come off the clock for the build, and
``cts_post.tcl`` hangs each on the register tree at the buffer output that
levels its registers with the free ones (gate delay and own tree measured
with the gate on the root, two passes). Delay steps then level the spine's
mean register arrival with the slices' pins plus the view's insertion delay.

.. list-table::
   :header-rows: 1

   * - Figure (ps, SS)
     - ``rbd_top_third_route``
     - Trial 1, gates on the root
     - Trial 2, gates on taps
     - Trial 3, two passes
   * - Slice clock pins
     - 369 to 380
     - 314 to 315
     - 281 to 282
     - 281 to 282
   * - Spine free registers, mean (spread)
     - 753 (49)
     - 582 (51)
     - 644 (87)
     - 616 (132)
   * - Spine gated registers, mean (spread)
     - 747 (106)
     - 613 (242)
     - 597 (165)
     - 592 (122)
   * - Core skew among spine registers
     - 106
     - 242
     - 175
     - 162
   * - Worst crossbar path, unshared launch / capture
     - 603 / 592
     - 343 / 176
     - 217 / 10
     - 169 / 8

In trial 3 the last shared pin of the worst crossbar path is a third-level
buffer of the register tree at 414 ps, so the 5% derates act on about 170 ps
of it instead of about 600. The slices' pins plus the 327 ps of view
insertion came within 7 ps of the spine's mean.

Open
----

- Core skew rose from 106 to 162 ps. Most of it is the builder's H-tree over
  the spine's height (free registers 553 to 684 ps), and the gates that share
  a tap slow that tap's registers; a cost per gate already on a tap was added
  after trial 3 and has not been read on its own.
- Setup repair after the tree, uncapped, stalled at -103 ps on the crossbar
  grant paths after 1,770 iterations (about 20 minutes) in trial 3 and was
  stopped, so the repair after the tree is capped at 1,000 iterations and the
  global route stage repairs again.
- In trial 3 no register-tree tap was within reach of the ring clock mux, so
  its input stayed on the spine root; the mux's reach was widened to 250 um.
- The trials used the first slice outline's views. The top run on the new
  slice is recorded in ``runs/rbd_top_fourth_route.rst``.
