==========================
Sukabumi-RBD specification
==========================

Design
======

Sukabumi-RBD is the direction-binned ray distributor for one group of four
ray-tracing clusters. Each cluster hands its secondary rays to its own slice.
The slice reduces the ray's origin cell and direction octant to a hash, and the
spine carries the ray to the slice that owns the hash's bin. Rays collect in
bins of eight slots held in SRAM, and a full bin leaves for its owner's cluster
as a packet of eight rays. A ray that finds its bin full is spilled to L2 over
AXI4 and re-enters later. The spine moves hot bins between slices so that no
single dispatch port limits the group.

The block is built in ASAP7 for 1.1 GHz and has two levels:

- ``rbd_slice`` is a hardened partition, placed four times.
- ``rbd_top`` contains the spine logic (``rbd_spine``) and the four slices.

The ports, link protocols and ring registers are defined in the Sukabumi-RBD
interface specification, which also gives the outcome wherever two requests
meet.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``rbd_slice``, ``rbd_top`` (spine instance ``u_spine``)
   * - Slice instances
     - ``u_slice0`` (SW, R0), ``u_slice1`` (NW, R0), ``u_slice2`` (SE, MY),
       ``u_slice3`` (NE, MY)
   * - Clocks
     - ``core_clk`` (0.909 ns), ``ring_clk`` (5.0 ns), asynchronous to each
       other
   * - Modes
     - ``func``, ``bist``, ``shift``
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``, active low
   * - Sizing parameter
     - ``BINS_PER_SLICE`` (B), planned 32, legal 16 to 48 in steps of 8
   * - SRAM
     - ``fakeram7_64x256`` behind ``rbd_sram_64x256``, one per eight bins
   * - Modules
     - prefix ``rbd_``, one module a file, file name equal to module name

Units
=====

Slice
-----

The slice was planned at 24,000 cells around four ``fakeram7_64x256``
macros. Its first synthesis gave 32,341 cells and 6,633 flops (run
``rbd_slice_writer_bank``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``rbd_intake``
     - Cluster ray link with a two-entry skid buffer, so that
       ``clu_ray_ready`` leaves from a flop. Ready is low in reset and while
       BIST runs.
   * - ``rbd_quantize``
     - Float-to-cell conversion in two stages (classify and shift, then
       subtract the base and clamp).
   * - ``rbd_bin_hash``
     - Octant, key and GF(2) matrix product in one stage.
   * - ``rbd_xbar_tx``
     - Ray and hash to the spine.
   * - ``rbd_xbar_rx``
     - Rays, local bins and flush markers from the spine, with a two-entry
       skid buffer.
   * - ``rbd_bin_store``
     - Slot masks, slot choice, ready queue, age timers and flush requests.
   * - ``rbd_bank`` (x4)
     - ``rbd_sram_64x256`` with its BIST collar, bank input register, read
       register and the test-mode bypass.
   * - ``rbd_dispatch``
     - Reads the slots of a ready bin, bank mux, packet link with beat
       credits, one slot credit to the spine per slot read.
   * - ``rbd_mbist``
     - March C- on all banks at once, with a comparator on each read register.
   * - ``rbd_ring_node``
     - Ring registers, snapshot copies and BIST control in the ring domain.

Slot s of local bin b is global slot g = 8b + s. It lives in bank g mod NB at
row g div NB, where NB = B/8 is the number of banks. At B = 32 every bin has
two slots in each of the four banks, and every bank has 8 x 32 / 4 = 64 rows,
which is exactly one macro. The same formula fills 64 rows at 16 and 48 bins.

Spine
-----

The spine was planned at 16,000 cells and about 8,000 flops. Its first
synthesis gave 78,206 cells and about 15,300 flops (run
``rbd_top_spine_paths``). The five-port crossbar with its skids and map-read
registers, the map and credit lookups of the bin table, and the snapshot
copies in both clock domains take most of it, and the figure is above the
locked size of 32,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``rbd_xbar``
     - Five-port 256-bit crossbar. Inputs are the four slices and re-entry,
       outputs are the four slices and spill. Three-entry input queue and
       map-read register at each input, register at each output,
       round-robin arbiter per output.
   * - ``rbd_bin_table``
     - Map, per-bin credit and open state, grant decision, swap sequencing.
   * - ``rbd_balancer``
     - Arrival counters per hash over an epoch and one swap proposal an epoch.
   * - ``rbd_spill``
     - AXI4 master for the circular spill buffer in L2 and the re-entry reads.
   * - ``rbd_reentry_key``
     - Quantize and hash for re-entered rays, from its own copy of the box
       and matrix, because the spilled record has no room for the hash.
   * - ``rbd_ring_node``
     - The spine's ring registers and the ring return register.
   * - ``rbd_clock_mux``
     - Puts ``core_clk`` on the ring domain in test mode.

Binning
-------

The origin is quantized to a 4-bit cell per axis in a power-of-two scene box,
and the 15-bit key {octant, cz, cy, cx} is multiplied by a programmable
HASH_W x 15 matrix over GF(2). Each hash bit is the parity of one matrix row
ANDed with the key. This is the matrix-vector product over GF(2) by which a
linear cellular automaton's characteristic matrix gives its next state, as in
"Design of a New AB² Multiplier over GF(2^m) using Cellular Automata", Section
II. Any GF(2)-linear map of the key can be set. Reducing the key modulo a field
polynomial of degree 7 and multiplying by a constant in GF(2^7) is one such
setting of the seven rows at B = 32. The reset rows pass the low key bits straight through.
The bit-exact rules are given in the interface specification, because the
testbench predicts every ray's bin from them.

Pipelines and throughput
========================

Intake to SRAM write
--------------------

Every stage is a register. Counting from the edge at which the cluster
transfer happens, a ray that meets no contention passes these stages:

#. intake skid head (``rbd_intake``)
#. quantize A (``rbd_quantize``)
#. quantize B (``rbd_quantize``)
#. hash (``rbd_bin_hash``)
#. slice transmit register, ``xbar_tx_*`` (``rbd_xbar_tx``)
#. spine input queue entry with its map entry (``rbd_xbar``,
   ``rbd_bin_table``)
