Slice of the repaired RTL
=========================

The slice was built anew from commit 6cb74d0, whose RTL ignores a second
``BIST_START`` while BIST runs (``rbd_mbist``, ``rbd_slice_regs``). The
build folder started empty, so every stage ran: synthesis to the routed base
run, the ECO round and the views (``make -f flow/flow.mk slice-eco``, then
``slice-views RBD_VIEW_SOURCE=eco``, 8 threads, build folder
``build/rbd_slice``). The outline, floorplan and flow settings are those of
run ``rbd_slice_bank_clocks``.

Two stops on the way
--------------------

- The tree hook stopped on ODB-1200: the bank clock buffer takes the macro
  pin and both bank clock gates as loads of one net, and the tree builder had
  hung bank 0's read gate behind a delay buffer (``delaynet_0_core_clk``).
  ``cts_post.tcl`` now moves such a gate onto the macro's net before the
  parasitics estimate and stops if the net it leaves has no load. Bank 0's
  read gate was the only one moved.
- The ECO round stopped on a NULL instance: its first shift-hold endpoint on
  a register pin with brackets (``g_bank[3].u_bank.read_data[254]$_DFF_P_/SI``)
  was looked up by name, which the database keeps escaped. ``eco.tcl`` now
  maps the cell from OpenSTA to the database (``sta::sta_to_db_inst``).

Flow figures
------------

Synthesis gave 32,076 cells (32,471 at run ``rbd_slice_bank_clocks``).
Detailed route took 27 min 34 s and ended with no violation. The ECO round
read the routed slice at +6.35 ps setup and -6.44 ps hold in func, put 11
shift-hold buffers in front of five endpoints (``scan_out[8]`` at -10.6 ps at
FF, four scan and data inputs at -3.2 to -0.8 ps), and ended at +25.97 ps
setup and +10.06 ps hold in its own reading, after two routes (the second
for one net with a pin without access point).

Sign-off
--------

``signoff run signoff/rbd_slice.toml -j 5 --record`` on a clean clone of
commit 182e02c with the build folder linked in (1,107 s)::

    SIGNOFF PASS rbd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``rbd_slice_bank_clocks``
     - This run
   * - Setup, SS (func and bist)
     - +15.4 ps
     - +6.5 ps (``u_xbar_rx`` skid to ``u_bin_store.age[243]``)
   * - Hold, worst corner
     - +1.2 ps (FF)
     - +1.5 ps (shift FF, ``clu_ray_data[251]``)
   * - Port register skew, SS
     - 37.1 ps
     - 43.9 ps (``g_bank[3].u_bank.read_data[254]``, bound 45.45 ps)
   * - Slew, worst pin at SS
     - within 320 ps
     - 290.2 ps
   * - IR drop, VDD and VSS
     - 0.40%, 0.45%
     - 0.29%, 0.31%
   * - Power, workload at TT
     - 43.7 mW
     - 43.8 mW
   * - Cell area
     - 5,309.6 um2
     - 5,323.3 um2

``signoff run signoff/rbd_slice.toml -j 5 --release`` on a clean clone of
commit c68d01c (1,144 s, output folder ``build/signoff/rbd_slice_release``)::

    SIGNOFF PASS rbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench, coverage (100% of lines, 99.6% of branches), mutants (30 of 30
and 19 of 20), gate runs (24 items), equivalence, RTL match, crossings, DRC
and LVS passed. runs/signoff.csv holds the recorded figures.

Clock insertion for the top
---------------------------

The top balances its spine root against the slices' registers with a fixed
insertion delay behind the slice's clock pin, since it sees the slice only
through its views. That figure was 308 ps, read after the tree of run
``rbd_slice_outline``. On this slice's extracted ECO layout, the mean arrival
of the 6,177 ``core_clk`` registers at SS (mean of the early and late rising
arrival, as the port budgets count it) is 275.0 ps, and signoff's clocks
check gives the same mean (0.2751 ns). The top now takes 275 ps
(``flow/rbd_top/config.mk``). The 33 ps difference matches the direction of
the earlier flat timing misses, in which the slices' registers were early
against the spine's.

The picture ``runs/rbd_slice_routed.png`` is drawn from this run's routed
base layout (``make -f flow/flow.mk picture-slice-routed``).
