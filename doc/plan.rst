Design plan
===========

Lenticular-FRP is the branch-footprint replay prefetcher and level-2 branch target buffer of one core's front end.
It watches the retired taken-branch stream, records the branches of each 4 KB code region as a compact footprint,
and replays a region's footprint into a small associative buffer when fetch enters the region again. Fetch looks
up one 32-byte block a cycle in the BTB and the replay buffer together. Replayed entries drain into the BTB when
its banks are idle. The block is built flat in ASAP7 for 800 MHz, with 20 SRAM macros and about 50,000 standard
cells, and one copy sits in each of the chip's 96 cores.

What the ports and registers show is specified in *Interface and behaviour*, and the targets quoted here are the
specification's.

Units
-----

Each unit is one module in one file. SRAMs, clock gates and the clock and reset logic sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Contents
   * - Clocks and resets
     - ``frp_clocking``
     - Reset input registers, the divide-by-two enable, the AXI clock gate and the ``axi_phase`` register
   * - Clock gate
     - ``frp_clock_gate``
     - ``ICGx1_ASAP7_75t_L`` or a stronger drive, with its test enable tied to ``scan_en``
   * - SRAM wrappers
     - ``frp_sram_*``
     - One wrapper per macro type, which hides the names and pins of the kit from the logic
   * - Retire queue
     - ``frp_retire_queue``
     - 64 records of 128 bits on two ``fakeregfile_64x64``, one push and one pop a cycle
   * - Capture
     - ``frp_capture``
     - Footprint builder, close filter, resolve-update and confidence-decrement requests, snoop and epoch poison
   * - Footprint store
     - ``frp_fp_store``
     - Two tag and eight slot macros, the store-port arbiter, read-modify-write sequencing, init and epoch sweeps
   * - Replay
     - ``frp_replay``
     - Region-entry detection, recent-replay list, footprint read and tag check, decompression of two slots a cycle
   * - Replay buffer
     - ``frp_replay_buffer``
     - ``REPLAY_ENTRIES`` entries, associative search, circular insertion, drain selection and removal
   * - BTB
     - ``frp_btb``
     - Eight single-port macros in two banks of four ways, read capture registers, init sweep
   * - BTB update
     - ``frp_btb_update``
     - The update engine for resolve updates and drains
   * - Lookup
     - ``frp_lookup``
     - Fetch pipeline, way compare, first-branch select and the merge with the replay candidate
   * - Snoop
     - ``frp_snoop``
     - Snoop acceptance and the table of waiting snoops
   * - Control
     - ``frp_axi_regs``
     - AXI4-Lite slave with ``CTRL``, ``EPOCH``, ``STATUS``, ``INFO`` and the counter clear
   * - Counters
     - ``frp_counters``
     - The 32-bit event counters in the core domain

``REPLAY_ENTRIES`` is the sizing parameter. It is planned at 24 and may lie from 16 to 32. It is set after the
first synthesis to bring the block nearest 50,000 cells, without padding or removing function.

Memories
--------

All macros come from the ASAP7 kit. Sizes are read from their LEF views.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Area each (um2)
     - Area (um2)
   * - Retire queue
     - ``fakeregfile_64x64``
     - 2
     - 64 x 64, 1R1W
     - 8.36 x 28.0
     - 234.1
     - 468.2
   * - Footprint tags
     - ``fakeram7_256x34``
     - 2
     - 256 x 34
     - 8.93 x 42.0
     - 375.1
     - 750.1
   * - Footprint slots
     - ``fakeram7_64x256``
     - 8
     - 64 x 256
     - 33.25 x 46.8
     - 1,556.1
     - 12,448.8
   * - BTB ways
     - ``fakeram_256x64``
     - 8
     - 256 x 64
     - 16.72 x 42.0
     - 702.2
     - 5,617.9
   * - Total
     -
     - 20
     -
     -
     -
     - 19,285.0

The outline calculation below rounds the macro area up to 19,290 um2. All signal pins of a macro lie on its
long west edge (x = 0) on M4, on consecutive tracks, and the power pins are M4 stripes across the macro. M1 to M4
are blocked over the macros. The two queue macros have separate read and write clocks, so there are 22 macro
clock pins.

Each macro has a single typical timing view (218 ps clock to output, 50 ps setup and hold), so its timing arcs
carry a 10% derate. Figures below that rest on these views are marked as estimates. The kit ships an
empty simulation model for ``fakeram7_64x256`` and a model with the wrong ports for ``fakeregfile_64x64``, so the
project keeps its own models of those macros for simulation.

Word formats
------------

The bit positions are given in *Interface and behaviour*, in the sections Footprints and BTB.

.. list-table::
   :header-rows: 1

   * - Word
     - Width
     - Fields
   * - Retire record
     - 101 of 128
     - PC 48, target 48, type 3, mispredict 1, replayed 1
   * - Tag word
     - 34
     - valid 1, confidence 2, epoch 4, region tag 27
   * - Slot
     - 32
     - offset 12, type 3, form 1, target 16 (eight slots to a 256-bit slot word)
   * - BTB way
     - 64
     - valid 1, type 3, offset in block 5, partial tag 16, origin 1, target 38

The origin bit took one bit of the BTB partial tag, which therefore covers address bits 29:14.

Lookup pipeline
---------------

A lookup takes four cycles from the input register to the output register and never stalls. Cycle *n* ends at
edge E+n, where E is the edge that accepts the request.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The request is registered in the input register at the west edge (L0).
   * - 1
     - The bank (address bit 5) and row (bits 13:6) reach the four way macros of one bank, which sample them at
       E+1. A copy of the address is registered beside the replay buffer, and the region is compared with that of the
       previous lookup to detect a region entry.
   * - 2
     - The four ways are read into capture registers in the bank's channel. In parallel the replay buffer
       finds its best candidate (the lowest matching offset at or after the request offset) and registers it.
   * - 3
     - The way tags and offsets are compared, the first branch at or after the request offset is chosen, and it
       is merged with the replay candidate, the BTB way winning at equal offsets.
   * - 4
     - The result travels to the output register at the west edge (L4), which drives the prediction ports.

Placing the replay-buffer search in cycle 2, beside the macro read, leaves cycle 3 for the compare and the merge
alone. A lookup always wins its bank, so the update engine uses a bank only in cycles when no lookup does.

Replay pipeline
---------------

The replay of a footprint starts at the region-entry lookup and inserts two slots a cycle. The pipeline below
needs five of the seven cycles allowed from the region-entry lookup to the first lookup that can hit slot 0. The
two spare cycles are kept for transport registers across the inner corner of the L, which placed timing may
require.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - The region is compared with that of the previous lookup and with the recent-replay list. A replay request is
       registered at E+1.
   * - 2
     - The store-port arbiter grants the request and the row address and chip enables are registered in the
       store's macro input registers at E+2.
   * - 3
     - The address reaches the two tag macros and eight slot macros, which sample it at E+3.
   * - 4
     - The macros are read, the channel's 8:1 mux selects the slot word, and the tag, epoch and valid bit are
       checked. The 256-bit slot word and the check result are registered at the inner corner at E+4.
   * - 5
     - Slots 0 and 1 are decompressed into full PC and target (the delta form needs a 48-bit add) and registered
       at E+5.
   * - 6
     - Slots 0 and 1 are written into the buffer at E+6. A lookup accepted at E+5 searches them, which gives a
       replay latency of five cycles.

Slots 2 to 7 follow at one pair a cycle. A newer region entry stops the pipeline. With the store port busy the
grant in cycle 2 waits, and the latency limit then does not apply.

Capture and the store port
--------------------------

The retire queue is popped once a cycle. Capture decodes the record, queues a resolve update when it carries a
misprediction, queues a confidence decrement when it also carries the replayed flag, and passes it to the
builder. A close or a decrement reads its tag and slot words in one cycle and writes them in the next. One that will
write holds the port for both cycles, so that no other access falls between, and one that writes nothing frees the
port after its read. The close filter and the recent-replay list are small associative tables in capture and replay,
searched in the cycle before a request is raised.

In each free cycle the arbiter grants a snoop clear, a replay read or a capture operation, in the round-robin
order given in *Interface and behaviour*, section Store port. The init sweep and the epoch sweep take the port
for 256 cycles, one row of both tag macros a cycle.

The BTB update engine takes one resolve update or one drain at a time. It reads the set in a cycle when the
branch's bank has no lookup, compares the four ways in the next cycle, and writes in a later idle cycle of the
same bank.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``core_clk``
     - Port ``clk`` on the west edge
     - 1.25 ns (functional), 10 ns (shift)
     - All flops and the 22 macro clock pins
   * - ``axi_clk``
     - Output pin of the AXI clock gate
     - 2.5 ns, high for 0.625 ns
     - The AXI slave and the registers behind it, in the functional mode only

The AXI clock is ``core_clk`` passed by an ICG whose enable toggles each cycle. It is a generated clock on the
gate's output pin, with edges 1, 2 and 5 of ``core_clk``. Both clocks share one root and are timed together, so
paths between them are ordinary one-cycle paths and the block has no clock-domain crossing. In shift mode the
gate's test enable passes all edges, and ``core_clk`` alone is defined.