#. map-read register with the routable bit (``rbd_xbar``)
#. grant and crossbar output register, ``xbar_rx_*`` (``rbd_xbar``,
   ``rbd_bin_table``)
#. slice receive skid head (``rbd_xbar_rx``)
#. slot choice and bank input register (``rbd_bin_store``)
#. SRAM write (``rbd_bank``)

The write reaches the SRAM at the 11th edge, so the limit of 12 cycles holds
with one cycle spare.

Ready bin to first beat
-----------------------

Counting from the edge at which the bin enters the ready queue:

#. queue pop into the packet register (``rbd_dispatch``)
#. bank input register with the read address (``rbd_dispatch``)
#. SRAM read (``rbd_bank``)
#. read register (``rbd_bank``)
#. bank mux into the packet output register, ``clu_pkt_*`` (``rbd_dispatch``)

The first beat is on the cluster pins after the 5th edge, against a limit of 6.
Both pipelines stall as a whole at a stage whose successor is full. The
testbench checks both limits, using the memory model's log of SRAM writes, on
every ray and packet that it finds uncontended. It counts the transfer edge as
the first cycle and ends at the sampled pins, so it reports one cycle more
than the lists above: at most 12 and 6 in ``test=workload`` at the RTL of the
first full integration.

Throughput
----------

Each slice accepts one ray and dispatches one ray a cycle, so four rays a cycle
is the ceiling of the group. We require 3.9 rays a cycle delivered in the
sustained workload, which leaves 2.5% for bank conflicts, packet boundaries and
arbitration. The crossbar has one lane per output, so the workload offers rays
for four different slices in every cycle (a rotating permutation), and the
clusters return beat credits at once.

The writer and the dispatcher share the four banks of a slice. Each cycle the
writer takes one free slot of its bin and the dispatcher one unread slot of
its packet. Both choose among banks, and the writer chooses first:

- When the dispatcher can read in one bank only, the writer avoids that bank
  if its bin has a free slot elsewhere.
- The dispatcher then reads in a bank other than the writer's.
- When both are left with the same single bank, the writer wins and the
  dispatcher waits one cycle.

The writer goes first because a writer stall holds one slice's receive lane,
and the rotating workload's rays then meet at the crossbar outputs for several
cycles until the lanes line up again. A dispatcher wait costs one beat and
nothing upstream. With the dispatcher first, about 1% of writes stalled and
each crossbar input lost 4.2% of its cycles (3.844 rays a cycle in
``test=workload``). With the writer first the same run gives 3.946.

Without the single-bank rule, the last free slot of a bin lies in the bank
being read in about a quarter of bins, which costs 0.24 cycles a bin and
limits the group to 4 x 8 / 8.24 = 3.88 rays a cycle. With it, a conflict
needs both sides forced onto one bank. The writer is forced for about one ray
in eight (the last of a bin), the dispatcher for about one beat in eight, and
they meet in one bank a quarter of the time, so we expect a dispatcher wait
in about 1/8 x 1/8 x 1/4 = 0.4% of cycles.

Bin ownership
=============

The map, the credits, the flush markers, the swap and the spill accounting
form one protocol. It decides which slice owns a ray, and it must never lose,
duplicate or overfill.

Map
---

The map has 2^HASH_W entries in ``rbd_bin_table``. Entry h names a physical
bin {slice, local}. After a core reset it is the identity modulo 4B, which at
B = 32 means hash h goes to slice h div 32, local bin h mod 32. At B = 16 and 32
the map is a permutation. At 48, 256 hashes share 192 bins. The map changes
only through a swap, never through an apply.

Credits and grant
-----------------

The spine keeps, for each physical bin, a credit of 0 to 8 free slots and an
open bit. Both reset to 8 and open. A ray's map entry is read as the ray
enters its input queue (edge 6) and moves with it into the map-read register
(edge 7), and the decision is made at the grant (edge 8) from the live credit
and open bit:

- If the bin is open and has a credit, the ray requests the owner's output.
- Otherwise it requests the spill output, which a slice input gets only with
  spill room. A re-entered ray is always allowed.
- Without room the ray waits in the map-read register and decides again the
  next cycle.

A grant takes one credit in the cycle it is given. Slot credits returned by
the slice in the same cycle are added in the same update, so that the counter
becomes credit - take + return. Each output grants one ray a cycle, so at most
one credit of a bin is taken a cycle. The owner therefore never receives a ray
for which it has no slot, and the credit stays within 0 to 8, which the RTL
asserts.

