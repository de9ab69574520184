Interface and behaviour
=======================

Lenticular-FRP is seen by the core through four ports and a control slave: the fetch port, which asks for one
branch prediction a cycle, the retire stream, which teaches the block, the snoop port, which invalidates code
regions, and an AXI4-Lite slave for enables, the epoch and the event counters. This chapter gives everything that
is visible at those ports, cycle by cycle where it matters, and is the reference for the testbench and for the
reference model.

All times are in cycles of ``core_clk`` (the ``clk`` port, 1.25 ns) unless an AXI cycle is named. An edge is a
rising edge of ``clk``. A transfer on a valid/ready port completes at an edge where both are high.

The 1 GHz grade of the block behaves exactly as this chapter states, cycle by cycle. Only its nanosecond figures
differ: ``clk`` is 1.0 ns (1 GHz), the AXI clock runs at 500 MHz with a high time of 0.5 ns, and every AXI cycle
lasts 2.0 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz. Every register and every memory of the block runs on it or on the AXI clock derived from it.
   * - ``rst_core_n``
     - in
     - Synchronous core-domain reset, active low, timed against ``clk``.
   * - ``rst_axi_n``
     - in
     - Synchronous AXI-domain reset, active low, timed against ``clk``.
   * - ``axi_phase``
     - out
     - High in every core cycle that ends in an AXI clock edge. Registered.

The AXI clock is ``clk`` passed by a clock gate on every second edge, so it runs at 400 MHz with a high time of
0.625 ns. Its edges are core edges, and the two clocks are timed together. ``axi_phase`` lets the AXI master run on
the same edges: the master must sample the slave's outputs and change its own only at edges that end a cycle in
which ``axi_phase`` was high.

The AXI clock divider toggles in every core cycle outside a joint reset, so every AXI cycle lasts 2.5 ns. A
joint reset is any core cycle in which both reset inputs were sampled low at the previous edge. It stops the AXI
clock and holds ``axi_phase`` low. An AXI edge that is due at the first edge after both inputs were sampled low
still occurs, so the AXI cycle in progress can only lengthen. When either reset input has been sampled high again, the
divider restarts, and the first AXI edge falls two core edges after that sample. The divider therefore has a known
phase after any joint reset, including one that is asserted from power-up, and the AXI clock never runs faster
than half the core clock.

``rst_core_n`` is registered on the core clock. ``rst_axi_n`` is sampled into the registered AXI reset only at AXI
edges, so that register changes only at AXI edges, and an AXI reset is always released at an edge followed by a
full 2.5 ns AXI cycle. During a joint reset the registered AXI reset is also loaded low at core edges, which are
never followed by an AXI edge at the next core edge, so it is low from the second core edge of a reset asserted
from power-up. The logic of a domain is reset at the first edge of that domain at which its registered reset is low.
Each reset input must be held low for at least four core cycles, so that the AXI reset is sampled at an AXI edge.
Each ready output, and ``BVALID``, ``RVALID`` and ``RDATA``, is ANDed with its domain's registered reset, so
ready falls one edge before the logic resets and no transfer completes at or after that edge while the reset
lasts.

After a joint reset, both registered resets stay low until the first AXI edge after the restart has passed. The AXI
logic is then reset at that edge and at the next AXI edge, and accepts transfers from the one after. The registered
core reset rises one core edge after the first AXI edge, by which time ``CTRL`` and ``EPOCH`` hold their reset
values. Neither reset input needs any sequence before the first reset, and both may be low from power-up.

.. list-table:: Joint reset released at edge R (both inputs sampled high at R)
   :header-rows: 1

   * - Edge
     - AXI edge
     - ``axi_phase`` after the edge
     - Registered AXI reset after the edge
     - Registered core reset after the edge
   * - R
     - no
     - 0
     - low
     - low
   * - R+1
     - no
     - 1
     - low
     - low
   * - R+2
     - yes (first)
     - 0
     - low
     - low
   * - R+3
     - no
     - 1
     - low
     - high
   * - R+4
     - yes
     - 0
     - high
     - high