Both resets are synchronous and active low. ``rst_core_n`` is registered on ``core_clk``. ``rst_axi_n`` is
registered on ``core_clk`` too, but loaded only at AXI edges, and at core edges of a joint reset that no AXI edge
follows, so the AXI domain's reset changes only at AXI edges and is known from the second edge of a reset asserted
at power-up. Its paths into the AXI domain therefore have two core cycles, which the functional constraints state
as a multicycle path and a formal proof of the clocking unit (``make proof``) and the testbench both check. Each
ready output is gated by its own domain's registered reset. The divide-by-two flop runs through a reset of either
domain alone and stops in a joint reset, after which both domains stay in reset until the first AXI edge has
passed, as *Interface and behaviour*, section *Clocks and resets*, gives cycle by cycle.

The modes are functional (``func``) and scan shift (``shift``). Shift runs ``core_clk`` at 10 ns with ``scan_en``
high. The design has full scan, with 16 chains of equal length built from muxed-D scan flops (``SDFH*``, whose
only output is QN, so the chains invert). The chains are stitched by placement after the first global placement,
and the scan ports stand in the RTL with their outputs tied low until then. The macros are not on the chains.

Floorplan
---------

Outline
~~~~~~~

The outline is an L. It is a square bounding box of side *s* with its north-west corner removed, a notch of
*s*/3 by *s*/3 that holds the core's instruction TLB and L1-I tags. The L is therefore 8/9 of the box. The south
leg is the lower two thirds of the box at full width, and the east leg is the right two thirds at full height.

The outline follows from the specification's starting utilization of 52%:

.. math::

   A_L = \frac{A_{cells} + 19{,}290\ \mu m^2}{0.52}, \qquad
   s = \sqrt{\tfrac{9}{8} A_L}, \qquad
   n = \tfrac{s}{3}

With the planning estimate of 7,000 um2 of standard cells, *A*\ :sub:`L` is 50,558 um2, the box side *s* is
238.5 um and the notch side *n* is 79.5 um. The first synthesis replaces the estimate with the real cell area,
and the outline is fixed at RTL freeze.

.. list-table:: Outline figures
   :header-rows: 1

   * - Figure
     - Planning estimate
     - First synthesis
     - RTL freeze
   * - ``REPLAY_ENTRIES``
     - 24
     - 24 (16 and 32 tried)
     - 32
   * - Cell count after synthesis
     - 50,000
     - 40,970
     - 49,314
   * - Standard-cell area at the floorplan (um2)
     - 7,000
     - not recorded
     - 5,915
   * - L area from 52% (um2)
     - 50,558
     - not recorded
     - 48,472
   * - Box side *s*, on the row grid (um)
     - 238.5
     - 230.04
     - 234.09
   * - Notch side *n* (um)
     - 79.5
     - 76.68
     - 78.03
   * - Die area of the drawn L (um2)
     - 50,558
     - 47,039
     - 48,709

The first synthesis gave 36,407 cells at 16 replay entries, 40,970 at 24 and 49,314 at 32, so the parameter was
set to 32, which comes nearest the planned 50,000 cells (the figures are those of the run record *First
synthesis and placement*). The box side is rounded up to the row and site grid, so the drawn L is slightly
larger than the 52% figure asks, and utilization at the floorplan is 51.7%. Placement, the clock tree, repair
and fill raise the utilization of the final layout over the L to 54.8%. The outline is fixed at RTL freeze
(``OUTLINE_SIDE`` in the flow settings).

Macro arrangement
~~~~~~~~~~~~~~~~~

Macros are placed by a script that finds them by query, places them from their LEF sizes relative to the outline,
and checks their fit, halos and channels. Each group is a column of facing pairs. The left macro of a pair is
mirrored (MY) and the right one is not (R0), so that both pin edges face one channel between them. All channels
are 14 um wide, which is the narrowest gap beside a macro whose rows still receive tap cells, and the macros have
a 2 um halo. Macros are flush with the outline where they can be, for the same reason. The positions below are
those of the 238.5 um estimate, measured from the box's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 44

   * - Group
     - Leg
     - Extent x, y (um)
     - Arrangement
   * - Slot macros
     - East
     - 158.0 to 238.5, 51.3 to 238.5
     - Four rows of facing pairs along the east edge, 80.5 x 187.2 um, flush with the east and north edges. The
       channel holds the 8:1 read mux and the write-data fan-out.
   * - Tag macros
     - Inner corner
     - 79.5 to 111.4, 159.0 to 201.0
     - One facing pair against the notch's east edge, just north of the inner corner, beside the decompressor
       and the corner registers.
   * - BTB macros
     - South, west end
     - 0 to 94.9, 0 to 84.0
     - Two banks side by side, each two rows of facing pairs, flush with the south and west edges. Each bank's
       channel holds its capture registers and way compare.
   * - Retire queue
     - South, centre
     - 104.0 to 134.7, 0 to 28.0
     - One facing pair flush with the south edge, beside the retire pins.

The lookup pipeline, the replay buffer and the merge lie between the BTB and the inner corner, with the fetch
input and output registers at the west edge above the BTB. Capture lies between the retire queue and the
footprint store. The snoop table, the AXI slave and the counters take the east edge below the slot macros, where
their pins are. Signals may cross the macros on M5 to M7.

The slot channel, 14 um wide and 187.2 um long, offers about 900 north-south tracks on M3, M5 and M7 across its
width. The read mux needs one north-south route per bit, about 256 tracks. The longest replay wire runs from the far
end of the channel to the mux at its middle and from there to the corner registers, about 190 um.

Pins
~~~~

No pin faces the notch or the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West, below the notch
     - ``clk`` at about half the box height, ``fetch_*`` around it
     - 110
   * - South
     - ``retire_*`` near the centre, ``rst_core_n``, ``rst_axi_n``, ``scan_*``
     - 138
   * - East, below the slot macros
     - ``snoop_*``, ``s_axi_*``, ``axi_phase``
     - 151

Power grid
~~~~~~~~~~

The standard-cell rows have VDD and VSS rails on M1 and M2. M8 and M9 carry a power mesh and nothing else, and
signals route on M1 to M7. The rails rise to the mesh through straps on M5 (5.4 um pitch), M6 (10.8 um) and M7
(21.6 um). M8 runs east to west at a 5 um pitch with 1.5 um straps, and M9 north to south with 2.0 um straps,
the widest that the rules allow.

The retire-queue, tag and BTB macros have a dense grid of their own over them, with M5, M6 and M7 straps at
1.08, 2.16 and 4.32 um pitch joining their M4 power stripes and rising by vias to M8. The slot macros draw the
least power for their area and keep straps at the core pitch, because a dense grid over them takes the tracks
at their pin edges.

The core straps stop 2 um from each macro, the halo at which the rows also stop, so the outer rail of the last
row above or below a macro meets no strap across the macro's width and is fed along M1 and M2 alone. The 1 GHz
grade stops its straps 1.5 um from the macros along their length (``GRID_HALO_Y``), which reaches that rail,
because a clock buffer placed in such a row dropped 2.36% on VDD (run record *Close filter mend on three
levels*). The other levels keep 2 um, and their drops lie within the limit.

The mesh is fed from the bumps of the core's grid. Each rail has 16 um pads on a 50 um square grid, and the VDD
and VSS grids are offset from each other by 25 um. Two M9 straps of each net lie under every pad, and a feed
point is placed on each M9 strap under a pad. The chip floorplan sets where the bump grid falls on the block,
and the M9 straps follow it. The lowest VSS bump row lies 37.5 um above the south edge, so M8 runs at half the
M9 pitch to give the south edge VSS straps of its own from 5 um up.

IR drop
~~~~~~~

The specification limits static IR drop to 2% on each rail. The block is one flat level, so the whole 2% applies
from the bump feed points to the cells. The analysis assumes 1.5 mW for each 256x64 and 64x256 macro and 0.6 mW
for each smaller macro, spread uniformly over the macro (26.4 mW for the 20 macros, an estimate). The standard
cells draw the power of the workload run's activity.

The densest region is the BTB block, about 12 mW of macro power over about 8,000 um2. With the logic in its
channels it draws about 1.9 W/mm2 (an estimate). Fed at one point per bump, its drop would be about 2.9%
(*Design review*, B4). That drop is mostly the spreading resistance near each feed, which varies as ln(*p*/*r*)
for a feed pitch *p* of 50 um and a feed radius *r*. Feeding all straps under a 16 um pad raises *r* from about
1 um to about 8 um, which lowers ln(*p*/*r*) from 3.9 to 1.8 and the drop to about 1.4% (an estimate).

On the routed layout the whole sign-off measured 1.23% on VDD and 1.51% on VSS, worst at a clock-tree buffer on
VDD and at a retire-queue macro's clock buffer on VSS (run record *Grid: static IR drop*). The layout rebuilt after
the reset change measures 1.16% and 1.59% with the same grid (run record *Reset phase change: rebuild and
closure*). The first grid, without the macro grids and with M8 at a 10 um pitch, measured 3.60% and 9.26%.

Clock tree
----------

The clock port sits on the west edge at about half the box height. From there the Manhattan distances to the
farthest sinks, at the north-east and south-east corners, are equal at about 358 um. One tree serves all flops
and macros. Its trunk runs on M7 and its branches on M5 and M6.

The macro clock pins hang on the register tree, not on a tree of their own, so that macro and flop arrivals stay
within the same skew. The specification's skew limit is 80 ps within each domain, at flops and macro clock pins,
counting each macro's internal clock delay from its model. The kit's macro views give no internal clock delay,
so a macro clock pin counts as a flop clock pin does.