The grant starts from registers. Each map-read register carries the routable
bit of its bin, which is written at every edge with the value that the bin's
routable flag takes at that edge. The bin table gives two vectors for it: bins
that stay open with a credit whatever is taken, and bins that keep their last
credit only if no ray of theirs is granted in this cycle. The crossbar clears
the bit of a register whose bin loses its last credit to a grant of another
input, found by comparing the five registers' bins. An assertion holds every
valid register's bit to the bin table's flag. Because the map was read as the
ray entered its queue, the bit's read of the two vectors is the only 128-way
read in front of it. The hash is decoded to one-hot for the map read, so that
the read is an AND-OR. The skid places keep their entries current through an
exchange, and assertions hold every skid head and map-read register to the
map. The requests of each map-read register to the five outputs are
registers as well, loaded from the register's next state, so the arbiters
start from flops.

Each output selects its data by the arbiter's pick, which the lane's ready
does not gate. A ray stays in its input queue entry until it is granted, and
the map-read register holds only its tag, hash and routable bit. Each input
selects the entry at its issue pointer ahead of the grant, so each output
chooses among five rays, not fifteen entries. The output
data register loads whenever the lane is free, and ``xbar_rx_valid`` marks
the cycles in which it holds a granted ray. No clock-gate enable in the
crossbar or the spill port depends on the grant.

Bin store and dispatch
----------------------

The slice writes each received ray into a free slot of its bin and marks the
slot pending. A bin joins the ready queue when all eight slots are pending, or
when it has pending rays and either its flush request is set or its age has
reached ``AGE_LIMIT``. The age counts units of 16 core cycles from the bin's
first pending ray. A bin is never in the queue twice. The dispatcher pops one
bin, takes its pending mask as the packet, and reads one slot a cycle while it
holds a beat credit. Each slot read returns one slot credit to the spine.
Because a bin is marked pending only when its bank write register is loaded,
a slot is never read before its write has reached the SRAM.

Flush markers
-------------

A flush marker is a crossbar transfer with no ray, addressed to one local bin.
It uses the owner's output lane, behind every ray already granted to that bin,
and a pending marker has priority over new rays for that output. The slice
sets the bin's flush request when the marker reaches the writer, so the bin
leaves as a partial packet with every ray granted before the close.

Swap
----

A swap exchanges the map entries of two hashes A and B. The balancer proposes
one at the end of an epoch, or the ring requests one through ``SWAP_REQ``.
Only one swap runs at a time. With pA = map[A] and pB = map[B], it runs in
three steps:

#. Close. In one cycle both bins are closed, and a flush marker for each
   becomes pending on its owner's lane. From this cycle no ray is granted to
   pA or pB, so rays for them spill or wait.
#. Drain. The swap waits until both markers have left and both credits are
   back at 8, which means both bins are empty at their owners.
#. Exchange. In one cycle map[A] becomes pB and map[B] becomes pA, and both
   bins open. Every input queue entry and map-read register that holds
   hash A is retagged to pB and hash B to pA. A ray that enters a queue in
   that same cycle reads the old entry and is retagged on its way in.

The drain step has no condition on the routing pipeline. An earlier form
waited for the pipeline to hold no ray of A or B, and it deadlocked when the
spill buffer was full of such rays. Those rays could neither spill nor be
granted, and the swap waited for them. Retagging at the exchange makes the wait
unnecessary, because a ray that read the old entry is granted by the new one.
Rays that spilled meanwhile re-enter and read the new map.

Balancer
--------

``rbd_balancer`` samples the rays entering the map-read stage, from slices
and re-entry. Each cycle it counts one arrival in a 12-bit saturating counter
of that ray's hash, over ``EPOCH_LEN`` core cycles. The arrival is taken in
rotation over the inputs that have one, starting after the input counted
last, so inputs that arrive at the same rate get equal shares of the
samples. With one input active every arrival is counted, and with all five
active, one in five. A full count of five arrivals a
cycle needs an adder for every hash, which cost about 20,000 cells and the
top's worst placed path (-572 ps), and the balancer only compares loads.

At the end of an epoch, with the balancer enabled, it sums the sampled counts
by owner slice. If the busiest slice exceeds the idlest by more than the
threshold (in sampled rays), it proposes to swap the busiest slice's hottest
hash with the idlest slice's coldest hash. Ties go to the lowest index. The
scan takes 2^HASH_W cycles and clears each counter as it reads it, and rays
arriving during the scan are not counted. A proposal made while a swap runs
is dropped. The end of the epoch is decided a cycle ahead, so a new
``EPOCH_LEN`` takes effect one cycle after its apply. An epoch already longer
than a new ``EPOCH_LEN`` ends one cycle after the apply. Epochs and scans run
while the balancer is disabled, and only the proposal needs the enable.

Spill and re-entry
------------------

The spill buffer is a circular buffer of 2^S entries of 32 bytes at
``SPILL_BASE`` in L2, where S is ``SPILL_SIZE_LOG2``. A size of 0 disables spilling, and rays without
a credit then wait in the map-read register. The occupancy C counts entries
granted to the spill output and not yet read back, plus re-entered rays in
flight (read issued, not yet granted out of the re-entry input):

- A slice-input ray may be granted to spill only while C is below the size,
  and C then grows by one.
- A re-entered ray granted to spill keeps its own entry, so C does not change.
- A re-entered ray granted to its owner frees its entry, so C shrinks by one.
- After a spill error (see Errors) no ray is granted to spill.

A re-entered ray that must spill again therefore finds room until an error
is recorded, and the re-entry input is never blocked by a full buffer.