An AXI transfer offered from the first AXI edge after R completes at the AXI edge R+6 at the earliest, and a
lookup, retire record or snoop offered in the first cycle after R is first accepted at edge R+4 (``fetch_ready``
then waits for the init sweep).

Core reset
   Clears the lookup pipeline, the retire queue, capture, the footprint-store operations, the replay unit and
   buffer, the BTB update engine, the snoop table and every event counter. The AXI registers (``CTRL``, ``EPOCH``)
   keep their values. When the reset ends, the init sweep writes zero to all 256 rows of both tag macros and of the
   eight BTB macros, one row a cycle, which takes 256 cycles. ``fetch_ready`` stays low until the sweep ends, and
   rises, as ``STATUS`` bit 0 falls, at the 256th edge after the edge at which the registered core reset rises.
   ``retire_ready`` and ``snoop_ready`` rise in the first cycle after the reset, and records and snoops accepted
   during the sweep wait in their queues: capture consumes no record until the sweep ends. Footprint slot words are
   not cleared, since a tag word with its valid bit clear marks them unused. The core copy of the epoch is loaded
   from ``EPOCH`` during the reset, so a core reset alone never starts an epoch sweep.

AXI reset
   Clears ``CTRL`` and ``EPOCH`` and any AXI transfer in progress. Capture stops and no replay starts, because their
   enables fall. If ``EPOCH`` was not zero, its return to zero is an epoch change (below). The BTB, lookups, resolve
   updates and the counters keep working.

Joint reset
   Both of the above. The AXI clock stops until the reset ends and then restarts as described above.

Fetch port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``fetch_req_valid``
     - 1
     - in
     - A lookup request.
   * - ``fetch_req_addr``
     - 48
     - in
     - Fetch address. Bits 47:5 name the 32-byte fetch block, bits 4:0 the first byte fetched.
   * - ``fetch_ready``
     - 1
     - out
     - High when a request can be accepted. Low during core reset and the init sweep, high otherwise.
   * - ``fetch_pred_valid``
     - 1
     - out
     - The prediction for the request accepted four edges earlier.
   * - ``fetch_pred_hit``
     - 1
     - out
     - A taken branch was found at or after the request offset within the block.
   * - ``fetch_pred_offset``
     - 5
     - out
     - Offset of that branch within the block.
   * - ``fetch_pred_type``
     - 3
     - out
     - Branch type (codes below).
   * - ``fetch_pred_target``
     - 48
     - out
     - Predicted target.
   * - ``fetch_pred_replayed``
     - 1
     - out
     - The prediction came from a replayed footprint: from the replay buffer, or from a BTB way that a drain wrote.

The port never stalls once ready. A request accepted at edge E gives its prediction in the cycle after edge E+4,
with ``fetch_pred_valid`` high for exactly that cycle, so the latency from the input register to the output
register is four cycles. Every output is driven by a register. When ``fetch_pred_valid`` or ``fetch_pred_hit`` is
low, the fields after it are zero.

A prediction searches the BTB set of the block (bank = address bit 5, row = bits 13:6) and the replay buffer. A
BTB way matches when it is valid, its partial tag equals address bits 29:14, and its offset is at or after the
request offset. A buffer entry matches when it is valid, its PC bits 47:5 equal the request's, and its offset is at
or after the request offset. Of the matches, the one with the lowest offset is predicted. At equal offsets a BTB
way wins over a buffer entry, a lower way number over a higher one, and a lower buffer entry over a higher one.
A BTB way's target is its stored bits 37:0 below the request's address bits 47:38.

A buffer entry inserted at edge E can be found by a request accepted at edge E-1 or later. A BTB write at edge E can
be found by a request accepted at edge E or later.