The specification limits insertion delay to 350 ps for ``core_clk`` and 420 ps for ``axi_clk``. The core tree is
estimated at about 300 ps. The AXI clock gate is tapped one level above the leaves, at about 250 ps, and adds
its own delay (about 40 ps) and one leaf level (about 50 ps), for about 340 ps. SLVT trunk buffers, about 1% of
cells, are the reserve if either tree is long. Both figures are estimates until the first clock tree is built.

Timing budget
-------------

The setup corner is SS (0.63 V, 100 C) with 5% on-chip variation. The data path budget of one core cycle is
derived as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1,250
   * - Setup uncertainty
     - -38
   * - Scan flop setup at SS
     - -25
   * - Clock derate (5% on each side of about 150 ps of unshared clock path)
     - -15
   * - Data delay available, derated
     - 1,172
   * - Data delay available, before the 5% data derate
     - 1,115

A macro read costs the 218 ps clock to output of the macro with its 10% derate, 240 ps, plus the setup of the
capture flop, about 265 ps in all. A path into a macro must arrive 55 ps before the macro's clock, its 50 ps
setup with the derate. Both are estimates resting on the typical-only views.

Three stages set the clock, all estimates before placement.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Stage
     - Estimate
     - Reserve
   * - Replay-buffer search, lookup cycle 2
     - about 1,020 ps at 32 entries
     - Fewer compare levels at 24 entries. SLVT goes first on this search if ``REPLAY_ENTRIES`` exceeds 24.
   * - Way compare, first-branch select and merge, lookup cycle 3
     - about 960 ps
     - SLVT on the merge mux
   * - Replay corner crossing, replay cycle 4
     - about 550 ps derated
     - Set by wire rather than logic. A transport register uses one of the two spare replay cycles.

Cells are LVT first, which also gives the flops and the clock tree. The specification allows SLVT on at most 35%
of cells.

Each port is registered at its edge. The external delays leave at least 500 ps inside the block on each
functional port path, which is spent on the wire between the pin and its register.

Hold
----

Hold is checked at SS and FF with 8 ps of uncertainty. The tight hold paths are the macro inputs, which need
50 ps of hold, or 55 ps derated (an estimate), against an LVT clock-to-output of about 31 ps at FF. With the
uncertainty each input needs about 32 ps of added delay, provided that the macro's clock pin arrives no later
than the register that drives it. The clock tree is built to that rule.

Each macro group is driven from one register set ahead of its fan-out, and each hold delay is placed once,
before the branch.

.. list-table::
   :header-rows: 1

   * - Group
     - Driven inputs
     - Hold chains
   * - Slot macros
     - Write data 256, address 6, write enable 1, chip enables 8
     - 271
   * - BTB, each bank
     - Write data 64, address 8, chip enables 4, write enables 4
     - 160 for both
   * - Tag macros
     - Write data 34, address 8, chip enables 2, write enables 2
     - 46
   * - Retire queue
     - Write data 128, two addresses of 6, two enables
     - 142
   * - Total
     -
     - about 620

The kit's delay cells HB1xp67 to HB4xp67 are kept out of synthesis and freed for hold repair only. One
HB4xp67 (0.102 um2, about 30 ps at FF) covers a chain, so the macro inputs need about 63 um2. Scan shift paths
between neighbouring flops add a similar amount. The specification's limit is under 10% of cell area, or about
700 um2 at the estimate, and the plan uses about 2% (an estimate).

Verification
------------

The specification in *Interface and behaviour* and the reference model come before the RTL. The reference model
(``model/frp_model.py``) is a transaction-level Python model of the block at its ports. It holds the BTB, the
footprint store in its macro words, the builder, the close filter, the recent-replay list, the replay buffer, the
update engine, snoops, epochs and the registers. Each point where cycle timing would decide an order, such as a
store-port grant, a replay insertion or a drain, is an explicit call, so each order that the specification leaves
free can be tried in turn. It does not count ``RETIRE_STALLS``, which is a cycle count. Its own tests work the
review cases that show at transaction level and check each field against the word formats.

The self-checking top-level testbench is written from the specification by someone other than the RTL's author.
It runs in the simulator once for each entry below, and each review case that a run covers prints
``CASE <id> passed``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``+test=basic``
     - Lookups, captures, closes, replays, drains and the counters in ordinary traffic
   * - ``+test=axi``
     - The register map, byte strobes, unmapped addresses, a read and a write in one AXI cycle, the counter
       clear, and AXI transfers on the ``axi_phase`` edges
   * - ``+test=reset_core``
     - A core reset in mid-traffic, no handshake at or after the reset edge, an access in the first cycle after
       the reset ends, and records offered during the init sweep
   * - ``+test=reset_axi``
     - An AXI reset in mid-traffic, the epoch change that it causes, ``axi_phase`` through the reset, and an AXI
       access in the first AXI cycle after it
   * - ``+test=reset_joint``
     - Both resets together in either release order, the divider phase and the first AXI cycle after release
   * - ``+test=snoop``
     - A snoop at each stage of a close and of a replay of its region, and a full snoop table
   * - ``+test=epoch``
     - ``EPOCH`` writes at each stage of a replay, a close and a sweep, and an AXI reset during a sweep
   * - ``+test=contention``
     - Store-port round robin, bank conflicts between lookups and the update engine, insertion during a drain,
       and resolve updates meeting drains
   * - ``+test=review``
     - The directed review cases that need no other setting
   * - ``+test=workload``
     - Sustained traffic with a loop that calls across regions. It prints the throughput and latency figures
       and gives the activity for power.
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random traffic on all ports

The workload prints ``FIGURE lookup_rate_pct``, ``FIGURE retire_rate_pct``, ``FIGURE lookup_latency_cycles`` and
``FIGURE replay_latency_cycles``. The two rates are lookups completed and retire records accepted per 100 cycles
while each port is offered one transfer a cycle, and the goal for both is 100. The latency goals are the four
and seven cycles of *Interface and behaviour*.

All runs together must reach the sign-off coverage bar of 90% of RTL lines and branches, counted from RTL freeze.
From the first landing whose testbench passes, the runs must catch the sign-off share of mutants (26 of 30 drawn
over all modules and 14 of 20 in control logic). A survivor is answered with a better test.

Own checks
~~~~~~~~~~

The sign-off command checks the rest of the function, timing and layout. The project's own scripts cover the
targets that it does not measure. Each is a make target that prints one PASS or FAIL line and exits non-zero on
a miss or when it cannot run. ``make own-checks`` runs them all on the latest stage under ``build/flow``, and
each has a failing case in ``tests/test_own_checks.py`` or in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Target
     - Measures
     - Limit
   * - ``clock-report``
     - Skew within each clock over its flop and macro clock pins at the slow and fast corners, and insertion
       delay at the slow corner. It writes the macro clock arrivals at both corners for hand-off.
     - Skew 80 ps. Insertion 350 ps for ``core_clk``, 420 ps for ``axi_clk``.
   * - ``hold-area``
     - Area of the delay cells HB1xp67 to HB4xp67 and of the buffers that hold repair names ``hold*``, as a
       share of standard-cell area
     - Under 10%
   * - ``slvt-share``
     - SLVT cells as a share of standard cells
     - At most 35%
   * - ``utilization``
     - The floorplan check on the latest layout. It also gives that layout's utilization over the L and
       requires the outline of the floorplan.
     - Outline unchanged
   * - ``scan-shift``
     - A pseudo-random pattern shifted through all 16 chains at 100 MHz with ``scan_en`` high, on the netlist
       written from the latest layout. Chain order, length and polarity are traced from that netlist.
     - Every bit arrives at its ``scan_out`` after exactly the traced length, with the traced polarity
   * - ``four-state``
     - The RTL, the synthesized netlist and the netlist of the latest layout, run in four states from an
       unknown start through each power-up sequence below, with traffic on every port
     - No unknown bit on a ready, valid, ``axi_phase``, ``fetch_pred_*`` or ``s_axi_*`` output in any of the
       800 cycles after the reset

A sink's arrival is the mean of the early and late derated arrivals of the rising edge, counted from the
``clk`` port, and the skew of a clock is its latest arrival less its earliest. A macro clock pin adds the internal
clock delay that its Liberty states as a clock-tree-path arc. The kit's views of the four macros state none, so
the check counts 0 ps for them and says so in its report. Standard cells are all instances other than macros,
taps, fill and decaps. Tie cells are counted.

The main power-up sequence holds both resets low from time zero for eight cycles and releases them together. A
second run holds both high for two cycles first, so that the joint reset starts from a running divider of unknown
phase. From the second edge of the joint reset every control output must be known and every ready and valid output
low. The 800 cycles include the init sweep, an ``EPOCH`` write with its sweep, a counter clear and two snoops.

Flat timing across a hierarchy does not apply, because the block is one flat level.

Engineering changes
-------------------

