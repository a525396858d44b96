Top on the 54% slice, through global route
==========================================

The top was placed on the new floorplan (port strips, spine 134.784 um) with
views written from the new slice after its clock tree, and taken through the
tree and global route with the scripted clock structure and repair order
(build folder ``build/rbd_top``, 8 threads). Detailed routing was not started,
because the route gate failed.

Placement: 2,092 port buffers placed in the strips, 914 buffers on the test
nets, setup +0.01 ps with ideal clocks. After the tree, before repair (SS,
placement parasitics): slice pins 300 to 302 ps, spine free registers 600 ps
mean, gated 605 ps, core skew 129.5 ps, the slices levelled with the spine
within 6 ps, 62 delay steps ahead of early clock gates; the worst crossbar
path has 245 ps unshared at launch and 242 ps at capture, against about 600
on the stock tree. Strip delays at SS: 40.4 ps on an input, 34.5 ps on an
output. After the tree's repair the flow read setup -33.9 ps and hold +4.7 ps
(13,778 func and 5,952 shift hold buffers). The first global route ended with
no overflow (M3 at 43%, M2 34%). After its repair the flow read setup
-36.9 ps and hold +4.5 ps; the uncapped hold repair there sat at -20.7 ps on
one scan input for 1,500 iterations and was stopped once, and
``-max_iterations`` does not bound hold repair.

Route gate (``flow/rbd_top/route_gate.tcl``, sign-off SDC, one corner a
session)::

    GATE FAIL func SS setup -56.3 ps hold -67.3 ps
    GATE FAIL func FF setup 172.0 ps hold -42.0 ps
    GATE FAIL shift SS setup 637.1 ps hold -102.7 ps
    GATE FAIL shift FF setup 751.4 ps hold -58.1 ps

Setup fails on the spill input into ``reentry_data`` (hold buffers on a port
path), hold on scan inputs of the core snapshot registers, whose gate sits
126 ps later than the launching registers. The flow's own reads disagree with
the gate's by about 70 ps of hold on the same path, and a two-corner session
read the same -67.3 ps as the gate, so the gap is not the corner mix; it was
not traced further.