Retire stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``retire_valid``
     - 1
     - in
     - A retired taken branch.
   * - ``retire_pc``
     - 48
     - in
     - Branch address.
   * - ``retire_target``
     - 48
     - in
     - Branch target.
   * - ``retire_type``
     - 3
     - in
     - Branch type.
   * - ``retire_mispredict``
     - 1
     - in
     - The branch was mispredicted at fetch.
   * - ``retire_replayed``
     - 1
     - in
     - The prediction used at fetch had ``fetch_pred_replayed`` set.
   * - ``retire_ready``
     - 1
     - out
     - The retire queue has room. Low during core reset.

Records enter a 64-entry queue and leave it at one a cycle in order. The queue is full at 64 records, and
``retire_ready`` is low only then or in reset. Capture never waits for the BTB. A record
waits only when it needs store operations (a close, a decrement or both) and the two-entry queue of store operations
has no room for them. A record that needs none is consumed even while that queue is full.

.. list-table:: Branch types
   :header-rows: 1

   * - Code
     - Type
   * - 0
     - none (the record is consumed and ignored)
   * - 1
     - conditional
   * - 2
     - direct jump
   * - 3
     - direct call
   * - 4
     - indirect jump
   * - 5
     - indirect call
   * - 6
     - return
   * - 7
     - reserved (the record is consumed and ignored)

Each consumed record of types 1 to 6 does the following, in this order of checks:

#. With ``retire_mispredict`` set, it becomes a resolve update of the BTB. It is dropped and counted in
   ``RESOLVE_DROPS`` when the four-entry resolve-update queue is full. An update keeps its place in the queue
   until the update engine has finished it. Resolve updates do not depend on ``CTRL``.
#. With ``retire_mispredict`` and ``retire_replayed`` set, capture enabled and its region not poisoned, it becomes
   a confidence decrement for the footprint of its region.
#. With capture enabled and its region not poisoned (see snoops and epoch), it goes to the footprint builder.

Footprints
----------

A code region is a 4 KB block, address bits 47:12. The store holds one footprint for each of 512 indexes (address
bits 20:12), in a tag word and a slot word.