The room bit feeds every grant, so the apply loads the size already decoded,
as a one-hot entry count and an enable, and the port compares C with it into
a register.

Writes use a write pointer and advance an acknowledged pointer on each write
response. A re-entry read is issued only for an entry whose write response
has arrived, only with room reserved in the four-entry re-entry buffer, and
only while no error is recorded. Read data pass through ``rbd_reentry_key``
(three stages) to crossbar input 4.

The port's inputs arrive 500 ps into the cycle, so no pointer or counter is
updated from them in the same cycle. A ray granted to the spill output enters
a two-entry write queue, and its write is issued at the earliest in the next
cycle. A write is issued only once AW and W of the previous write are both
accepted, a read only once the previous AR is accepted, and B and R are registered before they are used. The port therefore
takes at most one write and one read every two core cycles. This bounds the
spill rate, not the sustained workload, which does not spill.

Errors
------

A write or read response other than OKAY records a sticky error with the
channel, the response code and the entry index. Only the first error is kept.
From then on no re-entry read is issued. Reads issued before the first error
complete, and the data of each OKAY read is forwarded. The data of a failed
read is never forwarded, so that ray is dropped and C shrinks by one. No ray
is granted to the spill output after the error, and a ray without a credit
waits in its map-read register, as with spilling off, until its bin has room.
Only a core reset clears the error. Rays in the buffer at an error, and rays
granted to the spill output before the error is recorded (in the write queue
or on AW and W), are lost to the distributor, and the counters in the ring
registers let software account for them.

Protocol model findings
=======================

The protocol above is model-checked in Murphi. ``make model`` runs two
models. ``model/murphi/rbd_messages.m`` models the messages between the
spine, two slices and the spill buffer, with one bin of two slots a slice,
two hashes and a two-entry spill buffer, and treats any message that a state
does not expect as an error. ``model/murphi/rbd_pipeline.m`` models the
routing pipeline cycle by cycle, with the map, credit and open tables and
only the stalls and bypasses stated here. Both check ownership (credits,
rays in flight and occupied slots add up to the bin size, and a stored ray
belongs to its hash's current owner), data (each ray is in exactly one
place), order (a flush marker never passes a ray granted to its bin before
the close) and deadlock (rumur's deadlock detection, and that every swap and
every ray can still complete).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 1,255,896
     - 7,420,720
     - 41 s
     - no error
   * - pipeline
     - 1,062,414
     - 5,024,688
     - 220 s
     - no error
   * - pipeline with the earlier swap rule
     - 222
     - 224
     - under 1 s
     - deadlock (second review case S1)

The figures come from ``make model`` at 4 threads on the first integration.
With the earlier rule (the swap waits until no ray of its hashes is in the
routing pipeline) the model reaches the deadlock in four cycles: two rays of
hash A fill a spill buffer of two entries while both bins are closed, and a
third ray of hash A then waits in a map-read register for spill room that
only an open bin can free. The bench's ``test=swap`` repeats this case on the
RTL with a buffer of four entries.

What the models leave out, to finish within five minutes:

- The pipeline model holds one ray in each input queue ahead of the
  map-read register instead of two, and
  its slices take their output register every cycle. Receive-lane stalls
  are covered by the message model only.
- The spill port writes the buffer in its grant cycle, and the re-entry
  buffer and key pipeline are one register.
- AXI error responses, the balancer's choice of hashes and the ring are not
  modelled.
- Two bins in one slice, which share a lane and a queue, are not modelled.
- Swap completion is checked as reachable, which a path without traffic
  always gives. A swap whose bins are never closed therefore also passes.

Two decisions were taken while writing the models, and the RTL follows
them: a slot freed by a read is not written in the same cycle, and a marker
that is still in its lane after the exchange at most flushes a partial bin
early.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 0.909 ns
     - Every pipeline, the spill port (the L2 fabric clock) and BIST
   * - ``ring_clk``
     - 5.0 ns
     - Ring nodes, shadow registers and result copies, asynchronous to
       ``core_clk``
   * - ``core_clk`` in ``shift``
     - 10 ns
     - Scan shift of every flop, ring domain included

In ``shift`` the clock on the ``core_clk`` port keeps its name at 10 ns, and
``test_mode`` selects it onto the ring domain through ``rbd_clock_mux`` in the
spine. The mux output ``ring_clk_mux`` clocks every ring-domain flop, the
slices' ``ring_clk`` pins included. Every flop then shifts on one clock, so
chains may mix domains. In ``func`` and ``bist`` the mux is held by case
analysis on ``test_mode``.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed paths
   * - ``func``
     - 0
     - 0
     - Functional paths, collar select held at the functional input
   * - ``bist``
     - 0
     - 0
     - BIST controller through the collars, comparators, collar select held
       at the BIST input
   * - ``shift``
     - 1
     - 1 during shift
     - Scan chains and scan ports at 10 ns

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps setup
and 8 ps hold uncertainty. Every functional path into or out of a macro, the
collar included, keeps 45 ps setup slack.

Clock gates are the kit's ICG behind ``rbd_clock_gate``, with the test enable
on ``scan_en``. A gate whose registers have reset values is enabled while its
domain is in reset, so that those registers reach their reset values from any
start state.

Clock distribution
------------------

