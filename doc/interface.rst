=====================================
Sukabumi-RBD interface specification
=====================================

The distributor takes rays from four clusters, bins them and returns each ray
exactly once, inside an eight-ray packet, to the cluster whose slice owns its
bin. This document gives what can be seen at the ports of ``rbd_top`` and
``rbd_slice`` and in the ring registers. It is written so that a testbench can
be built from it alone. B stands for ``BINS_PER_SLICE`` (32 unless stated), and
the derived widths are:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Symbol
     - Definition
     - At B = 32
   * - NBANK
     - B / 8
     - 4
   * - LBIN_W
     - log2(B), rounded up
     - 5
   * - HASH_W
     - log2(4B), rounded up
     - 7
   * - PBIN_W
     - 2 + LBIN_W
     - 7

Ray record and binning
======================

A ray is a 256-bit record. The distributor never changes it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - origin x, y, z (FP32)
   * - 127:96, 159:128, 191:160
     - direction x, y, z (FP32)
   * - 223:192
     - t-max
   * - 255:224
     - ray ID

Cell of one axis
----------------

The scene box is set by ``BOX_EXP`` (e, signed 8 bits) and ``BOX_BASE_X``,
``_Y``, ``_Z`` (signed 16 bits, in cell units). For the origin o of an axis,
with sign s, exponent E and mantissa M:

#. A NaN (E = 255, M not 0) gives cell 0, and the base is not applied.
#. Otherwise a signed value v, saturated to -2^17 .. 2^17 - 1, is formed:

   - E = 0 (zero or denormal) gives v = 0 for both signs.
   - An infinity gives v = -2^17 if s = 1, else 2^17 - 1.
   - Otherwise let k = E - 127 - e and x = 1.M x 2^k. If k >= 17, v
     saturates as for an infinity. If s = 0, v = floor(x), which is 0 for
     k < 0. If s = 1, v = floor(-x), which is -1 for k < 0.

#. The cell is v minus the axis base, clamped to 0 .. 15.

Key, hash and owner
-------------------

The octant is {ray[191], ray[159], ray[127]}, the sign bits of direction z, y
and x, so -0.0 and a negative NaN count as negative. The 15-bit key is
{octant, cz, cy, cx} with cx in bits 3:0. Hash bit i is the parity of
``HASH_ROW`` i ANDed with the key, for i = 0 .. HASH_W - 1.

The map turns the hash h into a physical bin {slice, local}. After a core reset
map[h] is slice p div B and local p mod B, with p = h mod 4B. At B = 32 this is
slice h[6:5] and local h[4:0]. The map changes only by a swap.

A ray is delivered on the packet link of cluster n in a packet whose bin is
{n, local}, where {n, local} is the map entry of its hash at the moment it is
granted. A ray whose hash takes part in a swap while the ray is in flight can
arrive under the entry before or after the swap. Without swaps, the testbench
can predict the cluster and bin of every ray.

.. list-table:: Reset values of the binning registers
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Reset
   * - ``BOX_EXP``, ``BOX_BASE_*``
     - 0
   * - ``HASH_ROW`` i
     - 1 << i, so the hash is key[HASH_W-1:0]

Ports of rbd_top
================