.. list-table:: Tag word (34 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 33
     - valid
   * - 32:31
     - confidence
   * - 30:27
     - epoch
   * - 26:0
     - region tag, address bits 47:21

.. list-table:: Slot (32 bits, eight to a 256-bit slot word, slot k in bits 32k+31:32k)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:20
     - branch offset, address bits 11:0
   * - 19:17
     - type (0 marks an empty slot)
   * - 16
     - form: 0 region-relative, 1 delta
   * - 15:0
     - target: bits 11:0 of the target (form 0, upper bits zero), or target minus PC as a signed 16-bit byte
       delta (form 1)

A branch is stored region-relative when its target lies in its own region. Otherwise it is stored as a delta when
the delta lies from -32,768 to 32,767. Otherwise it is dropped and counted in ``DROPPED``, whether or not its offset is already stored or the footprint
is full. The delta is taken modulo 2^48.

The tag word of index i is row i[7:0] of tag macro i[8]. The slot word is row i[5:0] of slot macro i[8:6].

The derivative of release 1.5 (level ``frp_m14``) holds the slots in two 256x256 macros. Its slot word of index i is
row i[7:0] of slot macro i[8], as the tag word is. The mapping is not visible at the ports, and every port
behaves cycle by cycle as in release 1.4's change.

Footprint builder
   The builder keeps one open footprint: a region and up to eight slots in arrival order. A branch of the open
   region takes the next free slot, unless its offset is already there, all eight are used, or its target fits
   neither form. A branch of another region closes the open footprint and opens a new one for its own region,
   with the branch in slot 0 if it fits. A close with no slots does nothing. Clearing the capture enable leaves
   the open footprint as it is.

Close
   A close reads the tag and slot words of its index. When the stored footprint is invalid, of another region or
   of another epoch, the close writes its own slots with confidence 3, the current epoch and valid set. When it is
   valid, of the same region and of the current epoch, the close adds those of its offsets that are not stored yet
   to the empty slots, in slot order, keeps the stored confidence, and writes only if it added one. Both writes
   count in ``FP_WRITES``.

   From release 1.4, a footprint of the close's own region and of the current epoch whose confidence is below the
   replay threshold is treated as one of another region. The close rebuilds it: it writes its own slots with
   confidence 3, even when it adds no offset, the write counts in ``FP_WRITES``, and the slots stored before are
   lost. The threshold that counts is the one in force in the core cycle in which the close checks the tag word,
   which is the third cycle after its grant. A ``CTRL`` write at AXI edge A decides a check in the core cycle
   that begins at A or later, as for a replay read. A close waits for the store port like any other operation,
   so a threshold written a few cycles after the record that made the close can still decide it. Thresholds 0
   and 1 never rebuild, because a valid footprint has a confidence of at least 1.

Close filter
   Four entries, each a region with the offsets stored for it. After every close that reads the store, the entry of
   its region is set to the footprint as written or as found. A close whose region has an entry, and whose every
   offset is in it or whose entry has eight offsets, makes no access. The filter is consulted when the close is
   built, and is trusted only when no decrement, and no close of another region, at the close's index is queued or
   in flight, no snoop clear of any index waits for the store port or is granted, and no result takes the entry of
   the close's region in that cycle. Otherwise the close reads the store. A decrement made by the record that builds
   the close does not count. A region without an entry takes the next of the four entries in turn, so an entry is
   replaced four allocations after its own, whether or not the entries between were removed. Updating an entry does
   not change its age. A close built while a close of a region at another index is in flight may be judged on an
   entry that the earlier close will take. When a tag word is cleared or replaced for any reason (a decrement to
   zero, a snoop clear, a close that replaces another region or rebuilds its own, a sweep), every filter entry with
   that index is removed, except the region that a close has just written.

   A close that the filter skips makes no access, so it never rebuilds. A footprint below the threshold whose
   offsets are all in its filter entry therefore stays as it is until a close brings a new offset, the entry is
   replaced or removed, or a decrement of the region is queued or in flight or a snoop clear requests the store port
   when the close is built. A decrement does not remove the entry unless it clears the footprint, so a close right
   behind a decrement of its region reads the store and rebuilds the footprint when the decrement leaves it below
   the threshold. Because a queued or granted close of the same region does not make the filter untrusted, a close
   built while an earlier close of its region is in flight is judged on the entry from before that close. When the
   earlier close rebuilds, a later close that the filter skips in this way stores none of its offsets. They are
   stored by the next close of the region that reads the store.

Confidence decrement
   A read-modify-write of the tag word. When the word is valid, of the region and of the current epoch, its
   confidence falls by one, and at zero the valid bit is cleared and ``CONF_INVALS`` counts. Otherwise nothing is
   written.

Closes and decrements go to the store in retire order.

Replay
------

A lookup whose region differs from that of the previous accepted lookup is a region entry, counted in
``REGION_ENTRIES``. The first lookup after a core reset is one. Every region entry cancels the replay in progress.
It then starts a replay when replay is enabled, no sweep is running, and its region is not on the recent-replay
list. A replay that has started runs on if the replay enable falls. With the store port free, a region entry
accepted at edge E is checked against the recent-replay list in the cycle that ends at E+1, and its read is granted
in the cycle that ends at E+2, at whose end its region joins the list. A region entry accepted at E+1 cancels that
read after its grant, so the region stays listed.

A replay reads the tag and slot words of its index in one access. It goes on when the tag word is valid, its region
tag and epoch match, and its confidence is at least the replay threshold (``CTRL`` bits 3:2), and it then counts in
``FP_REPLAYS``. Its non-empty slots are then inserted into the replay buffer, two slots a cycle in slot order. Each
becomes an entry with the full PC (region and offset), the full target (decoded from its form) and the type.

The threshold that counts is the one in force in the core cycle in which the tag word is checked. With the store
port free, that is the cycle that ends at edge E+5 for a region-entry lookup accepted at edge E. A ``CTRL`` write
at AXI edge A is in force from the core cycle that begins at A, so a check in that cycle uses the new value and a
check in the cycle that ends at A the old one. A valid footprint has a confidence of 1 to 3, so thresholds 0 and 1
replay every valid footprint. A read that fails only the threshold inserts nothing and is not counted, and its
region stays on the recent-replay list like that of any granted read. A footprint below the threshold stays in
the store unreplayed until a close of its region rebuilds it (from release 1.4), a snoop clear, an epoch change or
another region's close at its index replaces it, or the threshold is lowered. With the store port busy, the read
waits for its grant and the check falls later than edge E+5. The threshold in force at that later check decides.

The recent-replay list holds the last four regions whose replay read was granted, less those that have left it. A
region leaves it when it is pushed out, when a snoop clear of the region is granted, when a close writes a footprint
of the region, and at an epoch change. A region that leaves frees no place for an older one. A rebuild is such a
write, so the next entry of a region whose read failed the threshold replays the rebuilt footprint.

From the edge that accepts a region-entry lookup to the edge that accepts the first lookup able to hit slot 0 of the
footprint takes at most 7 cycles when the store port is free (``replay_latency_cycles``).

Replay buffer
   ``REPLAY_ENTRIES`` entries (32 in this build), written in circular order. The write pointer skips an entry that
   a drain holds. An entry leaves the buffer when its drain ends, when a snoop clear of its region is granted, or
   at an epoch change.

Drain
   The buffer drains one entry at a time into the BTB, lowest valid entry first, through the BTB update engine on
   cycles that lookups and resolve updates leave idle.

BTB
---

2,048 entries: 512 sets (address bits 13:5) of four ways, in two banks selected by address bit 5. Each way of each
bank is one 256 x 64 macro.

.. list-table:: BTB way (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:60
     - type
   * - 59:55
     - offset in block, address bits 4:0
   * - 54:39
     - partial tag, address bits 29:14
   * - 38
     - origin: 1 when a drain wrote the way
   * - 37:0
     - target bits 37:0

A branch whose target differs from its own address in bits 47:38 is never written to the BTB.

BTB update engine
   One operation at a time, for both banks. An operation reads its set in a cycle in which no lookup uses that
   bank, compares the ways, and writes in a later such cycle. A way matches when it is valid and its tag and offset
   equal the branch's.

   A resolve update writes the matching way, else the lowest invalid way, else the bank's round-robin victim, with
   origin 0. Each bank's victim pointer is way 0 after a core reset and advances by one way when its victim is
   written. A drain that finds a matching way writes nothing, because the live entry is newer than the footprint.
   Otherwise it writes the lowest invalid way, else the victim, with origin 1. Either way the drained entry leaves
   the buffer when the drain ends, and ``DRAINS`` counts.

   Resolve updates come before drains. A resolve update that is waiting, a snoop clear of the drained entry's
   region, or an epoch change aborts a drain that has not written. The entry stays in the buffer (unless the snoop
   or epoch change removes it) and its drain later starts again with a new read.

Snoop port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``snoop_valid``
     - 1
     - in
     - A code-modification snoop.
   * - ``snoop_region``
     - 36
     - in
     - The modified region, address bits 47:12.
   * - ``snoop_ready``
     - 1
     - out
     - The snoop table has room. Low during core reset.

An accepted snoop poisons its region in capture at once: the builder drops an open footprint of the region, and
records of the region go no further than the resolve update. The snoop waits in a four-entry table until every
retire record accepted at or before its own edge has been consumed. Its clear then joins the store operations. In
the cycle that the clear is granted, the tag word of the region's index is written zero, a replay of the region is
cancelled, the region's buffer entries are removed, an unwritten drain of the region is aborted, unwritten closes
and decrements of the region are dropped, the region leaves the recent-replay list and the close filter, the poison
ends unless another snoop of the region is still in the table, and ``SNOOP_INVALS`` counts. A replay read granted
after the clear finds the footprint invalid. BTB entries already written from the region stay.

Epoch
-----

A change of the epoch value, by an ``EPOCH`` write or an AXI reset, acts as a snoop of every region. In the cycle
that the core domain sees the new value, the replay in progress is cancelled, the buffer is emptied, an unwritten
drain is aborted, the open footprint and every unwritten close and decrement are dropped (a store operation between
its read and write included), the close filter and the recent-replay list are emptied, and capture is poisoned until
every record accepted at or before that edge has been consumed. A sweep then writes zero to every tag row, one row
of both tag macros a cycle. It owns the store port, and no replay starts while it runs. A further change restarts it.
An epoch change during the init sweep starts the epoch sweep from row 0 when the init sweep ends, so ``STATUS``
bit 1 stays set for 256 cycles after bit 0 falls.

Store port
----------

The tag and slot macros are single-port. The init sweep and the epoch sweep own the port while they run. Otherwise
three requesters share it: snoop clears, replay reads and capture operations (closes and decrements, in order). They
are granted round robin, the last granted class going lowest, so a waiting clear or replay read is granted within
two operations. A capture operation is not granted in the cycle after a clear is granted, so clears that wait one
behind another are granted back to back, ahead of a waiting capture operation. A read-modify-write that will write
holds the port until its write, so no other access falls between. One that writes nothing releases the port after
its read.

Control registers
-----------------

AXI4-Lite slave on the AXI clock: 12-bit addresses, 32-bit data, one write and one read at a time. ``AxPROT`` is
ignored. Every response is OKAY. Unmapped addresses read zero and ignore writes. A write takes effect only in byte
lanes whose ``WSTRB`` bit is set. The write address and data may arrive in either order or together. A read and a
write in the same AXI cycle may be accepted together; the read returns the value before the write.
A write takes effect at the AXI edge after which ``BVALID`` is high, and read data is taken at the AXI edge after which
``RVALID`` is high. ``AWREADY`` and ``WREADY`` are low from the acceptance of a write until its response is taken.
``ARREADY`` is low from the acceptance of a read until its data is taken, and high otherwise outside reset. Address
bits 1:0 are not decoded.
``BVALID`` and ``RVALID`` are ANDed with the registered AXI reset like the ready outputs, so a response still
pending when the reset starts is never taken. ``RDATA`` is zero while the registered AXI reset is low and after
an AXI reset, and otherwise holds the last data read.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 capture enable, bit 1 replay enable, bits 3:2 replay threshold. Other bits read zero.
   * - 0x004
     - ``EPOCH``
     - RW
     - 0
     - Bits 3:0 epoch. A write is answered at once, whatever the sweep.
   * - 0x008
     - ``STATUS``
     - RO
     -
     - Bit 0 init sweep running, bit 1 epoch sweep running.
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     -
     - Writing bit 0 as 1 clears every counter. Reads zero.
   * - 0x010
     - ``INFO``
     - RO
     -
     - Bits 7:0 ``REPLAY_ENTRIES``.
   * - 0x100
     - ``LOOKUPS``
     - RO
     - 0
     - Accepted lookups.
   * - 0x104
     - ``BTB_HITS``
     - RO
     - 0
     - Predictions taken from a BTB way.
   * - 0x108
     - ``REPLAY_HITS``
     - RO
     - 0
     - Predictions taken from the replay buffer.
   * - 0x10C
     - ``REGION_ENTRIES``
     - RO
     - 0
     - Region entries.
   * - 0x110
     - ``FP_WRITES``
     - RO
     - 0
     - Closes that wrote the store.
   * - 0x114
     - ``FP_REPLAYS``
     - RO
     - 0
     - Replay reads whose tag check and threshold passed.
   * - 0x118
     - ``DROPPED``
     - RO
     - 0
     - Branches dropped because their target fits neither form.
   * - 0x11C
     - ``RESOLVE_DROPS``
     - RO
     - 0
     - Resolve updates dropped on a full queue.
   * - 0x120
     - ``CONF_INVALS``
     - RO
     - 0
     - Footprints invalidated by confidence.
   * - 0x124
     - ``SNOOP_INVALS``
     - RO
     - 0
     - Snoop clears granted.
   * - 0x128
     - ``DRAINS``
     - RO
     - 0
     - Drains ended, written or not.
   * - 0x12C
     - ``RESOLVES``
     - RO
     - 0
     - Resolve updates accepted into their queue.
   * - 0x130
     - ``RETIRE_STALLS``
     - RO
     - 0
     - Cycles with ``retire_valid`` high and ``retire_ready`` low, outside core reset.

Counters are 32 bits, wrap, and count in the core domain. A clear whose write handshake is at AXI edge H zeroes
every counter at core edges H+1 and H+2, over any event counted at those edges. A lookup and a stall cycle are
counted at the edge after the one that accepts the lookup or ends the cycle, a region entry at the second edge and a
BTB or replay hit at the fourth edge after the edge that accepts its lookup.

``CTRL`` and ``EPOCH`` act in the core domain one core cycle after the AXI edge that writes them.

.. list-table:: AXI ports (prefix ``s_axi_``)
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``
   * - write data
     - ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
   * - write response
     - ``bvalid``, ``bready``, ``bresp[1:0]``
   * - read address
     - ``arvalid``, ``arready``, ``araddr[11:0]``, ``arprot[2:0]``
   * - read data
     - ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``

Changes in release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``CTRL`` bits 3:2
     - read zero, writes ignored
     - replay threshold, RW, reset 0
   * - Replay read goes on
     - tag word valid, region tag and epoch equal
     - also confidence at least the threshold
   * - ``FP_REPLAYS``
     - reads whose tag check passed
     - reads whose tag check and threshold passed

Software that wrote ones to ``CTRL`` bits 3:2 under release 1.0 sets a threshold of 3 under release 1.1, which
replays only footprints that have not mispredicted.

Changes in release 1.4
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - Close that finds its own footprint, of the current epoch, below the threshold
     - adds its new offsets and keeps the confidence
     - rebuilds the footprint with its own slots and confidence 3
   * - ``FP_WRITES``
     - counts such a close only when it adds an offset
     - counts every such close that reads the store
   * - Filter entries of the index
     - removed when a close replaces another region
     - also removed, but for the region's own, when a close rebuilds

With thresholds 0 and 1, release 1.4 behaves as release 1.3. Decrements and replay reads are unchanged.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` stand in the RTL with the outputs tied low, and are joined to
16 chains of muxed-D scan flops after placement. In function ``scan_en`` must be low. The memories are not on the
chains. From release 1.3 the register banks sit behind clock gates, and ``scan_en`` is the test enable of every
gate, so a high ``scan_en`` clocks every flop at each edge of ``clk``. The gates change no cycle behaviour at the
ports or in the registers above.

Orders at shared resources
--------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - BTB bank
     - lookup, init sweep, update engine
     - The init sweep owns both banks. Otherwise a lookup always wins its bank, and the engine waits.
   * - Update engine
     - resolve update, drain
     - Resolve updates first, in order. A waiting resolve update aborts an unwritten drain.
   * - Store port
     - sweeps, snoop clear, replay read, capture operation
     - Sweeps own it. The rest round robin, as above.
   * - Replay buffer
     - insert, removal by snoop or epoch
     - Removal wins. An insertion in the cycle of the removal of its region is dropped.
   * - Replay buffer
     - insert, drain
     - An entry held by a drain is never overwritten.
   * - Replay buffer
     - insert, search
     - A search sees entries written at or before the edge that registers its cycle-1 copy of the address.
   * - Counter
     - clear, event
     - Clear wins.
   * - AXI register
     - read, write in one AXI cycle
     - The read returns the old value.
   * - ``EPOCH``
     - write during a sweep
     - A write that changes the value restarts the sweep. A write of the same value does nothing.
   * - Retire record and snoop
     - accepted at the same edge
     - The record counts as older than the snoop.
