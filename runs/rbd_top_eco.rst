Top ECO round on the routed top
===============================

We ran an ECO round on the routed top of run ``rbd_top_third_route``
(``make -f flow/flow.mk top-eco RBD_VIEW_SOURCE=eco NUM_CORES=8``, flow
variant ``eco``, run ``rbd_top_eco``). It has three stages, each writing its
database: repair under the func constraints, hold repair under the shift
constraints, and the incremental route of what the two changed
(``flow/rbd_top/eco_repair.tcl``, ``flow/rbd_top/eco_route.tcl``).

Why three stages
----------------

The first attempt (one script, ``flow/rbd_top/eco.tcl``) stopped in setup
repair with GRT-0703, with the incremental global router running during the
repair. The repair stages now run without it, estimate the nets they change
from placement and keep the routed extraction on every other net. The route
stage reads the routed source into a database of its own, compares cells and
net pins, removes the wires of every changed net and of the nets of cells
within 3 um of a changed cell, marks them for the incremental global router
and routes them.

The repair ran under the sign-off constraints of each mode, not the flow's.
Under the flow's (func with ``scan_en`` free), the first attempt spent its
setup repair on paths through ``scan_en`` that no sign-off mode times.

A scan input in func and bist
-----------------------------

Sign-off's worst setup path in func and bist ran from ``scan_in[57]`` into
the scan input of a ring-domain register (-373.7 ps). The 909 ps crossing
bound ignores clock latency, but the port's external delay counts from the
mean core register arrival (703 ps), so no path could meet it. In both modes
``scan_en`` is held at 0, so no register loads a scan input, and the SDC now
declares every path from ``scan_in`` false there. The proof is
``make scan-isolation`` (``scripts/check_scan_isolation.py``) on the final
netlists of both levels::

    rbd_slice: 9 scan input loads, 6632 scan enable pins checked
    PASS
    rbd_top: 59 scan input loads, 16627 scan enable pins checked
    PASS

``make scan-isolation-selftest`` moves one functional input onto a scan input
and one scan enable pin onto a scan input, and the check fails on both::

    fault: scan_in[0] reaches _32692_/D (AND4x1_ASAP7_75t_R)
    fault: g_bank[0].u_bank.bist_mismatch$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L) is not driven from scan_en

Repair
------

The func stage started from the same figures as sign-off's (setup -373.86
ps, hold -57.41 ps, TNS -62.86 ns with the old SDC) and, with the exception
in place, from -138.02 ps and TNS -61.78 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Changes
   * - func, start
     - -138.02
     - -61.78
     - -57.41
     -
   * - func, end
     - -30.23
     - -0.049
     - +1.24
     - 40 slew buffers, 1,888 cells resized (1,492 by threshold), 104 setup
       buffers, 85 pin swaps, 814 hold buffers, one clock pin buffered
   * - shift, start
     - -65.54
     - -0.066
     - -138.74
     - test_mode and scan_en nets buffered
   * - shift, end
     - -65.54
     - -0.066
     - +2.48
     - 1,635 hold buffers on 337 endpoints between the core and ring
       registers

Three fixes are not timing repair. The ring clock mux copy that the tree
builder made while the mux input was off takes ``core_clk`` on its undriven
input. The ``test_mode`` net, held by case analysis in every mode and so
never buffered, ran unbuffered from the south edge to the four slices and
both mux copies (1,053 ps of slew) and now has a BUFx16f beside its port.
The ``scan_en`` tree is repaired with its case analysis lifted for the call.
The one register that broke the clock slew limit (71.9 ps at TT) gets a
buffer of its own at its clock pin; it has more than 500 ps of setup slack
on both sides.

The shift stage repairs hold alone, so its one setup miss (-65.54 ps) stays;
see below.

Route
-----

The first route of the changes counted every resized cell as changed,
threshold swaps included, and rerouted the nets of 7,828 cells (14,980
nets) and of every cell within 3 um of them (72,472 nets), most of the
design. Detailed routing went from 46,602 violations to 230 in four passes
and 1 hour 40 minutes at 8 threads, then stopped on the port net
``ring_clk``, whose new route no longer reached the port pin::

    Error: ring_clk 1 pin not visited #guides = 14
    [ERROR DRT-0206] checkConnectivity error.

No database was written. A threshold swap keeps the footprint and the pins,
so the route stage now reroutes only the nets of new, moved and resized
cells, and no longer removes the wires of port nets beside them.

The second route (12 threads) rerouted the 12,183 nets of 6,574 new, moved or
resized cells and no neighbours. Its first start went from 8,501 violations
to 832 in two passes, then stopped in the third on a pin of an untouched
register beside new cells; the restart cleared that net and routed again from
the start, reached 1,664 violations in two passes, and stopped the same way
on another register::

    [ERROR DRT-1231] Pin u_spine.u_regs.map_words\[764\]$_SDFF_PN0_/D does not have access point
    [ERROR DRT-1231] Pin u_spine.u_xbar.g_input\[0\].u_skid.g_entry\[0\].stored\[239\]$_DFF_P_/SE does not have access point

Each restart cost about 35 minutes and found one more such pin, so the run
was stopped at the third start for time. The ECO layout has no routed
database, GDS or sign-off run, and the delivered top stays run
``rbd_top_third_route``. The repair stages' databases (``5_4_eco_func.odb``,
``5_4_eco_shift.odb``) are kept in the build folder.

What is next: a halo between none and 3 um (3 um took in 66,586 nets), or
the nets of every cell that abuts a new cell, so that the router's rip-up
finds access points; or every wire removed with the guides kept, which the
flow's notes put at about the cost of a full detailed route here.

A second read of the repairs
----------------------------

The shift stage's database was read again in fresh sessions at SS alone, by
scripts outside the checkout (placement estimates on every net, then the routed source's extraction on
each net that it names, the SDC of commit b816ba3)::

    CHK func setup -159.0 ps  hold +0.4 ps  TNS -6.83 ns
        scan_out[17] -159.0; u_balancer.group_count[45] -71.5; lane_data[30] -69.9
    CHK shift setup +624.1 ps  hold -59.2 ps
        u_reentry_key.g_entry[2].stored[35]/SI -59.2

The func stage's own database, read the same way, gives the same -71.5 ps
on ``group_count`` (TNS -6.67 ns) and no miss on the scan outputs. So the
stages' own figures are not confirmed, and there are two causes. The gap on
functional paths comes with the fresh read: a net that a repair split keeps
the old extraction of its whole tree there, while the repairing session
estimated it anew. Which read is nearer the routed result was not traced.
The scan output miss comes from the shift stage, whose hold repair sees only
shift's 10 ns setup, so its buffers on the path to ``scan_out[17]`` cost func
setup (-59.4 ps before the round). The reset path is gone
from shift with the new SDC (+624.1 ps on ``u_slice3/ring_rst_n``). Only the
extraction of a routed ECO layout settles these figures.

Not checked
-----------

The repair figures above come from the repair stages' own timing, with
placement estimates on the changed nets and the routed extraction elsewhere.
Sign-off's corners other than SS and FF, extraction of the new wires, drc,
LVS and the own checks have not run on the ECO layout.