Widths are given at B = 32. n is 0 to 3, and slice n serves cluster n. The
budget is the external delay that the block allows at the port, as a share of
the clock period.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 22 8 10 15 12 33

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core and L2 fabric clock, 0.909 ns, and the scan clock (10 ns) in
       ``shift``
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 5.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core-domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Ring-domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 4.0 ns
     - Scan shift enable, 0 in ``func`` and ``bist``
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in ``shift``: ring domain on ``core_clk``, read registers bypass
       the macros
   * - ``scan_in``
     - in
     - 59
     - ``core_clk``
     - 4.0 ns
     - Chain inputs (36 to 58 are the spine's)
   * - ``scan_out``
     - out
     - 59
     - ``core_clk``
     - 4.0 ns
     - Chain outputs

.. list-table:: Cluster links (all on ``core_clk``, budget 320 ps)
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clu<n>_ray_valid``
     - in
     - 1
     - Ray offered
   * - ``clu<n>_ray_ready``
     - out
     - 1
     - Slice n can take a ray in this cycle (from a flop)
   * - ``clu<n>_ray_data``
     - in
     - 256
     - Ray record
   * - ``clu<n>_pkt_valid``
     - out
     - 1
     - Packet beat valid
   * - ``clu<n>_pkt_first``
     - out
     - 1
     - First beat of a packet
   * - ``clu<n>_pkt_last``
     - out
     - 1
     - Last beat of a packet
   * - ``clu<n>_pkt_bin``
     - out
     - PBIN_W (7)
     - Physical bin {n[1:0], local}
   * - ``clu<n>_pkt_data``
     - out
     - 256
     - Ray record
   * - ``clu<n>_pkt_credit``
     - in
     - 1
     - One beat credit returned per cycle at 1

.. list-table:: Spill port (AXI4 master, all on ``core_clk``, budget 500 ps)
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``spill_awvalid``, ``spill_awready``
     - out, in
     - 1, 1
     - Write address handshake
   * - ``spill_awid``
     - out
     - 4
     - Always 0
   * - ``spill_awaddr``
     - out
     - 40
     - Entry address
   * - ``spill_awlen``, ``spill_awsize``, ``spill_awburst``
     - out
     - 8, 3, 2
     - Always 0, 5, 1
   * - ``spill_wvalid``, ``spill_wready``
     - out, in
     - 1, 1
     - Write data handshake
   * - ``spill_wdata``
     - out
     - 256
     - Ray record
   * - ``spill_wstrb``, ``spill_wlast``
     - out
     - 32, 1
     - Always all ones, 1
   * - ``spill_bvalid``, ``spill_bready``
     - in, out
     - 1, 1
     - Write response handshake
   * - ``spill_bid``, ``spill_bresp``
     - in
     - 4, 2
     - Response ID (not used), response
   * - ``spill_arvalid``, ``spill_arready``
     - out, in
     - 1, 1
     - Read address handshake
   * - ``spill_arid``
     - out
     - 4
     - Always 1
   * - ``spill_araddr``
     - out
     - 40
     - Entry address
   * - ``spill_arlen``, ``spill_arsize``, ``spill_arburst``
     - out
     - 8, 3, 2
     - Always 0, 5, 1
   * - ``spill_rvalid``, ``spill_rready``
     - in, out
     - 1, 1
     - Read data handshake
   * - ``spill_rid``, ``spill_rlast``
     - in
     - 4, 1
     - Not used (single beats)
   * - ``spill_rdata``, ``spill_rresp``
     - in
     - 256, 2
     - Ray record, response

.. list-table:: Ring (all on ``ring_clk``, budget 2.0 ns)
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - Frame byte valid
   * - ``ring_in_data``
     - in
     - 8
     - Frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - Returned frame byte valid
   * - ``ring_out_data``
     - out
     - 8
     - Returned frame byte

Ports of rbd_slice
==================

The slice has the cluster ports of one cluster with the prefix ``clu_``, the
spine link with the prefix ``xbar_``, one ring segment, its scan ports and the
clocks and resets. Every link output leaves a flop, and every link input
except ``xbar_tx_ready`` enters one. The budgets are the slice's
input and output delays, derived in the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 7 10 12 11 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1, 1
     -
     -
     - Core clock, ring clock (``ring_clk_mux`` from the spine)
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - async
     -
     - Resets, active low
   * - ``clu_ray_valid``, ``clu_ray_ready``, ``clu_ray_data``
     - in, out, in
     - 1, 1, 256
     - ``core_clk``
     - 340 ps
     - Cluster ray link
   * - ``clu_pkt_valid``, ``clu_pkt_first``, ``clu_pkt_last``
     - out
     - 1 each
     - ``core_clk``
     - 340 ps
     - Packet beat valid, first, last
   * - ``clu_pkt_bin``
     - out
     - LBIN_W (5)
     - ``core_clk``
     - 340 ps
     - Local bin (the top adds the slice number)
   * - ``clu_pkt_data``
     - out
     - 256
     - ``core_clk``
     - 340 ps
     - Ray record
   * - ``clu_pkt_credit``
     - in
     - 1
     - ``core_clk``
     - 340 ps
     - Beat credit return
   * - ``xbar_tx_valid``, ``xbar_tx_data``
     - out
     - 1, 256
     - ``core_clk``
     - 545 ps
     - Ray to the spine
   * - ``xbar_tx_hash``
     - out
     - HASH_W (7)
     - ``core_clk``
     - 545 ps
     - Hash of that ray
   * - ``xbar_tx_ready``
     - in
     - 1
     - ``core_clk``
     - 545 ps
     - Spine input has room, used in the same cycle
   * - ``xbar_rx_valid``, ``xbar_rx_flush``
     - in
     - 1, 1
     - ``core_clk``
     - 545 ps
     - Transfer from the spine, which is a flush marker when flush is 1
   * - ``xbar_rx_bin``
     - in
     - LBIN_W (5)
     - ``core_clk``
     - 545 ps
     - Local bin of the ray or marker
   * - ``xbar_rx_data``
     - in
     - 256
     - ``core_clk``
     - 545 ps
     - Ray record, not used for a marker
   * - ``xbar_rx_ready``
     - out
     - 1
     - ``core_clk``
     - 545 ps
     - Receive skid has room (from a flop)
   * - ``xbar_credit_valid``, ``xbar_credit_bin``
     - out
     - 1, LBIN_W
     - ``core_clk``
     - 545 ps
     - One slot of that local bin was read
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - 3.0 ns
     - Ring segment in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - 3.0 ns
     - Ring segment out
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``core_clk``, static
     - 6.0 ns
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - ``core_clk``
     - 6.0 ns
     - Chains of this slice

In ``rbd_top`` the slice port ``xbar_<x>`` of slice n connects to the spine
signal ``slice_<x>[n]`` (for example ``xbar_rx_flush`` to ``slice_rx_flush[n]``).

Links
=====

Valid and ready
---------------

The cluster ray link and both slice-spine links use one handshake. A transfer
happens at every rising edge of ``core_clk`` at which valid and ready are both
1. Ready comes from a flop in the receiver and does not depend on valid in the
same cycle. The sender may raise or drop valid and change data in any cycle
without a transfer. The receiver has a two-entry skid buffer and keeps ready
at 1 while it can take one more ray whatever it does in this cycle, so a
receiver that drains one ray a cycle takes one ray a cycle.

On the slice-spine links the sender uses the receiver's ready flop directly,
in the same cycle, with no register between them. Valid, data, hash, bin and
flush are registered at both ends.

Packet link
-----------

The slice sends a packet as one beat a cycle of valid data, with gaps
allowed. A packet has 1 to 8 beats, first is 1 on its first beat and last on
its last, and a one-beat packet has both. Every beat carries the packet's bin.
Packets never interleave, and the order of rays in a packet is free. A packet
with fewer than 8 beats is a bin flushed by its age or by a flush marker.

The slice holds beat credits, 16 after a core reset. It sends a beat only
with a credit and spends one per beat. Each cycle with ``clu_pkt_credit`` at 1
returns one credit, so the cluster must buffer 16 beats and returns a credit
for each beat it frees. Credit pulses while the slice core is in reset are
ignored. The cluster's link logic must reset with ``core_rst_n`` and then hold
no beat and owe no credit.

Slot credit return
------------------

The slice pulses ``xbar_credit_valid`` once for each slot that the dispatcher
reads, with the slot's local bin. The spine adds one credit to that physical
bin. A slice returns exactly as many slot credits as rays it received for the
bin.

Spill port
----------

The spill port is an AXI4 master on ``core_clk`` with single-beat transfers of
32 bytes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - AWID, ARID
     - 0 for every write, 1 for every read
   * - AWLEN, ARLEN
     - 0
   * - AWSIZE, ARSIZE
     - 5 (32 bytes)
   * - AWBURST, ARBURST
     - 1 (INCR)
   * - WSTRB, WLAST
     - all ones, 1
   * - AWADDR, ARADDR
     - ``SPILL_BASE`` + 32 x (entry index mod 2^S), S = ``SPILL_SIZE_LOG2``.
       The entry index runs on across an apply.
   * - BREADY, RREADY
     - 1 whenever the core domain is out of reset

Writes are issued in entry order and reads in entry order, each ID in order.
AWVALID and WVALID rise together, and a new write starts only in the cycle
after both handshakes of the previous one, so at most one write and one read
are issued every two cycles.
A read is
issued only for an entry whose write response has arrived. At most four
reads are outstanding. BID, RID and RLAST are not checked. The record is
written and read back unchanged in bits 255:0. The channels the block does not
have (cache, protection, lock, QoS, region, user) are tied by integration.

A response other than OKAY on B or R records the first error in
``SPILL_ERROR`` and stops re-entry reads. Reads issued before the first error
complete, and the data of each OKAY read is forwarded. The data of a failed
read is never forwarded. After the error no ray is granted to the port, and
rays without a credit wait in the block. Rays already granted, in the write
queue or on AW and W, are still written and are lost like the rays in the
buffer.

Ring frames
-----------

The ring runs on ``ring_clk`` from ``ring_in`` through the spine node (node
0), slice 0 (node 1), slice 1 (node 2), slice 3 (node 3), slice 2 (node 4) and
the spine return register to ``ring_out``. Each node adds one register stage,
so every byte appears on ``ring_out`` 6 ring cycles after it entered. A frame
is 7 bytes on consecutive cycles with valid at 1, followed by at least one
cycle with valid at 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - B0
     - Command in bits 1:0 (0 read, 1 write, 2 broadcast write), other bits 0
   * - B1
     - Node. A node that receives 0 is addressed, and every node passes
       B1 - 1, so node N is addressed by B1 = N and the frame leaves with
       B1 - 5
   * - B2
     - Register address
   * - B3 to B6
     - Data, least significant byte first

- Read: the addressed node replaces B3 to B6 with the register's value, taken
  at one ring cycle. An unmapped address reads 0.
- Write: the addressed node writes the register after B6 has passed it. B6
  passes a node at the ``ring_clk`` edge at which that node's register takes
  it.
- Broadcast write: every node writes its register at that address, whatever
  B1, so a broadcast to 0x20 writes ``AGE_LIMIT`` in the slices and
  ``BAL_CTRL`` in the spine.
- Command 3 and writes to read-only or unmapped addresses have no effect.
  Writes to an unused bit are ignored and it reads 0.

Timing at the ports
===================

The figures below hold without contention: empty queues, free lanes, credits
available and no stall at the cluster. A bound from B6 counts from the edge
at which B6 passes the node, as Ring frames defines it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Bound
   * - Eighth ray of an empty bin accepted at edge t, first beat of its
       packet valid at the owner's pins
     - by edge t + 18 (12 to the SRAM write, 6 to the first beat)
   * - Lone ray accepted at edge t, with ``AGE_LIMIT`` L above 0
     - packet first beat after edge t + 16 (L - 1) and by edge
       t + 16 (L + 1) + 18
   * - Lone ray with ``AGE_LIMIT`` 0
     - waits until its bin fills or receives a flush marker
   * - Sustained workload (below)
     - at least 3.9 rays a cycle delivered to the four clusters
   * - BIST of a slice, from the start taking effect to done
     - at most 2,000 core cycles (``BIST_CYCLES``)
   * - Ring write to a command register, action in the core
     - within 20 ns after B6 passes the node
   * - Snapshot, from B6 of the ``SNAPSHOT`` write at the node to the
       increment of ``SNAP_COUNT``
     - within 50 ns

The two fixed latencies of the specification (12 cycles from intake to the
SRAM write, 6 from a ready bin to the first beat) are internal points. The RTL
asserts each of them, and the testbench checks their sum at the pins.

Ring registers
==============

Access types:

- RW: ring-domain register, read back as written. Configuration registers
  reach the core domain only at the next ``APPLY``.
- WO: command. Any write starts it, and a read returns 0.
- RO: ring-domain status.
- S: snapshot copy of a core-domain value, from the last completed snapshot.

Every register is reset by ``ring_rst_n``. The core copies of the RW
registers take the same reset values at ``core_rst_n``.

Every node
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``NODE_ID``
     - RO
     - see fields
     - 31:0 0x52420000 in the spine, 0x52420001 in a slice
   * - 0x08
     - ``BOX_EXP``
     - RW
     - 0
     - 7:0 cell exponent e, signed
   * - 0x09 to 0x0B
     - ``BOX_BASE_X``, ``_Y``, ``_Z``
     - RW
     - 0
     - 15:0 base in cells, signed
   * - 0x0C + i
     - ``HASH_ROW`` i (i = 0 to 7)
     - RW
     - 1 << i
     - 14:0 matrix row i. Rows from HASH_W up read 0.
   * - 0x14
     - ``APPLY``
     - WO
     -
     - Loads this node's RW registers into its core copies
   * - 0x18
     - ``SNAPSHOT``
     - WO
     -
     - Copies this node's core values into its S registers
   * - 0x19
     - ``SNAP_COUNT``
     - RO
     - 0
     - 15:0 completed snapshots, wrapping

Slice node
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x20
     - ``AGE_LIMIT``
     - RW
     - 32
     - 7:0 flush age in units of 16 core cycles, 0 disables
   * - 0x21
     - ``RAYS_IN``
     - S
     - 0
     - 31:0 rays accepted from the cluster, wrapping
   * - 0x22
     - ``RAYS_WRITTEN``
     - S
     - 0
     - 31:0 rays written to the banks, wrapping
   * - 0x23
     - ``PACKETS``
     - S
     - 0
     - 31:0 packets sent, wrapping
   * - 0x24
     - ``BEATS``
     - S
     - 0
     - 31:0 beats sent, wrapping
   * - 0x30
     - ``BIST_START``
     - WO
     -
     - Starts BIST, ignored while it runs
   * - 0x31
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 done, 1 running, 13:8 fail of each bank (bit 8 + k for bank k)
   * - 0x32 + k
     - ``BIST_BANK`` k (k below NBANK)
     - RO
     - 0
     - 0 fail, 13:8 first failing word address, 0 if the bank passed
   * - 0x38
     - ``BIST_CYCLES``
     - RO
     - 0
     - 15:0 core cycles from start to done

Spine node
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x20
     - ``BAL_CTRL``
     - RW
     - 0x01000000
     - 0 balancer enable, 31:16 load difference threshold in rays (256)
   * - 0x21
     - ``EPOCH_LEN``
     - RW
     - 4096
     - 23:0 epoch in core cycles, at least 2^HASH_W
   * - 0x22
     - ``SWAP_REQ``
     - WO
     -
     - 7:0 hash A, 15:8 hash B, each taken modulo 2^HASH_W
   * - 0x23
     - ``SWAP_STATUS``
     - S
     - 0
     - 15:0 swaps completed, wrapping, 16 swap in progress
   * - 0x24
     - ``SPILL_BASE_LO``
     - RW
     - 0
     - 31:5 buffer address bits 31:5, bits 4:0 read 0
   * - 0x25
     - ``SPILL_BASE_HI``
     - RW
     - 0
     - 7:0 buffer address bits 39:32
   * - 0x26
     - ``SPILL_SIZE_LOG2``
     - RW
     - 0
     - 4:0 log2 of the entries, 0 disables spilling, at most 20
   * - 0x27
     - ``SPILL_ERROR``
     - S
     - 0
     - 0 error, 1 channel (1 read), 3:2 response, 31:8 entry index mod 2^S
   * - 0x28
     - ``SPILL_COUNT``
     - S
     - 0
     - 31:0 rays written to the buffer (AW issued), wrapping
   * - 0x29
     - ``REENTRY_COUNT``
     - S
     - 0
     - 31:0 rays read back and forwarded, wrapping
   * - 0x2A
     - ``SPILL_FILL``
     - S
     - 0
     - 20:0 occupancy C
   * - 0x2B
     - ``ARRIVAL_INDEX``
     - RW
     - 0
     - 7:0 hash, taken modulo 2^HASH_W, whose arrival count the next
       snapshot copies
   * - 0x2C
     - ``ARRIVAL_COUNT``
     - S
     - 0
     - 11:0 sampled arrivals of that hash in the current epoch, saturating
       (one arrival a cycle is counted, in rotation over the inputs with an
       arrival, starting after the input counted last)
   * - 0x40 + w
     - ``MAP`` w
     - S
     - 0
     - Entry 4w + j in bits 8j + 7 : 8j, as {slice[1:0], local[5:0]}
   * - 0x80 + w
     - ``CREDITS`` w
     - S
     - 0
     - Credit of physical bin 8w + j in bits 4j + 3 : 4j, bin index
       slice x B + local

At B = 32 the map occupies 0x40 to 0x5F and the credits 0x80 to 0x8F. The S
registers read 0 until the first snapshot after a ring reset.

Commands
--------

- ``APPLY`` loads ``BOX_EXP``, ``BOX_BASE_*``, ``HASH_ROW`` and the node's own
  RW registers into the core copies in one core cycle. A broadcast write
  applies every node, each in its own cycle, in ring order. Apply never
  changes the map. ``SPILL_BASE`` and
  ``SPILL_SIZE_LOG2`` may change at an apply only while ``SPILL_FILL`` is 0.
  A core reset returns the core copies to their reset values while the ring
  registers keep theirs, so software applies again after a core reset.
- ``SNAPSHOT`` copies every S value of the node from one core cycle, except
  that the spine's ``ARRIVAL_COUNT`` comes from the cycle before. The
  sequence is to read ``SNAP_COUNT``, write ``SNAPSHOT``, read ``SNAP_COUNT``
  until it has increased, then read the copies. A copy is at most 25 ns
  older than the increment. ``ARRIVAL_INDEX`` is taken with the snapshot.
- ``SWAP_REQ`` requests a swap of hashes A and B. While a swap runs, one ring
  request is held and started after it, and a further request is dropped. A
  swap of two hashes that share a map entry completes at once and counts
  as completed.
- ``BIST_START`` starts BIST in the slice. A broadcast write starts all four.
  It clears done and sets running in ``BIST_STATUS``. At the end the results
  and ``BIST_CYCLES`` are copied, done is set and running cleared.

A command written while the other domain is in reset is lost. ``SNAP_COUNT``
then does not increase, and software must time out after 200 ns.

BIST
----

BIST runs March C- (10 operations a word) with a solid background and a
checkerboard background on every bank of the slice at once. The checkerboard
word 0 of row r is {128{2'b01}} XOR {256{r[0]}}, and 1 is its complement. The
first mismatch of each bank sets its fail bit and records the word address.
While BIST runs, ``clu_ray_ready`` is 0 and no packet is sent. BIST must run
with traffic stopped, and a core reset must follow before traffic resumes,
because it overwrites the bins. The core reset does not clear the results.
A core reset during BIST clears running and leaves done at 0. The fail bits,
``BIST_BANK`` and ``BIST_CYCLES`` keep the last completed run's results.

Resets
======

Both resets are asynchronous, active low and synchronized inside the block by
two flops in each domain. Both clocks must run while either reset is asserted.
``ring_clk`` may stop between frames while neither reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``core_rst_n``
     - ``ring_rst_n``
   * - Logic in reset after assertion
     - 3 or 4 ``core_clk`` edges
     - 3 or 4 ``ring_clk`` edges
   * - Minimum assertion
     - 40 ns
     - 40 ns
   * - Readies back at 1 after release
     - after the 3rd or 4th ``core_clk`` edge
     - ring accepts frames from the 4th or 5th ``ring_clk`` edge

The minimum of 40 ns (8 ring cycles) holds for each reset alone and for both
together, and covers the synchronizers of both domains and the re-alignment of
every crossing.

What each reset does alone
--------------------------

``core_rst_n`` alone:

- Empties every pipeline, skid buffer, bin and queue, and discards the rays
  they hold, those in the spill buffer included.
- Sets every credit to 8 and every bin open, the map to identity, beat credits
  to 16, the balancer off with its counters at 0, the spill pointers to 0 and
  the spill error clear, and cancels any swap and BIST.
- Returns the core copies of the configuration to their reset values.
- Keeps every ring register, the S copies and the BIST results included. The
  ring keeps running and frames pass normally.

``ring_rst_n`` alone:

- Resets every ring register, the S copies and the BIST results included, and
  drops a frame in flight.
- Keeps the core copies, so traffic continues under the applied
  configuration.

Neither reset alone starts an apply, snapshot, swap or BIST in the other
domain. A command in flight when either side resets is completed or lost,
never duplicated.

Ports during reset
------------------

A handshake that completes at one of the first four edges after assertion may
be taken by the logic and is then discarded by the reset. From the fifth edge
until the release no port takes a transfer:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - In reset
   * - ``clu<n>_ray_ready``, ``xbar_tx_ready``, ``xbar_rx_ready``
     - 0
   * - ``clu<n>_pkt_valid``, ``xbar_tx_valid``, ``xbar_rx_valid``,
       ``xbar_credit_valid``
     - 0
   * - ``clu<n>_pkt_credit``
     - ignored
   * - ``spill_awvalid``, ``spill_wvalid``, ``spill_arvalid``
     - 0 from the assertion of ``core_rst_n``, which gates them at the port
   * - ``spill_bready``, ``spill_rready``
     - 0. The fabric port is in reset with ``core_rst_n`` and ignores the
       window.
   * - ``ring_out_valid`` (``ring_rst_n``)
     - 0, and ``ring_in`` is ignored

After the release a ray offered from the first cycle is taken when ready
rises, and is handled normally.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two inputs with rays for one bin in one cycle
     - The owner's output grants one (round robin). The other decides again
       the next cycle against the new credit and spills or waits if it is 0.
   * - Several inputs for one output
     - Round robin over the five inputs. An input that keeps requesting is
       granted within five grants of that output.
   * - A grant and a slot credit return for one bin in one cycle
     - Both apply: credit - 1 + 1.
   * - A flush marker and a ray for one output
     - The marker goes first.
   * - A flush marker against rays already granted to its bin
     - The marker follows them in the same lane, so they leave in the packet
       that the marker closes.
   * - Writer and dispatcher on one bank
     - The writer chooses first and avoids the dispatcher's bank when that is
       the dispatcher's only one. If both need the same bank, the writer wins
       and the dispatcher waits a cycle.
   * - A swap against rays in the routing pipeline
     - Rays granted before the close reach the old owner ahead of the marker.
       Rays waiting with the old entry at the exchange are retagged with the
       new one.
   * - A swap against rays for its bins that arrive while it runs
     - They spill, or wait while spilling is off or the buffer is full, and
       later follow the new map.
   * - A ring swap request during a swap
     - Held, one deep, and started after it. A second one is dropped.
   * - A balancer proposal during a swap, or with a ring request in the same
       cycle
     - Dropped. The ring request runs.
   * - A write response and a re-entry read on one entry
     - The read waits for the response.
   * - A spill error against traffic
     - Re-entry reads stop and no ray is granted to spill any more. Rays
       without credit wait in their map-read registers. Rays already granted
       to the port are written and lost.
   * - Apply against traffic
     - Each node loads its core copies in one cycle. A ray in the quantize and
       hash stages, or re-entering, at that time may be binned by the old
       values, the new ones or a mix. Every ray is still delivered exactly
       once. Apply is meant for stopped traffic.
   * - Apply against the map
     - Apply never changes the map.
   * - A ring write against the core
     - A configuration write takes effect only at the next apply.
   * - A snapshot against counter updates
     - All S values of one node come from one core cycle (the spine's
       ``ARRIVAL_COUNT`` from the cycle before). Nodes of a
       broadcast snapshot copy at different cycles.
   * - A ring read against a core value
     - It returns the last completed snapshot.
   * - BIST against traffic
     - Not allowed. A start during traffic destroys the stored rays, ready
       is 0 while BIST runs, and a core reset must follow.
   * - BIST start while BIST runs
     - Ignored.
   * - A bin reaching 8 pending rays and its age limit in one cycle
     - It is queued once.
   * - New rays for a bin that is being dispatched
     - They stay pending, and the bin is queued again when the packet ends.
   * - A flush marker for a bin with no pending ray
     - No packet is sent.
   * - A beat and a credit return in one cycle
     - Both apply.
   * - A reset against a transfer
     - A transfer completed in the reset window is discarded. A command
       crossing between the domains is completed or lost.

Testbench runs
==============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``test=workload``
     - Four rays a cycle for four different slices (a rotating permutation),
       bins chosen at random among those with fewer than 8 rays outstanding
       and then in a fixed period, credits returned at once. Prints
       ``FIGURE rays_per_cycle`` over the steady window, at least 3.9.
   * - ``test=random``
     - Uniformly random bins with spilling on. Prints
       ``FIGURE random_rays_per_cycle`` with no bound. Ends with new box and
       matrix shadows written but not applied while rays re-enter, whose
       bins must follow the applied values.
   * - ``test=spill_errors``
     - SLVERR on a write and DECERR on a read, checked in ``SPILL_ERROR``.
   * - ``test=swap``
     - Ring and balancer swaps under traffic with a receive lane stalled, and
       an apply after swaps. The case of the second review (a full spill
       buffer of both hashes) must finish. Rays of the swapped hashes offered
       while the swap is in progress must reach the new owner, and a
       balancer epoch with known counts must swap exactly the predicted
       pair. A sweep then holds 64 swaps open in turn, one ray parked in bin
       A with its cluster out of beat credits, and requires every ray offered
       between close and exchange to spill before any SRAM write and to
       arrive only in the new bin.
   * - ``test=hot_bin``
     - All clusters aim at one nearly full bin whose cluster withholds beat
       credits. Then slice 1's dispatcher is held on the last slot of a
       packet (bank 3) without a beat credit, and one credit is returned
       while the writer streams rays into other bins of the slice. The last
       beat's delay after the credit is first measured with the writer idle.
       When every bin written has its lowest free slot in bank 3 and free
       slots in other banks, the delay must be the same. When every bin's
       one free slot is in bank 3, the 12 rays must be written in 12
       consecutive cycles and the delay must be longer.
   * - ``test=ring``
     - Every register, broadcast, unmapped addresses, read-write registers
       held across other writes, arrival counts of four hashes with one
       saturated at 4,095, a swap of a hash with itself, the
       ``SPILL_SIZE_LOG2`` limit, snapshots of the counters and map under
       traffic compared with the scoreboard, and one lone ray in every bin at
       ``AGE_LIMIT`` 4, which must leave as a one-beat packet 48 to 96 cycles
       after its write.
   * - ``test=bist``
     - BIST of every macro over the ring, once clean and once with one
       stuck-at fault a macro, then again with faults above row 31 in slice 0
       only. Each bank's pass and first failing address are checked, and
       ``BIST_CYCLES`` must lie between 1,280 and 1,300. Prints
       ``FIGURE bist_cycles``, the largest ``BIST_CYCLES``, at most 2,000.
   * - ``test=resets``
     - Each reset alone and both together at the minimum length, in mid-traffic
       and during spill traffic, after odd and even numbers of applies, and an
       access in the first cycle after each release. Resets are also swept
       across the snapshot, apply and swap request crossings, at each half
       ring cycle.
   * - ``test=spill_after_error``
     - The first spill write answered SLVERR while one bin is full. Six rays
       for that bin offered 300 cycles later must never reach the spill port
       and must be delivered once credits return. Rays read back after the
       error (slow reads, the fourth write failing) must not be written again
       and must be delivered.
   * - ``test=arrival_share``
     - Two and then four clusters send 400 rays each to one hash of their own
       slice in the same cycles. Each ``ARRIVAL_COUNT`` increase must lie
       within an eighth of an equal share. Three epochs of equal loads with
       the balancer on must count no swap in ``SWAP_STATUS``.
   * - ``test=spill_reset``
     - ``core_rst_n`` asserted between two edges while a spill write, and then
       a write and a read, are held by the fabric. ``spill_awvalid``,
       ``spill_wvalid`` and ``spill_arvalid`` must be 0 from the assertion
       and at every edge until the release.
   * - ``test=bist_restart``
     - A second ``BIST_START`` about 850 cycles into BIST, to slice 0 and then
       by broadcast. Every slice must read done without fails 2,000 cycles
       plus 60 ns after the first start, with the ``BIST_CYCLES`` of a single
       start, and every macro must see one March within 1,300 cycles.

Every run checks with a scoreboard that each ray is delivered exactly once,
unchanged, in a packet of its bin, and ends with ``BENCH PASS``.