A change after a release is made as an engineering change order on the frozen design. The release's RTL,
testbench, model and scripts stay as they are, so that ``make`` still rebuilds the release's database and a
checkout of its tag still signs off. Each RTL, testbench or model change is a patch in ``eco/NAME``, which make
applies to a copy of the sources in ``build/NAME/src``. The layout change is a script, ``flow/NAME.tcl``, that
edits the release's routed database, and the flow is not run again. The final stage and the hand-off views are
then built from the edited database by the release's own scripts. The change has its own sign-off
configuration, ``signoff/frp_NAME.toml``. It includes the specification's locked limits unchanged, adds a
``[frozen]`` table against the release's final layout, and sets the change's own targets as goals. ``make
signoff`` signs off the release and then each change, and ``make eco-TARGET`` runs any target on the change.

Replay threshold (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the replay threshold in ``CTRL`` bits 3:2 (*Interface and behaviour*, *Changes in release 1.1*).
The RTL change is confined to three units.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Change
   * - AXI registers
     - Two registers on the AXI clock, reset by the registered AXI reset and loaded with write data bits 3:2 by
       the enable of the other ``CTRL`` bits. Read-back of word 0 returns them in bits 3:2.
   * - Footprint store
     - The confidence bits of the tag-word register go to the replay unit beside the 32 bits it already had.
   * - Replay
     - ``pass`` is the 1.0 tag check ANDed with confidence >= threshold, and sets unpacking and the
       ``FP_REPLAYS`` event. The slot frame and the pair counter still load on the tag check alone, which keeps
       their 258 enables out of the change. Without unpacking they make no insert.

The layout change is a hand edit, which is smaller than the fan-in cones of the changed registers copied from
the new synthesis. It reuses nets that the frozen netlist already has, each found by query from the registers
around it and checked for its structure before use: the hold and keep nets of the ``CTRL`` write enable, the
inverted write data of ``EPOCH`` bits 2 and 3, the read data hold net and the word-0 decode of the read
multiplexer, the registered AXI reset, the tag-word confidence bits and the net that feeds both the
``FP_REPLAYS`` event and unpacking. On these it adds 13 cells: the two scan registers, their two load gates, two
inverters, four gates of read-back, two of the compare (an AND and an inverted majority) and the AND on the pass
net. Each cell goes to the filler sites nearest the middle of the cells it connects to, and only filler is taken
out. Each register joins the leaf net of the AXI clock whose register lies nearest, and the chain link that it
lengthens least among the shortest chains. The changed nets are routed again incrementally, and setup, hold and
slew are repaired on the new cells and the changed nets alone, with every other cell and net held as it is.

The change's goals follow from the size of the patch.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - No cell of the frozen layout moves.
   * - ``cells_added``
     - 28
     - The 13 cells of the patch, and at most one repair buffer on each of its 13 new nets and 2 cut chain
       links.
   * - ``cells_resized``
     - 9
     - At most one new size for the driver of each of the 9 reused nets that take a new load.
   * - ``nets_rerouted``
     - 60
     - The 13 new nets, the 9 reused nets, the 3 nets whose loads move, the 2 chain links, 2 scan enables and 1
       clock leaf (30), doubled for repair buffers and for neighbours that the router moves.

The change is verified on the patched copy. Its bench keeps the twelve runs that sign-off allows: the release's
runs with the threshold at 0, except ``+test=random +seed=2``, whose place ``+test=threshold`` takes. That run
covers every threshold against confidences 1 to 3, ``FP_REPLAYS`` and ``REPLAY_HITS``, the recent-replay list
after a read that fails the threshold, threshold writes from E+1 to E+5 around the tag check, the byte strobe
and read-back, and the reset value after an AXI reset and a joint reset. The left-out random run is the own
check ``bench-runs`` of the change. Sign-off's ``equiv`` compares the layout netlist with the patched RTL's own
synthesis, and ``rtl`` with the patched RTL. The scan-shift and four-state checks run on the change's netlist.

1 GHz grade
-----------

The 1 GHz grade is a second implementation of the block for the faster core bin. It has the function of release
1.1, replay threshold included, the same 20 macros, ``REPLAY_ENTRIES`` of 32 and the same L-shaped outline. It
is built from synthesis to the hand-off views in a build folder of its own, ``build/1g``, and the layouts of
releases 1.0 and 1.1 are not touched. Its RTL is a copy of the sources with the patches of release 1.1 applied
(``build/1g/src``) with the close filter's mend of release 1.6 and the core reset's mend of release 1.7 last,
its constraints are ``constraints/1g``, its flow settings ``grade/1g/config.mk``, which override the flow's grid
halo alone, and its sign-off configuration is ``signoff/frp_1g.toml``. ``make grade-TARGET`` runs any target on the grade.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The core clock period is 1.0 ns and the AXI clock, which passes every second core edge, has 2.0 ns. The grade's
limits keep each port budget's share of the cycle, so the 800 MHz external delays are multiplied by 1.0/1.25 =
0.8. Where an external delay is mostly wire, as the retire stream's across the core is, the scaled figure is a
requirement on the faster core (finding G2 in *Design review*). The macro power estimates for the drop analysis are energy per
cycle at the specification's activity, so they scale with the clock by 1.25. Everything else is absolute and
stays.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - 800 MHz
     - 1 GHz grade
     - Derivation
   * - ``core_clk``, ``axi_clk`` period in ``func``
     - 1.25, 2.5 ns
     - 1.0, 2.0 ns
     - the grade
   * - Scan shift period
     - 10 ns
     - 10 ns
     - unchanged
   * - Fetch input, output external delay
     - 0.5, 0.44 ns
     - 0.4, 0.352 ns
     - 40% and 35.2% of the cycle
   * - Retire input and output, snoop input and output
     - 0.69, 0.625 ns
     - 0.552, 0.5 ns
     - 55.2% and 50%
   * - AXI inputs and outputs
     - 1.25 ns
     - 1.0 ns
     - 50% of the AXI cycle
   * - ``axi_phase``, ``rst_*``, ``scan_*`` in ``func``
     - 0.625 ns
     - 0.5 ns
     - 50%
   * - Macro power, 256x64 and 64x256; 256x34 and 64x64
     - 1.5, 0.6 mW
     - 1.875, 0.75 mW
     - times 1.25
   * - Uncertainty; on-chip variation
     - 38 ps setup, 8 ps hold; 5%
     - the same
     - absolute
   * - Skew; insertion delay of ``core_clk``, ``axi_clk``
     - 80 ps; 350, 420 ps
     - the same
     - absolute
   * - SLVT share; hold buffers; IR drop per rail
     - 35% of cells; under 10% of cell area; 2%
     - the same
     - absolute
   * - Signal layers; scan chains; die area
     - M1 to M7; 16; at most 54,800 um2
     - the same
     - the outline of release 1.0
   * - Lookup and retire rate; lookup and replay latency
     - 100 and 100 per 100 cycles; 4 and 7 cycles
     - the same
     - cycle figures

The cycle behaviour at every port and register is that of *Interface and behaviour*, so the grade passes the
bench of release 1.1 unchanged, every run on the RTL and on the netlist. Only the nanosecond figures change.

Timing budget at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The budget of one core cycle follows the derivation of section *Timing budget* at the shorter period.

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz, ps
     - 1 GHz, ps
   * - Clock period
     - 1,250
     - 1,000
   * - Setup uncertainty
     - -38
     - -38
   * - Scan flop setup at SS
     - -25
     - -25
   * - Clock derate (5% on each side of about 150 ps of unshared clock path)
     - -15
     - -15
   * - Data delay available, derated
     - 1,172
     - 922
   * - Data delay available, before the 5% data derate
     - 1,115
     - 878

A macro read costs 240 ps of derated clock to output, which leaves 682 ps of the derated cycle for the read
multiplexer and its wires, against 932 ps at 800 MHz. The capture setup is already taken out of the 922 ps. A path into a macro must arrive 55 ps
before the macro's clock, as before. Both figures rest on the typical-only macro views.

Port budgets count from the mean register arrival, so the clock tree's insertion delay is taken out of them.
Inside the block an input then has the period less its external delay, the uncertainty and the capture setup,
and an output the period less its external delay, the uncertainty and about 50 ps of clock to output:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - External delay, ps
     - Input inside, ps
     - Output inside, ps
   * - ``fetch_*``
     - 400 in, 352 out
     - 537
     - about 560
   * - ``retire_*``
     - 552
     - 385
     - about 360
   * - ``snoop_*``
     - 500
     - 437
     - about 410
   * - ``s_axi_*``, of the 2,000 ps AXI cycle
     - 1,000
     - 937
     - about 910
   * - ``rst_*``, ``scan_*``, ``axi_phase``
     - 500
     - 437
     - about 410

The tightest is the retire input, 385 ps, against 537 ps at 800 MHz. The valid inputs of the fetch and retire
ports do not stop at their first register: ``fetch_req_valid`` also reaches the replay buffer's held flags, and
``retire_valid`` the snoop table's markers, through up to nine gates. These are the port paths to watch.

First placed paths
~~~~~~~~~~~~~~~~~~

The 1.1 RTL was synthesized and placed at 1.0 ns with the grade's constraints, with the scan flops, the clock
gate, on-chip variation and uncertainty in (run record *1 GHz grade: first placed paths*). ``make
grade-first-paths`` places the scan database exactly as the placement stage does and reports the worst path to
every failing endpoint before timing repair; ``scripts/sort_paths.py`` sorts them by cause. Placement handed
repair 382 failing endpoints, all on ``core_clk``, with a worst slack of -162.6 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - Cause
     - Endpoints
     - Worst, ps
     - Where
   * - Port budget
     - 0
     -
     - No port path failed.
   * - Macro access
     - 36
     - -162.6
     - Slot macro reads into the read registers, 150 to 160 um across the slot channel, on the unrepaired
       weak buffers of the placer.
   * - Wire and detour
     - 108
     - -150.8
     - The slot-select fan-out into the same read multiplexer, 70 to 135 um.
   * - Logic depth
     - 18
     - -152.8
     - The slot-write merge (held slots into the slot write data, 15 to 16 gates) and the replay insert
       (pair counter into the insert target, 17 to 18 gates).
   * - Vt
     - 220
     - -112.0
     - The same two cones at 10 gates and more, short by less than 15% of their gate delay.

Placement's own timing repair (sizing, Vt and buffering) closed all of them: the placed database has +47.5 ps
at SS with ideal clocks. Its worst paths are the slot-write merge (read slots into the slot write data, 18
gates), the replay insert and the replay-buffer search, the three stages that the plan named at 800 MHz.

Vt plan
~~~~~~~

The kit offers three threshold flavours of every cell. SLVT is the fastest and leaks most, RVT the slowest and
leaks least, and LVT lies between them. The grade places them as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Cells
     - Flavour
     - Reason
   * - Scan flops
     - LVT
     - The clock to output of an LVT flop is the hold margin of every short path, including the macro inputs.
       RVT scan flops are never used. Timing repair may give a flop SLVT where its own path fails, which it did on
       97 of 9,035 in the first route, most of them in the footprint store and the replay buffer.
   * - Clock tree buffers
     - LVT
     - Insertion delay is 262 ps at SS against 350 ps, so the tree needs no SLVT. SLVT trunk buffers stay the
       reserve.
   * - AXI clock gate
     - SLVT
     - Synthesis keeps the RTL's LVT gate. Timing repair after the tree gave it SLVT, in release 1.0 as well.
       It is one cell.
   * - Logic on the three stages that set the clock
     - SLVT
     - Synthesis maps to LVT and SLVT only, and gives SLVT to gates on paths whose estimate misses the clock:
       5,227 cells at 1.0 ns against 3,276 at 1.25 ns. Timing repair adds SLVT only on paths that still fail,
       which at placement are the slot-write merge, the replay insert and the replay-buffer search.
   * - Logic with slack
     - RVT
     - Timing repair moves gates of paths that meet with room to RVT for leakage. At 1 GHz fewer paths have that
       room, so the RVT share falls from 1.0's and the SLVT share rises.
   * - Hold delay cells
     - any
     - Chosen by hold repair for delay per area.

The SLVT share may reach 35% of cells. The plan expects 10 to 15%, about twice 1.0's 7.8%. The first route
measured 10.4% (run record *1 GHz grade: closure and sign-off*).

Every faster cell shortens the short paths too. The hold cost at FF is the added hold padding. In the first
route the hold cells took 2.24% of cell area, against 1.87% in release 1.0, with the worst hold slack at FF
+9.9 ps. The limit is under 10%, so the plan keeps hold repair at FF after setup repair and a 10 ps hold margin
in the flow, as at 800 MHz.

Floorplan, macros, pins and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placed paths show no port path failing and no path that a different macro position would shorten
beyond what repair achieved. The worst macro path, the slot read across the 14 um slot channel, met after
repair, so the grade keeps the outline, the notch, the macro arrangement, the channels, the pin sides and the
pin order of release 1.0. No RTL change is needed, and the two spare replay cycles stay unused, because the
replay corner crossing met at placement without a transport register.

The clock tree is built as in release 1.0. Its insertion delay is absolute and does not scale with the cycle, so
262 ps at SS is 26% of the 1.0 ns cycle against 20% at 800 MHz. Skew of 41 ps at SS costs 4% of the cycle. Both
lie within the specification's 80 ps and 350 ps. The port budgets count from the mean register arrival, so the
insertion delay does not reduce them.

AXI divider and reset
~~~~~~~~~~~~~~~~~~~~~

The AXI clock runs at 500 MHz, a 2.0 ns cycle. The divider and its clock gate are unchanged, and paths between
the two clocks stay one-cycle paths of 1.0 ns. The registered AXI reset keeps its multicycle path of two core
cycles, 2.0 ns. The rule behind it (the register loads only at AXI edges, or at core edges of a joint reset that
no AXI edge follows) is a cycle property, which ``make proof`` proves and the testbench asserts at every core
edge, and the period does not enter it.

Scan shift
~~~~~~~~~~

Shift runs at 10 ns as before, with the same 16 chains stitched by placement. Shift paths run from a scan flop's
output to its neighbour's scan input, so they have about 9 ns of setup slack and are a hold question only. They
share the functional clock tree, whose skew does not change with the period, so shift hold is expected where
release 1.1 had it (+9.0 ps at FF). The grade's sign-off measured +8.6 ps.

IR drop
~~~~~~~

The drop analysis assumes the scaled macro power, 1.875 mW for each 256x64 and 64x256 macro and 0.75 mW for each
smaller macro (33.0 mW for the 20 macros, an estimate), and the standard cells draw the workload's activity at
1 GHz, which is 1.25 times the power per second of 800 MHz for the same activity per cycle. With the grid of
release 1.0 the drop then scales from 1.16% on VDD and 1.59% on VSS to about 1.45% and 1.99%. The first route
measured 1.17% on VDD and 1.90% on VSS, against the 2% limit, worst at the clock buffer of a retire-queue
macro (run record *1 GHz grade: closure and sign-off*). The whole south band, below the lowest VSS bump row at
37.5 um, reads 9 to 13 mV on VSS, so the margin of 0.10 points is a property of the bump grid more than of the
queue. The grade keeps the grid of release 1.0. Doubling the core grid's M7 straps to a 10.8 um pitch was
tried and raised the drop to 1.89% on VDD and 2.13% on VSS, so it was not taken. The levels above the block
have 0.83 points left on VDD and 0.10 points on VSS, which the integration notes state.

Closure
~~~~~~~

The flow of release 1.0 closed the grade without a change to its settings, and only one script changed. The
first whole sign-off failed the slew limit at 67 scan enable pins, because setup repair had shrunk the enable's
tree, which case analysis hides from it. The ECO stage on the routed database now repairs slew a second time with
the scan enable free. Release 1.0 takes no ECO repair, so its layout is unchanged. The grade then gave **SIGNOFF
PASS** with ``--release``, with +40.1 ps of setup at SS, +9.4 ps of hold at FF, and every own check and the check
of the hand-off views passing (run record *1 GHz grade: closure and sign-off*). Its design review is G1 to G10 in
*Design review*.

Clock gating
------------

Release 1.3 gives the register banks of the 800 MHz block functional clock gates, as the specification's item on
full scan and clock gating asks. Until release 1.2 the only gate was the AXI divider's, every other flop sat on
the free-running tree, and a register that loads under an enable held its value through a feedback multiplexer.
The block repeats in 96 cores, so each milliwatt counts 96 times. Release 1.3 has the function of release 1.1,
replay threshold included, and is a new implementation from synthesis to the hand-off views in
``build/cg``. Its RTL is a copy of the sources with the patches of release 1.1 and then those of ``gating/``
applied (``build/cg/src``). It keeps the constraints, the outline, the notch, the 20 macros, ``REPLAY_ENTRIES``,
the pins and the grid of release 1.0. Its flow settings are ``gating/config.mk`` and its sign-off configuration
is ``signoff/frp_cg.toml``. ``make cg-TARGET`` runs any target on it.

Starting point
~~~~~~~~~~~~~~

Release 1.1 draws 91.15 mW over the workload, of which 76.43 mW are the macros, 9.26 mW the registers, 4.22 mW
the clock tree, 2.66 mW leakage and 1.24 mW logic (run record *Release 1.1 power and register banks before clock
gating*). Every macro figure is an estimate. The registers' power is nearly all clock-pin energy, 1.243 fJ a
cycle for a flop whose bank never loads against a mean of 1.264 fJ, so a flop whose clock stops saves almost all
of it. The 1.1 RTL has 159 register banks and 9,043 bits, and 8,224 of those bits load under an enable. The
bit-weighted duty of the enables over the workload is 23.4%.

Gate rule
~~~~~~~~~

A flop whose clock stops saves its clock pin and its share of the leaf net, :math:`E_f` = 1.556 fJ a cycle at
the typical corner, and its hold multiplexer goes, :math:`E_m` = 0.004 fJ. An ICGx1 costs :math:`E_c` = 1.504 fJ
a cycle while closed and :math:`E_o` = 2.62 fJ while open. A bank of W bits whose enable is high in a share d
of cycles therefore gains from a gate while

.. math::

   d < d^*(W) = \frac{W (E_f + E_m) - E_c}{W E_f + E_o - E_c}

which is 64.6% at 4 bits, 80.9% at 8, 95.1% at 32 and 98.6% at 99 bits. By energy alone a gate that stays
closed pays from one bit. The gate's area, 0.2624 um2, is that of three hold multiplexers, so the rule sets the
minimum bank width at 4 bits, where a gate costs no area. A bank is gated when it has a load enable, is 4 bits
wide or more, and its duty over the workload is below :math:`d^*(W)`. ``scripts/bank_duty.py`` applies the rule to
the measured duties and writes the result into ``gating/banks.tsv``.

The rule selects 109 banks with 8,059 bits, 89% of all flops. It leaves 50 banks ungated: 42 that load in every
cycle and so have no hold multiplexer, 5 that are narrower than 4 bits, and 2 above their break-even duty, the
capture queue's back entry (293 bits at 99.92%) and the footprint builder's count (4 bits at 90.47%). One bank
that the rule would select stays ungated with a reason: the BTB update's victim pointers (4 bits), whose two
2-bit halves load under different enables, so each half is narrower than 4 bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated bits
     - All bits
   * - ``u_replay_buffer``
     - 35
     - 3,280
     - 3,401
   * - ``u_capture``
     - 20
     - 1,251
     - 1,560
   * - ``u_fp_store``
     - 7
     - 674
     - 1,014
   * - ``u_btb``
     - 7
     - 667
     - 677
   * - ``u_replay``
     - 5
     - 634
     - 650
   * - ``u_retire_queue``
     - 5
     - 505
     - 536
   * - ``u_counters``
     - 13
     - 416
     - 416
   * - ``u_btb_update``
     - 5
     - 293
     - 308
   * - ``u_snoop``
     - 4
     - 172
     - 180
   * - ``u_lookup``
     - 3
     - 112
     - 234
   * - ``u_axi_regs``
     - 5
     - 55
     - 60
   * - ``u_clocking``
     - 0
     - 0
     - 7
   * - Total
     - 109
     - 8,059
     - 9,043

Source of the gates
~~~~~~~~~~~~~~~~~~~

The gates stand in the RTL, as instances of ``frp_clock_gate`` in patches of ``gating/``, one gate for each
selected bank. A synthesis trial with inferred gating on the 1.1 RTL, at a minimum of 4 bits, gated only 2,135
of the 8,224 bits with an enable. It gated no register of an array written inside a loop (the replay buffer's
entries, the queue slots, the counters, the retire queue's buffer, together over 6,000 bits), and it left 1,015
bits whose enables it judged late. RTL gates reach every bank that the rule selects, give each gate a name that
the checks and the records can follow, and keep the equivalence proof a plain comparison of RTL and netlist.
They are an RTL change after freeze, made for this item of the specification. The testbench stays frozen and
passes on the gated RTL as it stands, and coverage and the mutants run again on it.

Under its gated clock a bank keeps its reset and its choice between several sources, and loses the hold
multiplexer. The enable is the condition under which the 1.1 register loads, written as a signal of its own
(``<bank>_load``), so that each edge that the gate passes loads exactly what release 1.1 loads.

Macros
~~~~~~

The macros are not gated. Their views charge 1.345 pJ on each edge of a macro clock whatever ``ce_in`` is, and
30.75 mW of the 47.35 mW that they charge for clock edges falls on idle edges, 21.40 mW of it on the ten
footprint-store macros. A gate on each macro clock, enabled by its access, would remove up to that much from the
sign-off figure. That saving is an estimate that rests on the views' clock energy only, since a real SRAM with
its chip enable low draws far less, and the specification's own macro estimate (1.5 mW or 0.6 mW per macro) is
added on top of the views in the sign-off figure. Against it stand real costs at the macro pins. The macro
clock pins are the latest sinks of the gated block's tree (up to 319.5 ps at SS), and a gate adds 28 to 35 ps
there, which would take the skew to 85 to 92 ps against the 80 ps limit and the insertion delay to 347 to
354 ps against 350 ps. Hold into the macro inputs at FF has +19.4 ps, and a gate would take 12 to 16 ps of it.
The enables themselves would be easy, since every macro enable pin comes from a register with at least
+782 ps of setup at SS. The macro gating is therefore left out of release 1.3, and its estimated saving of up
to 30.75 mW by the views is recorded apart from the registers' saving, as an estimate.

Test enable and resets
~~~~~~~~~~~~~~~~~~~~~~

Every gate's test enable is ``scan_en``, so shift clocks every flop whatever the functional enables hold. The
flops behind one gate are linked in a row of a scan chain (``SCAN_BY_GATE``), so that few shift paths cross
between gated subtrees, where the skew between subtrees calls for hold buffers.

The resets are synchronous, so a bank behind a gate sees its reset only at an edge that the gate passes. The
enable of every bank with a reset therefore includes the unit's registered reset, ``(load) | !rst_n``. The core
banks take ``core_rst_n``, which a joint reset also holds low through ``axi_hold``. The AXI banks sit behind the
divider's gate, whose clock stops in a joint reset. The first AXI edge after a joint reset passes with
``axi_rst_n`` still low, held there by ``axi_hold``, and the enable of each AXI bank with a reset includes
``!axi_rst_n``, so that edge opens the bank's gate and resets it. Banks without a reset hold data that nothing
reads before it is written.

The gate's latch is open while the clock is low. At power-up an enable may be unknown, and so may the gated
clock, until the first edge with the registered reset asserted, after which every enable with a reset term is
high and every other enable is a function of reset registers. No gated clock or latch may be unknown after
reset, and the four-state check tests that from time zero and with the resets high first.

Clock tree
~~~~~~~~~~

Global placement puts each gate beside its bank, because the gated clock net pulls it to the bank's centre. The
tree builder builds a subtree behind each gate and balances it with the free branches. The macro clock pins join
the register tree at a leaf that no gate can stop (``flow/cts.tcl``). The skew limit of 80 ps holds at every
flop and SRAM clock pin, counting every sink behind a gate, and insertion delay stays within 350 ps for
``core_clk`` and 420 ps for ``axi_clk``. The own clock report counts the sinks behind gates and fails when a sink
of the netlist is missing from its count.

A gate's clock pin lies one or two levels above its bank's leaves, about 100 to 150 ps earlier than the bank's
flops, so the enable must meet the gate's setup that much earlier than a data pin would. Most enables are short.
The long ones run through wide compares: the capture builder's ``add_slot`` and ``start_open``, the footprint
store's ``op_grant`` and ``snoop_grant``, the replay unit's ``start`` and ``tag_pass``, and the replay buffer's
insert slots behind the clear compare. Two start at ports, ``fetch_req_valid`` at the lookup address and
``retire_valid`` at the retire queue's write record. The gating check is timed at SS and FF with the gate's own
clock arrival. Hold at an enable has the opposite sense, since the gate's clock arrives before that of the flops
that launch the enable.

Expected power
~~~~~~~~~~~~~~

Each selected bank saves :math:`W (1 - d)(E_f + E_m)` a cycle and its gate costs :math:`d E_o + (1 - d) E_c`,
at 800 MHz for the core banks and at 400 MHz for the AXI banks. Over the 109 selected banks the flops save
8.60 mW and the gates cost 0.14 mW, so the registers and the tree should draw 8.46 mW less than in release 1.1.
The macros, leakage and logic are taken as unchanged. The expected power over the workload is then
91.15 - 8.46 = 82.69 mW, and ``signoff/frp_cg.toml`` holds it as a goal of at most 82.7 mW on ``power_mw``.
The locked limit of 91.0 mW is a floor below release 1.1's figure. The derivation leaves out the hold buffers
and any change in the tree's own buffers, and every figure that includes the macros is an estimate.

Spare cells and metal-only changes
----------------------------------

Release 1.4 gives the gated 800 MHz block spare cells in its base layers, so that a functional fix after
tape-out changes only a few metal and via masks. Release 1.1 was a layout change, but it added 19 cells and so
changed the base layers. The block with spares has the function, RTL, constraints, outline, macros, pins, grid
and gate plan of release 1.3, and is a new implementation from synthesis to the hand-off views in ``build/sp``.
Its flow settings are ``spares/config.mk``, which include those of the gated block, and its sign-off
configuration is ``signoff/frp_sp.toml``. ``make sp-TARGET`` runs any target on it.

Contents of an island
~~~~~~~~~~~~~~~~~~~~~

Spares stand in islands, each with the cells below and one ``TIELOx1`` that holds all their inputs. The cells
are LVT, as the logic and the flops are.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - inv
     - ``INVx2``
     - 2
     - polarity, a second stage of drive
   * - buf
     - ``BUFx2``
     - 1
     - a long wire, a slew repair
   * - nand2
     - ``NAND2x1``
     - 2
     - enables, qualifiers
   * - nor2
     - ``NOR2x1``
     - 2
     - enables, qualifiers
   * - aoi21
     - ``AOI21x1``
     - 1
     - a gated term in one stage
   * - oai21
     - ``OAI21x1``
     - 1
     - a gated term in one stage
   * - xor2
     - ``XOR2x1``
     - 1
     - compares, polarity by a control bit
   * - hold
     - ``HB1xp67``
     - 1
     - a hold repair at FF
   * - flop
     - ``SDFHx1``
     - 1
     - a new state bit

The mix covers the two changes that the block has seen. Release 1.1's change placed 19 cells: two enabled
flops (each a flop with an ``OAI22`` load multiplexer and an inverter), a ``NAND2``, a ``NOR2``, an ``AO21``, two
``AND2``, a ``MAJI`` for the 2-bit threshold compare, two ``BUFx2`` and four hold cells. Mapped onto island kinds
it takes two flops, about ten gates (an ``OAI22`` as two ``NOR2`` and a ``NAND2``, an ``AND2`` or an ``AO21`` as a
gate and an inverter, the compare as an ``AOI21`` and an ``OAI21``) and two buffers, so it fits in the islands
within reach of the AXI registers and the replay unit, two or three of them. Its four hold cells sat on the scan
links into and out of its two new flops. A spare flop is stitched in the base, and its links are repaired there
with the rest, so a change that takes one needs no such cell. Release 1.4's
change is a term on the footprint store's tag check: the valid bit that the close sees is
``valid & !(close & confidence < threshold)``, one ``AOI21`` with up to two inverters, since the replay unit
already forms ``confidence >= threshold`` from the same register bits.

A spare flop is a scan flop with D tied low and SE on ``scan_en``, stitched into a scan chain with the other
flops of its area. Its clock comes from a spare clock gate: the core is cut into four by four tiles, and the
spare flops of each tile hang on one ``ICGx2`` at their centre (``SPARE_GATE_TILES`` in ``spares/config.mk``),
whose clock is the core clock, whose test enable is ``scan_en`` and whose enable is the inverted output of the
core reset register, high while the core is in reset. A spare flop is thus cleared in every reset, shifts with
its chain, and draws no clock power in functional mode; the tree builder reaches each gate as one sink and
balances the short subtree behind it with the banks. A change that needs a flop takes one from a nearby island
and rewires its tile gate's enable on M1 to M5: to the change's own enable, or to a constant one from a spare
inverter on the island's tie cell. The flop then runs on its subtree as the tree builder balanced it, and no
clock net of the functional flops is cut or tapped, so the frozen clock tree needs no exception for it. Every
spare flop of that tile is clocked from then on, which costs about 1.3 uW a flop and loads no functional net.
A state bit on the AXI clock is written in the RTL as a core-clock register loaded at AXI edges, as the clocking
unit's AXI reset register is, and takes a spare flop the same way, with its tile gate's enable rewired to the AXI
clock gate's own enable (``u_clocking.tick``). The gate then passes exactly the core edges that are AXI edges, no
clock pin moves, and the clock tree needs no exception. Its paths are timed at the core clock's period of
1.25 ns, although the AXI cycle gives them 2.5 ns.
The flops and the gates are left free for the tree builder, and the gates and tie nets of the islands are kept
from repair. The gating check holds every spare flop to a spare gate, every spare gate to spare flops alone,
and every spare gate's enable to the reset register's output.

Count and spread
~~~~~~~~~~~~~~~~

A change routed to an island and back crosses two wires of up to the island distance :math:`L`. An ``INVx2``
at SS takes 2.54 ps a fF, and a route on M2 and M3 has about 0.17 fF and 41 ohm a um, so each wire adds

.. math::

   t(L) = 2.54 \cdot 0.17 \, L + \tfrac{1}{2} \cdot 0.041 \cdot 0.17 \, L^2 \ \text{ps}

Holding each wire to 15 ps keeps both within half of the gated block's +59.7 ps setup margin at SS, and gives
:math:`L` = 28 um. No logic cell may lie further than 28 um, Manhattan, from the nearest spare of each kind.

The islands stand on a lattice whose points lie 20 um apart along both diagonals, so that the diamonds of
radius 20 um around them tile the core (``SPARE_REACH`` in ``spares/config.mk``). Global placement decides where
the logic is: a lattice point with logic or free rows in its diamond gets an island, at the cell or free row
nearest to the point, and a point whose diamond holds more than 1.5 times the median count of cells gets a
second island near the centre of its logic, because a dense area holds the long cones that most changes touch.
Free rows count, sampled every 4 um on every fourth row, because the port, clock, repair and hold buffers come
later, also where global placement left no logic. Each island stands in two rows, so that it fits between
macros. Legalization moves islands, so after the first legalization every cell further than 21 um from a spare
of some kind gets an island of its own, in up to three rounds (``SPARE_COVER``). The rounds run before the spare
clock gates and scan stitching, so that their flops are clocked and stitched like the rest, and every signal pin
counts as a cell in them, because the port buffers come later and stand beside their pins. The 8 um between the lattice's 20 um and the limit
of 28 um are for the island's own width, the row sampling and legalization. The spare check leaves out the clock
tree's buffers by name, because the frozen tree keeps them from any change.

On the block with spares the rule gives 118 islands, 2 of them from the cover rounds, 1,416 spares or 2.8%
of the placed cells (``runs/sp_closure.rst``; the furthest logic cell lies 20.8 um from a spare of its kind), near the usual one to three per cent. Each island holds enough for a change of ten to
fifteen gates, as release 1.1's was. An earlier rule on a 24 um grid of tiles gave 101 islands on release 1.3's
placement, but left cells beyond 28 um after legalization on the first layouts with spares, and was replaced.

Wiring
~~~~~~

``flow/spares.tcl`` inserts the islands after global placement, and detailed placement legalizes them with the
rest ahead of the cover rounds, the spare clock gates, scan stitching, port buffering and repair. Every gate input is tied to its island's
tie cell and every gate output is left open. The gates, tie cells and tie nets are dont_touch.

The spares change little else. Their inputs are constant, so no path starts at a gate, and each spare flop
starts and ends one scan link. Equivalence compares the registers of the RTL, and a spare flop has no
functional load; since it clears in every reset and then holds, its next state is a constant that the proof
decides. Behind a bank gate that never opens, a spare flop would keep its power-up value, and the proof left 30
such flops undecided on an earlier layout. Layout versus schematic sees them as cells of the netlist. They take about 1.4% of the cell
area, so utilization rises from 53.4% to about 54%. The own spare check measures the distances on every layout,
and checks that every input of a spare is on a driven net, and on its own island's tie net while the spare is
unused.

Layers
~~~~~~

A metal-only change may alter M1 to M5 and the vias V1 to V4. V5 and every layer above it, with the clock trunks
and the power grid's straps on M6 to M9, stay as the base has them. The list follows from the nets that a change
must rewire rather than from the new wires alone. A spare's new wires could run on M2 and M3 over 28 um, but the
nets that a change taps or cuts lose their old wiring and are routed again whole, so they must lie within the
list in the base. On the block with spares the router kept 81% of the nets up to 10 um long within M3, but of
the nets 10 to 28 um long only 6% within M3, 42% within M4, 79% within M5 and 93% within M6. Release 1.4's change
taps the close flag, whose net reaches M5. M1 to M5 is therefore the shortest list from M1 that routes a change
over the reach, and it leaves M6 and M7, where the long nets and the clock trunks run, untouched. A net that the
change rewires must have no wire above M5 in the base, and the mapping step checks that.

Metal-only changes
~~~~~~~~~~~~~~~~~~

No tool computes the functional patch, so the change is mapped by script onto the routed netlist
(``scripts/eco_map.py``). It finds the registers of the change by name and the nets that it needs by
simulating the netlist's logic on random register values, with the stored tag made equal to the held region in
half the patterns so that the tag check passes often. It then builds the change's term from spares on the
nearest islands that have the kinds, writes the connections as a plan, and prints the length of every net
that it rewires. ``flow/eco2_edit.tcl`` rewires the
spares and the moved load and strips the wires of every net that it touches. In a scratch router session
(``flow/eco2_route.tcl``) every other net is special, with its wires as fixed special shapes
(``scripts/eco_def.py hold``), so that the router routes only the change's nets, on M2 to M5. Their wiring is
then spliced into the edited layout (``scripts/eco_def.py splice``), and the stage reads the result. Nothing is
placed, moved or resized, and the fillers stay.

The reach bounds the wires between the cone and an island. A term whose two ends take different islands has
a wire between them as long as its two ends lie apart, which only the change's timing at SS holds. Release
1.4's change takes its compare end from island 61 and its cut end from island 52, and the net between them is
67.6 um by the cells' places and 68.4 um routed. The close filter's mend of release 1.6 takes six spares on
islands 100 and 19, next to the capture unit's filter logic, and its longest net is 18.9 um routed. The core
reset's mend of release 1.7 takes a NAND2 and an inverter on island 10, beside the clocking unit's core reset
register, and its longest new net is 12.1 um routed.

Timing is repaired from the same islands. At FF, with a 10 ps input slew and a load of 1 to 6 fF, an
``HB1xp67`` gives 12 to 15 ps, a ``BUFx2`` 14 to 18 ps and a pair of ``INVx2`` 12 to 16 ps (the LVT Liberty at
FF), so the hold cell delays no more than the other two and only loads its driver less. One island therefore
offers three delay stages, about 40 ps, and the two islands within reach of most cells about 80 ps. A hold repair
that needs more takes stages from islands beyond the reach, whose wires also add to the path's delay at SS. Every
cell that a repair takes adds a cut net or a new net to the change's count of rerouted nets.

The change's sign-off proves the new layout against the patched RTL synthesized on its own, and freezes the base
layers, the pins, the outline, the clock tree and every layer above M5 against the base. The own mask comparison
(``scripts/gds_masks.py``) compares the two merged GDS files layer by layer.

Expected power
~~~~~~~~~~~~~~

Release 1.3 draws 82.44 mW over the workload. With 101 islands the spares add 0.7 uW of leakage at the typical
corner, 135.8 uW of clock power in the 101 spare flops (1.34 uW each) and 27.9 uW for their share of the clock
tree at release 1.3's 0.276 uW a sink, 0.164 mW in all (``scripts/spare_power.py`` on release 1.3's placement and
the typical Liberty). The expected power is 82.60 mW, and ``signoff/frp_sp.toml`` holds it as a goal of at most
82.7 mW on ``power_mw``. The 0.1 mW above the figure is for the new placement and tree. Every figure that
includes the macros is an estimate.

The goal was committed before the first layout with spares and is not changed. That first layout, with 118
islands and each spare flop on the free-running clock, drew 82.79 mW: the spare flops took 0.12 mW themselves,
and the clock tree 0.21 mW more than release 1.3's, since it had to reach 118 lone sinks spread over the whole
core from the ungated part of the tree. A second layout hung each spare flop on the nearest bank gate's clock
(82.548 mW), but left 30 spare flops undecided in equivalence. The spare flops therefore hang on spare clock
gates, as above, which stop them outside reset and shift: the layout signed off draws 82.49 mW
(``runs/sp_closure.rst``).

Derivative with two slot macros
-------------------------------

Release 1.5 adds a derivative for a later chip, level ``frp_m14``. Its function is that of release 1.4's change
(the replay threshold fix, finding E6), and every port behaves as there, cycle by cycle. The footprint slots move
from eight ``fakeram7_64x256`` macros into two ``fakeram7_256x256`` macros of 33.25 by 84.0 um, which hold the
same 131,072 bits in 5,586 um2 instead of 12,449 um2. The block has 14 macros and 12,422 um2 of macro area, and
the L shrinks by about a quarter. Releases 1.0 to 1.4 are unchanged.

The derivative is a new implementation from synthesis to the hand-off views in ``build/m14``. Its flow settings
are ``m14/config.mk``, which include those of the block with spare cells, and its sign-off configuration is
``signoff/frp_m14.toml``. ``make m14-TARGET`` runs any target on it.

Sources
~~~~~~~

The sources are built in one place, ``build/m14/src``, by copying ``rtl``, ``tb``, ``model`` and ``tests`` and
applying the patches in this order: release 1.1's change (``eco/eco1``), the gates (``gating``), release 1.4's
change (``eco/eco2``), the close filter's mend of release 1.6 (``eco/eco3``), the core reset's mend of release
1.7 (``eco/eco4``) and the derivative's own (``m14/rtl.patch``). The last adds the wrapper
``frp_sram_256x256`` and changes only the store's macro side. The slot word of index i is row i[7:0] of slot
macro i[8], as the tag word is, so a slot access enables one of two macros and the read capture is a 2:1
multiplexer. The port arbiter, its round robin, the read-modify-write and both sweeps are unchanged. The bench is
that of release 1.4's change, with the mends' cases, and a model of the 256x256 macro of the project's own
(``m14/macros``).

The bank table was measured again on the derivative's function over the change's workload run (``make
m14-bank-table``, which writes ``m14/banks.tsv``). The duties of every bank are those of release 1.1's table. The
only differences are the widths of three banks of macro controls that load every cycle, so the gate rule makes
the same choices and the gate patches apply as they are. The spare islands are derived again by the same rules
on the derivative's placement.

Outline
~~~~~~~

The notch keeps its 78.03 um side, because the instruction TLB and L1-I tags do not change. The rest of the L
follows from the starting utilization of 52% with the derivative's own cell area:

.. math::

   A_L = \frac{A_{cells} + 12{,}422\ \mu m^2}{0.52}, \qquad
   s = \sqrt{A_L + 78.03^2}

The first synthesis gave 5,024.6 um2 of standard cells at the floorplan, so *A*\ :sub:`L` is 33,551 um2 and *s*
is 199.10 um, which the row grid rounds up to 199.26 um (``OUTLINE_SIDE``). The bounding box is 39,704 um2
against 54,798 um2 for release 1.4, and the L 33,616 um2. The notch is now 39% of the box side, not a third, so
the south leg is 121.23 um high and the east leg 121.23 um wide.

Macro arrangement
~~~~~~~~~~~~~~~~~

The macro script is that of the 20-macro block, with the slot macros found by type. Its rules give the
arrangement below on the smaller L, with the same 14 um channels and 2 um halos. Positions are measured from
the box's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Group
     - Extent x, y (um)
     - Arrangement
   * - Slot macros
     - 118.76 to 199.26, 115.25 to 199.25
     - One facing pair, MY on the west and R0 on the east in the north-east corner, flush with the east and north edges. The 14 um channel holds
       the 2:1 read multiplexer and the write-data fan-out.
   * - Tag macros
     - 78.03 to 86.96, 115.15 to 199.25
     - A column against the notch's east edge, both MY so that their pins face east, beside the decompressor
       and the corner registers.
   * - BTB macros
     - 0 to 94.88, 0 to 84.10
     - Two banks of two rows of facing pairs in the south-west corner, as before.
   * - Retire queue
     - 108.88 to 139.60, 0 to 28.00
     - One facing pair on the south edge, a channel's width east of the BTB.

Between the tag column and the slot pair lie 31.8 um for the store's read-modify-write and the decompressor.
The slot channel is 84 um long and 14 um wide, so it offers about 900 north-south tracks on M3, M5 and M7, as
before. Along it run 525 nets: 256 read bits, 256 write bits, 8 address bits, the enables and the clock, about
58% of those tracks before the straps and pin access take their share. M5 to M7 also pass over the slot macros,
whose obstructions stop at M4.

Replay path
~~~~~~~~~~~

The replay pipeline keeps its stages, so the bound of 7 cycles from the input register of the region entry is
met by the same count of cycles as before, with 5 stages planned and the bench measuring 6 cycles to the first searchable
slot. Only the wires shrink. A slot macro's read data leaves its pins in the channel (x 152 to 166 um), passes
the 2:1 multiplexer into the read capture registers beside it, and then runs to the decompressor at the inner
corner. From the channel's middle to the inner corner is about 80 um west and 36 um south, about 115 um against
190 um in the 20-macro block, so the corner is still turned within one cycle of that register stage. The macro
read cycle takes about 320 ps of the 1,250 ps at SS, because the fakeram view gives 218 ps clock to output at
every corner, and so does every figure through a macro, an estimate.

Pins
~~~~

Pins keep their edges. No pin faces the notch or the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Mean pitch (um)
   * - West, below the notch
     - ``clk`` at half the box height (99.63 um), ``fetch_*`` between the BTB and the notch
     - 110
     - 86.1 to 119.2
     - 0.30
   * - South
     - ``retire_*``, ``rst_core_n``, ``rst_axi_n``, ``scan_*``, east of the retire queue
     - 138
     - 141.6 to 197.3
     - 0.40
   * - East, below the slot macros
     - ``snoop_*``, ``s_axi_*``, ``axi_phase``
     - 151
     - 2.0 to 113.3
     - 0.74

The west and east pins lie on M4 and the south pins on M5, whose track pitches are well under these figures. The fetch
pins have the tightest span, 33 um, because the BTB macros take the lower 84 um of the west edge.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches. The dense macro grid covers the queue, tag and BTB macros as
before, and the slot grid's M5 straps now join the 256x256 macros' M4 pins. The feed points follow from the same
bump grid over the smaller L, one on each M9 strap under a pad of its net (``scripts/bump_sources.py``).

The drop analysis assumes 3.0 mW for each 256x256 macro, twice the 64x256 figure, since it has four times the
rows, and keeps 1.5 mW and 0.6 mW for the others (20.4 mW for the 14 macros, an estimate). A slot macro then
draws 1.07 W/mm2 against 0.96 W/mm2 for a 64x256 macro, spread over 84 um of height. The densest region is still
the BTB block, whose grid and bumps are unchanged relative to the south-west corner.

Clock tree
~~~~~~~~~~

The clock port stays at half the box height on the west edge, 99.63 um. The farthest sink lies in the south-east
corner, 299 um away by Manhattan distance against 351 um in the 20-macro block, and the north-east corner is
covered by a slot macro whose clock pin lies 265 um away. The insertion delay should drop by about 15% from
release 1.4's 284 ps (an estimate). The tree rules are unchanged, and there are 16 macro clock pins.

Hold at the macro pins does not depend on the tree's length. The fakeram view asks 50 ps of hold at every
corner, and an LVT flop gives 26 to 29 ps from clock to output at FF, so each of the 1,496 macro data and
control inputs needs about 32 ps more delay at equal clock arrival, about 150 to 220 um2 of hold cells or 3 to
4% of the cell area. A macro clock that lags its input registers adds to that. Each macro group is still driven
from one register set ahead of its fan-out, so one hold cell ahead of the split serves both slot macros. These
figures rest on the typical-only view and are estimates.

Expected power
~~~~~~~~~~~~~~

Release 1.4's block with spare cells draws 82.49 mW over the workload. By the fakeram views each macro draws
the same energy at every clock edge, whatever its size, and a slot macro drew 2.28 mW. Dropping six of them
saves 13.7 mW, and the expected power is 68.8 mW. ``signoff/frp_m14.toml`` holds a goal of at most 70.0 mW on
``power_mw``. The 1.2 mW above the figure are for the new placement and tree. The goal was committed after the
first layout of the derivative was built and before its power was measured.

Most of that saving comes from having six fewer macros in the views, not from a measured property of larger
SRAMs. The fakeram views give the 64x256 and the 256x256 macro the same energy a clock edge and the same access
time, whereas a real 256x256 SRAM costs more per access than a 64x256 one. The macro power of the derivative is
therefore an estimate, and so is every power figure that includes it.