``core_clk`` enters on the south edge at the spine axis. A trunk of two
``BUFx12`` carries it up the axis, east of the sensor keep-out, to a hub level
with the midpoint of the south and north slices' clock pins. From the hub one
branch per side splits north and south to a buffer beside each slice pin, so
the four pins see equal wire and the same two buffers. The spine's registers
hang on a root buffer of their own behind the hub, and the tree builder runs
below it only, on the free registers, on each clock gate's net and on the ring
clock. The slices' registers sit the slice's insertion delay behind their pins
(the mean register latency at SS, from the slice's own run), and the spine
root takes delay buffers until the spine's mean register arrival is within
half a step of the slices'.

The 33 spine clock gates stand at the centre of their registers. They are off
the clock while the tree is built, since the builder would put them on a macro
tree of their own, and each then hangs on the register tree at the buffer
output whose arrival, plus the gate and its own tree, levels its registers
with the free ones. A gate that no buffer output reaches in time gets delay
buffers in front of its clock pin. The ring clock mux's ``core_clk`` input
takes a buffer output of the register tree in the same way, so that in
``shift`` the ring registers sit level with the core registers.

Inside the slice, the tree builder runs with the bank macros' clock pins off.
Each macro then takes the net of its write-data gate's clock pin, so that it is
clocked ahead of the write-data registers behind the gate (its write pins need
50 ps of hold), and the macro with its write-data and read gates hangs on a
buffer of its own at the middle of their three pins. The tree's leaf then
drives two short stubs per bank pair instead of one net across the slice's
width, which gave 402 ps of clock slew at a read gate (runs
``rbd_slice_outline`` and ``rbd_slice_bank_clocks``).

The crossbar's paths then share the register tree down to its second or third
level, and the 5% derates act on the remaining 170 to 250 ps of clock rather
than on about 600 ps (runs ``rbd_top_clock_trunk`` and
``rbd_top_fourth_route``, whose records give each group's latency).

Crossings
---------

Configuration and commands cross between the domains as toggles. A
ring-domain flop toggles for each command (``APPLY``, ``SNAPSHOT``,
``SWAP_REQ``, ``BIST_START``), and the core side synchronizes it with two
flops and acts once on each change. Results (snapshot done, BIST done) come
back the same way. Data that go with a toggle are held stable until the other
side has seen it, so every data crossing is qualified by its synchronized
toggle. Resets are synchronized by ``rbd_reset_sync`` in each domain.

Resets
======

Both resets are asynchronous inputs. Each is synchronized by two flops in
every domain that it resets, and the logic then resets synchronously, because
the kit's scan flops have no reset pin. Pipelines, skid buffers and queues are
emptied by resetting their valid bits, so only registers with a reset value
are reset. The spill port's AWVALID, WVALID and ARVALID are gated by
``core_rst_n`` itself, so they fall at the assertion as AXI4 requires.

Latency and length
------------------

Assertion reaches the logic after two edges of the domain's clock, and the
registers take their reset values at the third. The first synchronizer stage
can miss the edge nearest the assertion, so the window is three or four edges.
We derive the minimum length from the slower domain and the re-alignment of
the crossings:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Worst case
   * - Ring domain reaches its reset values (up to 5 ns to the first edge,
       then three edges)
     - 20 ns
   * - Core domain reaches its reset values (four edges)
     - 3.7 ns
   * - Ring toggles at reset value, seen by the core receivers (three core
       edges later)
     - 23 ns
   * - Core toggles at reset value, seen by the ring receivers (three ring
       edges later)
     - 19 ns
   * - Minimum assertion, with both clocks running
     - 40 ns (8 ``ring_clk`` cycles, 44 ``core_clk`` cycles)

The 40 ns leave 17 ns over the slowest step. Both clocks must run for the whole
assertion. In ``shift`` the resets are held inactive.

Each reset alone
----------------

A toggle receiver holds its last-seen value equal to its synchronized input,
and so produces no event, while its own domain or the sender's domain is in
reset. For this each reset is also synchronized into the other domain of each
level. A reset of one side alone therefore neither invents nor duplicates an
apply, snapshot, swap or BIST start. A command that is in flight when either
side resets is completed or lost.

- ``core_rst_n`` alone returns all core-domain state to its reset values: the
  pipelines and bins empty, credits at 8 and open, the map at identity, the
  core copies of box and matrix at reset values, beat credits at 16, the
  balancer off, spill pointers at 0, the error clear and no swap. Ring-domain
  state (shadows, snapshot copies and BIST results) is kept. Every ray the
  distributor holds is lost, those in L2 included.
- ``ring_rst_n`` alone returns ring-domain state to its reset values. The core
  copies keep their values and traffic continues.

``core_rst_n`` is the reset of the spill port's AXI interface, so the fabric
port that serves it must be reset by the same signal. The clusters' packet-link
logic must also reset with ``core_rst_n``, because the slice restarts with 16
beat credits and an empty link. A port may complete a handshake in the reset
latency window, and the reset then discards that transfer. No port accepts a
transfer after the window until the reset ends. The behaviour at each port is
given in the interface specification.

Port budgets
============

Top level
---------

The top's external delays come from the chip. Each is the share of the clock
period used outside the block, so the block keeps the remainder less the 30 ps
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Ports
     - Clock
     - External delay
     - Inside the block
   * - ``clu<n>_*``
     - ``core_clk``
     - 320 ps
     - 909 - 320 - 30 = 559 ps
   * - ``spill_*``
     - ``core_clk``
     - 500 ps
     - 909 - 500 - 30 = 379 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 5000 - 2000 - 30 = 2970 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``core_clk`` in ``shift``
     - 4.0 ns
     - 10000 - 4000 - 30 = 5970 ps

The spill port has the tightest inside budget, which is why ``rbd_spill``
sits at the south edge beside its pins. The resets go only to the first
flop of a synchronizer. Each is bounded to one core period from its port,
counted from the clock edge and not from the mean register arrival. ``test_mode`` is static in every
mode and is held by case analysis.

In ``func`` and ``bist`` the scan inputs carry no data. They keep an external
delay of 40% of the period there, and every path from them is false. The
exception rests on the final netlists of both levels: each load of a
``scan_in`` port, through buffers and inverters, is a scan flop's SI pin, a
lockup latch or a slice's ``scan_in`` pin, and every SE pin is driven from
``scan_en``, which both modes hold at 0. ``make scan-isolation`` checks this
with ``scripts/check_scan_isolation.py``. Without the exception a scan input
reaching a ring-domain flop is held to the 909 ps crossing bound counted from
the mean core register arrival, which no path can meet.
The scan outputs carry no data there either. A chain that ends at a
``ring_clk`` register reaches its ``scan_out`` port through the slice's shift
hold delay steps and across the spine, so in ``func`` and ``bist`` that path
is bounded by the ring period, latency aside, and chains that end at a
``core_clk`` register keep the scan budget.

Slice level
-----------

Every data, valid, credit and flush signal crosses the slice boundary from a
flop to a flop. A ready leaves its receiver from a flop and is used by the
sender in the same cycle. We give each side of a crossing 40% of the period,
which leaves 20% for the wire across the channel and for skew. The slice's
own delays follow:

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Slice ports
     - Period
     - Inside the slice
     - Input and output delay
   * - ``xbar_*``
     - 909 ps
     - 0.4 x 909 = 364 ps
     - 909 - 364 = 545 ps
   * - ``clu_*``
     - 909 ps
     - the top's 559 ps less 30 ps of port strip
     - 320 + 30 = 350 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 5.0 ns
     - 0.4 x 5.0 = 2.0 ns
     - 3.0 ns
   * - ``scan_*``
     - 10 ns
     - 0.4 x 10 = 4.0 ns
     - 6.0 ns

The 30 ps setup uncertainty comes out of each side's share. The cluster edge
of each slice lies 6.912 um inside the die edge, behind the port strip. A
``clu<n>_*`` input crosses about 5 um of wire to a ``BUFx8`` and 1 um to the
slice pin, and an output the same way through a ``BUFx4``, so the top's part
of the cluster budget is that cell and its two short wires, and the slice
keeps the 320 ps outside the top plus 30 ps for it. The slice's view lumps
about 15 fF of its own wire into each cluster input pin and 12 fF into each
output pin, which sets the strip's delay more than the wire does: at SS it
reads up to 40.4 ps on an input and 34.5 ps on an output after the tree
(run ``rbd_top_fourth_route``, placement parasitics), about 10 ps over the
30 ps share. The slice's cluster paths must carry that much slack at their
350 ps budget, and the top's sign-off, which reads the slice view behind the
strip, shows whether they do. The flat timing run across both levels checks
every budget in all three modes. It fails a mode in which a register has no
clock or an endpoint is unconstrained. In ``shift`` it puts the scan enable's
constant on the scan flops' SE pins, because with the constant on the port
OpenSTA passes no clock through a clock gate and every register behind one
goes untimed.

BIST
====

Each slice has its own ``rbd_mbist``, which tests its banks at once through
the collars on every SRAM input pin. The comparator of each bank reads the
bank's read register one cycle after the read, so the read register feeds both
the bank mux and the comparator. The first mismatch of each bank records a
fail bit and the 6-bit word address.

The algorithm is March C- with two backgrounds, solid and checkerboard:

- up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)
- 10 operations a word x 64 words = 640 operations a background
- 2 backgrounds x 640 = 1,280 operations, one a cycle

The last read is compared three edges after it is issued (SRAM, read register,
comparator), so a slice is done within 1,300 core cycles of its start. A
broadcast write to ``BIST_START`` reaches the four slice nodes on successive
ring cycles, so the last slice starts at most 3 x 5 ns = 15 ns (16.5 core
cycles) after the first, plus the toggle synchronizer. All 16 macros are therefore
done within 1,320 core cycles of the first start, against the limit of 2,000.

BIST runs only with traffic stopped. While it runs, ``clu_ray_ready`` is low
and the writer and dispatcher are idle. It overwrites the bins, so a core
reset must follow before traffic resumes. The results are copied to ring-domain
registers at the end, so that this reset does not clear them.

Test
====

Every flop is a scan flop, the synchronizers included. Chains hold at most 800
flops and are balanced within 10%, which we take as the shortest chain being
at least 90% of the longest. The plan's flop counts give the chain count:

- 4 slices x 6,633 + about 15,300 in the spine = about 41,800 flops, from
  the first synthesis (runs ``rbd_slice_writer_bank`` and
  ``rbd_top_spine_paths``)
- 41,800 / 800 = 53 chains at least
- 9 chains a slice (736 or 737 flops each) and 21 in the spine (728 or 729
  each), so 57 in all, 1.2% apart

The plan's estimate of 8 chains a slice and 12 in the spine rested on 6,000
and 8,000 flops. At 6,633 flops a slice, 8 chains held 829 flops each, so the
package now declares 9 and 21. Each slice stitches its own chains, and all
chains reach the south edge of the top, which adds 2 x 57 scan pins there.

The input queues of commit 3036cbf raised the spine to 17,838 flops, so its
21 chains held 849 or 850 flops each, over the limit (run
``rbd_top_first_route``). The crossbar of commit 7e0a393 brings the spine's
synthesis to 16,623 flops (run ``rbd_top_map_at_push``), and the package
declares 23 spine chains (722 or 723 flops, within 2% of the slices' 736), so
the top has 59 chains.

In test mode each bank's read register captures a fixed function of the
collar outputs (write data XOR address and controls) instead of the macro. The
logic on both sides of every macro is thereby controllable and observable
without the macro's behaviour in the scan model.

``make bank-capture`` checks the bypass on the slice netlist, one run per
bank. Seven patterns are shifted in, captured once with ``test_mode`` at 1 and
``scan_en`` at 0, and shifted out. The runs cover the bank input register
(enable, write, row and data), the BIST input register (select, enable,
write, row, checkerboard and invert, of which synthesis keeps one copy for the
four banks), the collar multiplexers on all four macro inputs in both
positions, the background generator, the fold, the read register with its
clock gate, and the comparator's registers. Every read register bit captures
both 0 and 1 (run record ``runs/bist_ring.rst``). They do not cover the macro
itself, the buffers between the fold's tap on the collar outputs and the
macro pins, the macro's read data into the read register (the multiplexer
input that ``func`` and ``bist`` select, which BIST exercises), the input
registers' capture from the logic before them, or the enable of the input
data clock gate.

Floorplan
=========

Grid
----

Outlines and origins lie on 8.64 um vertically and 1.728 um horizontally,
snapped by the floorplan script, so that every slice copy places its pins on
the top's tracks whatever its orientation.

- 8.64 um is the least common multiple of the 0.270 um row and the horizontal
  pitches (M4 0.048, M6 0.064, M8 0.080 um).
- 1.728 um is the least common multiple of the 0.054 um site and the vertical
  pitches (M3 0.036, M5 0.048, M7 0.064 um).

Slice outline
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Figure
   * - Outline
     - 114.048 x 190.08 um (66 x 1.728 by 22 x 8.64), long side on the spine,
       aspect 1.67
   * - Area
     - 21,678 um², against the 21,700 um² goal
   * - Macros
     - 4 x 33.25 x 46.8 um = 4 x 1,556 = 6,224 um² (28.7% of the outline)
   * - Cells and banks at the first routed slice
     - 11,524 um² (run ``rbd_slice_third``), 53.2% of the outline
   * - Utilization bound
     - 54%

Utilization counts standard cells and macros over the core, and the core is
the whole outline. The plan's estimate was 54% at 24,000 cells (4,270 um² of
cells and 6,224 um² of banks in 107.136 x 181.44 um), and both levels were
first routed at that outline.

The RTL was first frozen at commit 3036cbf. The top's placed timing then
missed the period by 370 ps in the spine, which needed RTL changes, so the
crossbar was changed and the spine's chain count raised, and the freeze moved
to commit 984803a (RTL freeze). The slice's modules are the same at both
commits, and the package differs only in the spine chain count.
Later changes go in as ECOs.

The slice routed from the frozen RTL (run ``rbd_slice_third``) has 5,300 um²
of cells after the clock tree, hold buffers and repair, so cells and banks take
11,524 um² of the 19,439 um² first outline (59.6%, signoff's figure). The
outline is grown at the same aspect until that netlist fits under the 54%
bound: 65 x 1.728 by 22 x 8.64 = 112.32 x 190.08 um gives 54.0% with no room
for the extra buffers of a larger tree, and one more 1.728 um step gives
114.048 x 190.08 um, 53.2%, which leaves 180 um² of room. That is the
outline, and the die follows from it (see Die).

The macros stand in two facing pairs, banks 0 and 1 at the south end and 2 and
3 at the north end. The macro pins lie on one 46.8 um edge, so the western
macro of each pair is MY and both pin edges face the channel between them. The
bank input registers, read registers and collars of a pair sit in that
channel. Two banks of 519 flops (0.365 um²) and 263 collar muxes (0.131 um²)
take about 450 um². At a local density of 60% they need 450 / (0.6 x 46.8) = 16 um,
and the outline leaves a 114.048 - 2 x 33.25 = 47.5 um channel. The macro
pairs leave a middle band of 190.08 - 2 x 46.8 = 96.5 um. Intake, quantize and the packet output sit in it
near the cluster edge, and the receive skid, bin store and dispatcher toward
the spine edge.

Slice pins lie within the middle band, 4.32 um clear of the macros, on M4 at
two-track spacing, which gives 87.8 / 0.096 = 914 slots per edge:

- Cluster edge: 258 ray-link and 265 packet-link pins, 523 in all.
- Spine edge: 535 link pins, 18 ring, 18 test and 4 clock and reset pins, 575
  in all.

East slices are the west master placed MY, so their cluster edges face east.

Die
---

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Figure
   * - Width
     - 6.912 (strip) + 114.048 + 134.784 (spine) + 114.048 + 6.912 (strip)
       = 376.704 um (218 x 1.728)
   * - Height
     - 2 x 190.08 + 8.64 (channel) = 388.80 um (45 x 8.64)
   * - Area
     - 146,463 um², against the 147,000 um² goal
   * - West slice origin
     - x = 6.912 um (4 x 1.728)
   * - East slice origin
     - x = 6.912 + 114.048 + 134.784 = 255.744 um (148 x 1.728), MY
   * - North slice origin
     - y = 190.08 + 8.64 = 198.72 um (23 x 8.64)
   * - Keep-out
     - 10 x 30 um on the spine axis, x 183.352 to 193.352 um, centred at 30%
       of the height (y 101.64 to 131.64 um)

The keep-out is for the chip's droop detector and thermal sensor and holds no
cells and no M1 to M5 routing. M6 and M7 pass over it.

The west and east edges carry a port-buffer strip each. Every cluster port
lies on the die edge level with its slice pin, and one ``BUFx4`` in the strip
joins the two on the same track, so that the top's part of the cluster
budget is one cell and about 7 um of wire (see Port budgets). A strip of
4 x 1.728 = 6.912 um leaves 5.9 um of rows between the end caps and the 1 um
row halo at the slice, where a row holds 14 buffers. The 523 cluster pins of a
slice lie in its 87.8 um middle band, about 1.6 pins a row, so each buffer
sits within a row or two of its pin.

The spine width is set by routing, not by cells. The plan was 69.12 um, for
8,000 flops and about 3,800 um² of cells. The spine synthesized to about
82,000 cells and 14,400 um², and at 69.12 um the first global route of the
top overflowed over the whole spine height and about 45 um into the slices on
both sides (run ``rbd_top_spill_decode``). At 138.24 um and 371.52 um of
height it routed without overflow (runs ``rbd_top_wide_spine`` and
``rbd_top_third_route``), with its cells at about 28% of the spine and channel
area. The slices' 54% outline makes the spine 388.80 um high, so 134.784 um
gives it 52,404 um², more than the 51,360 um² it routed in, and leaves the two
strips inside the 147,000 um² goal.

The spill unit and re-entry key sit at the south edge beside the keep-out. The
crossbar and bin table sit at mid-height between the slices' spine-edge pins.

South edge pins
---------------

Spill, ring, test, clock and reset pins enter on the south edge within the
spine's width. They number 682 (AXI4) + 18 (ring) + 90 (test, with 44 chains)
+ 4 = 794. We place them on M5 and M7 at one-track spacing, alternating
between the layers, which gives 138.24 / 0.048 + 138.24 / 0.064 = 2,880 +
2,160 slots.

Layers
------

Slice signals use M1 to M6 and the slice's grid ends at M6. Top signals use M1
to M7. M8 and M9 carry power only.

Power and IR
============

Slices use M1 and M2 rails with M5 and M6 straps, and expose M6 supply pins.
The top adds M5 and M6 straps in the spine, via stacks through M7, and an M8
and M9 mesh over the die.

The chip feeds the block from flip-chip bumps in a VDD and VSS checkerboard on
a 40 um pitch, each with a 16 um pad. On the 376.704 x 388.80 um die the array
is 9 x 9 bumps, 41 VDD and 40 VSS, centred on the die with VDD at the
south-west bump.
The M9 straps come in VSS and VDD pairs on a 20 um pitch, and each bump column
has a pair 3.8 um west and 2.2 um east of its centre, so every pad covers one
strap of its rail. The sign-off's power sources are five points along that
strap under each pad, not one point a bump. ``make top-sources`` prints them
from the floorplan for ``signoff/rbd_top.toml``.

The drops of the two levels add, so the 3% static limit per rail is shared
out:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - At the 0.7 V typical supply
   * - ``rbd_slice`` from its pins
     - 0.8%
     - 5.6 mV
   * - ``rbd_top`` to the slice pins
     - 2.2%
     - 15.4 mV
   * - Sum
     - 3.0%
     - 21 mV

Each macro counts as 3 mW, 48 mW over the 16 macros.

Sizing parameter
================

``BINS_PER_SLICE`` stays at 32 because only that value gives the 16 macros.
The RTL derives every width from it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - B = 16
     - B = 32
     - B = 48
   * - Banks a slice (B / 8)
     - 2
     - 4
     - 6
   * - Local bin width
     - 4
     - 5
     - 6
   * - Hash width and map entries
     - 6, 64
     - 7, 128
     - 8, 256
   * - Physical bin width
     - 6
     - 7
     - 8

Every bank keeps 64 rows. The RTL elaborates and passes a short testbench run
at 16 and 48 (``make params``).

Estimates
=========

The figures below are the plan's estimates. The first synthesis confirms or
corrects them, and the specification then carries the corrected size. Nothing
is padded or cut to reach an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Plan
   * - Cells
     - planned slice 24,000 and spine 16,000; first synthesis slice 32,341
       and spine 78,206 (runs ``rbd_slice_writer_bank``,
       ``rbd_top_spine_paths``), so about 207,600 in all with 16 macros
   * - Flops
     - planned about 6,000 a slice and 8,000 in the spine; first synthesis
       6,633 a slice and about 15,300 in the spine
   * - Slice utilization
     - 54% (standard cells and macros over the core)
   * - SLVT cells
     - at most 28% at each level
   * - Macro paths
     - 45 ps setup slack into and out of every macro, collars included
   * - Throughput
     - at least 3.9 rays a cycle in the sustained workload
   * - BIST
     - at most 2,000 core cycles for all 16 macros
