Integration notes
=================

Lenticular-FRP is delivered as a hard block for the front end of each core. It sits in the L-shaped space south
and east of the instruction TLB and L1-I tags, with its fetch port facing the fetch unit on the west, its retire
port facing the back end on the south, and its snoop and control ports facing the L2 on the east. Its behaviour
at the ports is specified in *Interface and behaviour*.

Release 1.7 delivers three levels: the 800 MHz block with spare cells and its metal-only changes (``frp_eco2``),
the 1 GHz grade (``frp_1g``) and the derivative with two slot macros (``frp_m14``), each with the close filter's
mend of release 1.6 and the core reset's mend of release 1.7. Releases 1.0, 1.1 and 1.3 are withdrawn. The sections
below still start from release 1.0, whose outline, pins, grid rules and budgets the delivered levels share, and the
sections on each level state what differs.

Figures below come from the final layout of the run record *Hand-off views*, unless another run is named. That
record holds the ``make check-views`` run against the recorded whole sign-off of the same layout. Figures that pass
through a macro rest on the macros' typical-only timing views and are estimates.

Release 1.1 keeps the outline, the pins, the power grid, the clock tree and every budget of release 1.0. Its
layout is that of release 1.0 with 19 cells added for the replay threshold, and no cell moved (run record
*Replay threshold: engineering change on the routed 1.0 layout*). ``make eco-views`` writes its views, which
``make eco-check-views`` checked as for release 1.0. Three figures move. The macro clock arrivals change by
0.1 ps at most. The AXI budgets of the hand-off SDC count from ``u_axi_regs.read_data[1]$_DFFE_PP_/CLK``, at
219.8 ps at SS and 140.7 ps at FF, because the two new AXI registers moved the mean. Worst slack at the views
is +149.9 ps setup and +8.9 ps hold. The figures below are those of release 1.0.

Outline and notch
-----------------

The block is an L. Coordinates are in um from the south-west corner of its bounding box.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 0 to 234.09 in x and y
   * - Notch (north-west third)
     - x 0 to 78.03, y 156.06 to 234.09
   * - Area of the L
     - 48,709 um2
   * - Signal routing layers
     - M1 to M7
   * - Power mesh
     - M8 (east to west) and M9 (north to south), which carry no signal

The notch stays free for the instruction TLB and L1-I tags, which keep the place that the core floorplan gives
them. No pin of the block faces the notch or the north edge. The LEF abstract states the bounding box as its
size, because a LEF macro is a rectangle and the kit's technology LEF defines no overlap layer. The chip
floorplan must therefore let the notch's own cells overlap the block's box. The abstract's obstructions are
cut to the L, so the notch carries no pin and no obstruction of the block.

Pins
----

Every signal pin is 0.024 um wide and reaches 0.084 um into the block from its edge. Positions are the span of
pin centres along the edge, from the LEF abstract.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - ``clk``
     - West
     - M4
     - 1
     - y = 117.04
   * - ``fetch_*``
     - West
     - M4
     - 109
     - y 86.41 to 153.76, around ``clk``
   * - ``retire_*``
     - South
     - M5
     - 103
     - x 141.95 to 208.81
   * - ``rst_core_n``, ``rst_axi_n``
     - South
     - M5
     - 2
     - x 209.48 to 210.11
   * - ``scan_*``
     - South
     - M5
     - 33
     - x 210.78 to 231.76
   * - ``axi_phase``
     - East
     - M4
     - 1
     - y = 2.12
   * - ``s_axi_*``
     - East
     - M4
     - 112
     - y 2.41 to 33.71
   * - ``snoop_*``
     - East
     - M4
     - 38
     - y 34.00 to 44.41

The supply pins ``VDD`` and ``VSS`` appear in the abstract only where the block's straps and rails meet its
outline, on M1, M2 and M5 to M8. The connection to the core's supply is made on the block's M9 straps, which
the abstract does not show.

Power and bumps
---------------

The power grid of the block assumes the core's bump grid below, and its M9 straps lie under the pad columns.
Each rail has 16 um pads on a 50 um square grid, and the VDD and VSS grids are offset by 25 um. Two M9 straps
of the pad's net lie under each pad, 5 um either side of its centre, and each is fed at the height of the
centre. Pads whose centre lies in the notch or outside the box have no feed point, except the strap of the VSS
column at x = 237.5 um that lies inside the box.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres x (um)
     - Pad centres y (um)
   * - VDD
     - 12.5, 62.5, 112.5, 162.5, 212.5
     - 12.5, 62.5, 112.5, 162.5, 212.5
   * - VSS
     - 37.5, 87.5, 137.5, 187.5, 237.5
     - 37.5, 87.5, 137.5, 187.5

The position of this grid over the block must be fixed before the block's grid is final, because a moved bump
grid moves the feed points. The block alone drops 1.16% on VDD and 1.59% on VSS in the recorded whole sign-off (run
record *Reset phase change: rebuild and closure*), so the levels above it have 0.84 and 0.41 points left of the
specification's 2% per rail.

Clocks
------

The block takes one clock, the core clock on ``clk`` at 800 MHz, which enters on the west edge at half the box
height. The 400 MHz AXI clock is made inside the block by a clock gate that passes one core edge in two, so
there is no clock-domain crossing at the boundary and no AXI clock input. One tree serves all registers and the
22 macro clock pins.

The insertion delays below are the clock report's, from ``clk`` to each sink, as the mean of the early and late
derated arrivals, and the mean over the sinks is that of the check's timer session. The macros' views state no
internal clock delay, which therefore counts as 0 ps.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest
     - Latest
     - Mean
   * - ``core_clk``
     - SS
     - 8,975 flops, 22 macro pins
     - 213.9
     - 250.1
     - 221.5
   * - ``core_clk``
     - FF
     - 8,975 flops, 22 macro pins
     - 132.8
     - 167.6
     - 139.5
   * - ``axi_clk``
     - SS
     - 58 flops
     - 215.3
     - 222.1
     - 219.0
   * - ``axi_clk``
     - FF
     - 58 flops
     - 136.5
     - 142.3
     - 140.2

The macro clock pins are reached between 221.8 and 250.1 ps at SS and between 136.4 and 167.6 ps at FF. Their
arrivals per pin are in ``macro_clock_arrivals.tsv``. The timing models carry the tree as clock-tree-path arcs on
``clk``, written without the clock port's driving cell.

Resets and the AXI phase
------------------------

The reset inputs and the AXI phase rule are specified in *Interface and behaviour*, section *Clocks and
resets*. In short, ``rst_core_n`` and ``rst_axi_n`` are synchronous, active low and timed against ``clk``, each
must be held low for at least four core cycles, and they may be asserted and released in either order. The AXI
master runs on the core clock and samples and drives the ``s_axi_*`` ports only at the edges that end a cycle
in which ``axi_phase`` was high. After a joint reset is released, a retire record or snoop is first accepted
four edges later, a lookup only once the init sweep has ended too, and the first AXI transfer completes six
edges later at the earliest, as the section's table gives.

Port budgets
------------

The external delays below are the specification's. Minimum delays are zero. All inputs are driven by a
``BUFx2_ASAP7_75t_R`` and all outputs drive 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``fetch_*``
     - ``core_clk``
     - 0.500
     - 0.440
   * - ``retire_*``
     - ``core_clk``
     - 0.690
     - 0.690
   * - ``snoop_*``
     - ``core_clk``
     - 0.625
     - 0.625
   * - ``s_axi_*``
     - ``axi_clk``
     - 1.250
     - 1.250
   * - ``axi_phase``
     - ``core_clk``
     -
     - 0.625
   * - ``rst_core_n``, ``rst_axi_n``
     - ``core_clk``
     - 0.625
     -
   * - ``scan_*``
     - ``core_clk``
     - 0.625
     - 0.625
   * - All ports, shift mode
     - ``core_clk`` at 10 ns
     - 4.0
     - 4.0

``retire_ready`` is given the same delay as the retire inputs because it returns along the same wire across the
core.

A budget counts from the clock as it reaches the block's registers, not from the clock port. The hand-off SDC
names the register that stands for that arrival with ``-reference_pin``, and the timer takes its arrival from the
netlist and the SPEF at each corner. It is the register nearest the mean arrival of its clock over both corners.

.. list-table:: Reference registers of the budgets
   :header-rows: 1

   * - Mode
     - Clock
     - Reference pin
     - Arrival at SS, FF (ps)
   * - ``func``
     - ``core_clk``
     - ``u_capture.filter_offset[173]$_DFFE_PP_/CLK``
     - 221.5, 139.7
   * - ``func``
     - ``axi_clk``
     - ``u_axi_regs.read_data[7]$_DFFE_PP_/CLK``
     - 218.3, 140.1
   * - ``shift``
     - ``core_clk``
     - ``u_capture.filter_offset[173]$_DFFE_PP_/CLK``
     - 221.5, 139.7

A timer that cannot take a reference pin can time the same budgets against the clock at ``clk``, with one file
per corner. Each input delay then grows by the reference pin's arrival at that corner, and each output delay
shrinks by it.

Hand-off views
--------------

``make views`` writes every file into ``build/flow/views/`` from the final layout, and ``make check-views`` reads
them as below, in timer sessions that run from a folder outside the repository with a clean environment and
with the sign-off installation hidden.

.. list-table::
   :header-rows: 1
   :widths: 16 28 22 34

   * - File
     - Use
     - Written for
     - Checked with
   * - ``frp.gds``
     - The layout, merged into the core's
     - All modes and corners
     - Sign-off's DRC and LVS in a whole run. ``make check-views`` does not read it.
   * - ``frp.lef``
     - Outline, pins and obstructions for the core's floorplan and routing
     - All
     - An empty floorplan with one instance of the block: every pin on its edge and layer, no pin and no
       obstruction on the notch or outside the outline
   * - ``frp_slow.lib``, ``frp_fast.lib``
     - Timing of the block at the core level
     - ``func`` at SS (0.63 V, 100 C) and at FF, one corner a session, without the clock port's driving cell
     - The timer: 236 inputs with setup and hold against ``clk``, 116 outputs with clock to output, and every
       other port explained below
   * - ``frp.v``
     - The routed netlist without taps and fill, for gate-level simulation, equivalence and flat timing
     - All
     - Links in the timer with the kit's Liberty and reads with no warning
   * - ``frp.spef``
     - Parasitics of the routed layout, for flat timing
     - Both corners (the kit has one set of extraction rules)
     - Reads with no warning. The worst paths read within 0.5 ps of sign-off's (see Known weaknesses).
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of each mode, standalone, with the reason for every exception in a comment
     - ``func`` and ``shift``
     - Read with the netlist, the kit's Liberty and the SPEF: no warning, no unconstrained endpoint and a worst
       slack within 0.9 ps of sign-off's on sign-off's parasitics in both modes. ``shift`` needs the kit's
       clock-gate condition removed (see Known weaknesses).
   * - ``macro_clock_arrivals.tsv``
     - Clock arrival at each of the 22 macro clock pins, for the core's clock tree and hold at the macros
     - ``func`` at SS and FF
     - The arrivals of the same pins in the timer session on the hand-off files, within 0.05 ps

The SDC is written by the layout tool from the mode's constraints on the final layout, with every object named
and every budget a number. Its exceptions are few. In ``func``, ``scan_en`` is held low by case analysis, the
AXI clock is a generated clock on the gate's output pin, the paths from the registered AXI reset into the AXI
domain have two core cycles (the register loads only at AXI edges), and the macros' cell delays carry a 10%
derate because their views are typical only. ``shift`` holds ``scan_en`` high and defines ``core_clk`` alone.
There are no false paths.

These ports of the timing models have no arc against ``clk``, for the reasons given:

.. list-table::
   :header-rows: 1

   * - Ports
     - Reason
   * - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_arprot[2:0]``, ``s_axi_awprot[2:0]``,
       ``s_axi_wdata[31:4]``, ``s_axi_wstrb[3:1]``
     - Unread, because AxPROT is ignored, address bits 1:0 are not decoded and every writable bit lies in bits 3:0
   * - ``s_axi_bresp[1:0]``, ``s_axi_rresp[1:0]``
     - Tied to 0, because every response is OKAY
   * - ``scan_en``
     - Held at 0 by case analysis in the functional constraints that the models are written from

Views that rest on the macros' typical-only timing views: the timing models (every arc through a macro), the SDC
(whose 10% derate stands for the missing corners), the macro clock arrivals (no internal clock delay) and every
slack figure through a macro. Those figures are estimates.

Known weaknesses
----------------

- In shift mode, a timer built on OpenSTA passes no rising edge through the AXI clock gate when its test enable
  is held high, because of the condition (``when``) on the gate's clock arc in the kit's sequential Liberty. The
  58 registers behind the gate then go untimed and 62 endpoints are unconstrained, and the worst shift setup
  at SS reads 182.8 ps better than sign-off's. Sign-off times the gate with that condition removed, and so must
  the integrator's timer, as ``make check-views`` does with run-time copies of that Liberty. With it removed,
  every endpoint is constrained and the slack is within 0.9 ps of sign-off's.
- ``frp.spef`` is the router's extraction, not sign-off's. The worst paths of this layout start at ports and
  read within 0.5 ps of sign-off's, but on the layout before it the worst setup path inside the block read its
  data path 15.2 ps slower and its clock about 3.5 ps earlier, for 75.2 ps of slack where sign-off gave 91.0 ps,
  and hold 1.0 ps better than sign-off's at FF. Such gaps lie within the clock uncertainties (38 ps setup, 8 ps
  hold), but a hold gap of that sign is optimistic.
- Hold slack is thin: +8.6 ps at FF in both modes, and +28.0 ps at SS.
- The fakeram Liberty views state no internal clock delay, so the skew and the macro clock arrivals count zero
  for the macros' own clock paths, and every timing figure through a macro rests on its typical-only view.
- The timing models are written from the functional constraints only, so no model describes shift mode.
- The kit's DRC deck runs on a sample of the die (116 of 576 windows of 10 um), so the GDS was checked only in
  those windows (run record *First whole sign-off*).
- Layout repair moves most logic to RVT: 70.9% of the 60,078 cells of the hand-off netlist, against 21.3% LVT
  and 7.8% SLVT. Every flop and clock buffer is LVT or SLVT.

1 GHz grade
-----------

The 1 GHz grade is a second layout of the block of release 1.1, built from synthesis on and signed off at a 1.0
ns core clock (run record *1 GHz grade: closure and sign-off*), and built again in release 1.7 with the close
filter's mend of release 1.6 and the core reset's mend (run records *Close filter mend on three levels* and *Core
reset mend on three levels*). Its function is release 1.1's with both mends. Its
outline and notch, the positions of all 399 signal pins, the macro positions, the bump grid it assumes and its
power grid are those of release 1.0, except that its core straps stop 1.5 um from the macros along their length,
and its abstract has the same pin shapes. ``make grade-views`` writes its views into
``build/1g/flow/views/`` with the same names as release 1.0's, and ``make grade-check-views`` read them as
described above: every port is constrained in both modes, and the worst slack at the views is +73.2 ps setup at
SS and +9.0 ps hold at FF in ``func`` and +5.7 ps hold at FF in ``shift``, against +74.4 ps, +8.5 ps and +4.5 ps
in sign-off. The differences below are all
that an integrator of the grade has to take into account.

Clocks
~~~~~~

``clk`` runs at 1 GHz and the AXI clock at 500 MHz. The cycle behaviour, the AXI phase rule and the resets are
those of *Interface and behaviour*. The tree is built anew, so the insertion delays differ:

.. list-table:: Insertion delay of the 1 GHz grade (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Mean
   * - ``core_clk``
     - SS
     - 210.1
     - 252.8
     - 220.5
   * - ``core_clk``
     - FF
     - 133.7
     - 169.8
     - 140.1
   * - ``axi_clk``
     - SS
     - 222.7
     - 224.1
     - 223.1
   * - ``axi_clk``
     - FF
     - 146.2
     - 147.7
     - 146.8

The 22 macro clock pins are reached between 218.9 and 246.2 ps at SS and between 138.7 and 164.2 ps at FF,
per pin in the grade's ``macro_clock_arrivals.tsv``.

Port budgets
~~~~~~~~~~~~

Each external delay keeps its share of the cycle, so the grade's budgets are 0.8 times those of the table above:

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay (ns)
     - Output delay (ns)
   * - ``fetch_*``
     - 0.400
     - 0.352
   * - ``retire_*``
     - 0.552
     - 0.552
   * - ``snoop_*``
     - 0.500
     - 0.500
   * - ``s_axi_*`` (against ``axi_clk``)
     - 1.000
     - 1.000
   * - ``axi_phase``, ``rst_*``, ``scan_*``
     - 0.500
     - 0.500
   * - All ports, shift mode
     - 4.0
     - 4.0

These are requirements on the 1 GHz core, not properties of the block. The retire stream in particular crosses
the core, and a wire does not shorten with the clock: the core must deliver ``retire_*`` within 552 ps of the
block's clock, against 690 ps at 800 MHz. The worst ``retire_valid`` path of the grade's layout of release 1.2
had +42.4 ps on the router's parasitics, so with 690 ps it would have missed by about 96 ps (finding G2 in *Design
review*). The layout of release 1.7 was not timed with 690 ps.

The budgets count from the same kind of reference registers as above, chosen anew for the grade's tree:

.. list-table:: Reference registers of the grade's budgets
   :header-rows: 1

   * - Mode
     - Clock
     - Reference pin
     - Arrival at SS, FF (ps)
   * - ``func``
     - ``core_clk``
     - ``u_btb_update.queue_pc[74]$_DFFE_PP_/CLK``
     - 220.4, 140.2
   * - ``func``
     - ``axi_clk``
     - ``u_axi_regs.counter_clear$_DFF_P_/CLK``
     - 223.0, 146.8
   * - ``shift``
     - ``core_clk``
     - ``u_btb_update.queue_pc[74]$_DFFE_PP_/CLK``
     - 220.4, 140.2

Power
~~~~~

The grade draws 113.5 mW over the workload at 1 GHz, against 91.2 mW for release 1.0 at 800 MHz, for about the
same energy per workload. Its own drop is 1.30% on VDD and 1.90% on VSS with the specification's macro power
scaled to 1 GHz, so the levels above it have 0.70 points left on VDD and only 0.10 points on VSS of the 2% per
rail. The VSS drop is highest along the south edge, below the lowest VSS bump row.

Weaknesses of the grade
~~~~~~~~~~~~~~~~~~~~~~~

- The VSS margin of 0.10 points leaves the chip's grid almost nothing on that rail.
- Hold slack at FF is +8.5 ps in ``func`` and +4.5 ps in ``shift``, the latter on the input path from
  ``s_axi_wstrb[0]`` to ``u_axi_regs.held_strobe``, which shift mode times against the core clock.
- The grade uses more LVT and SLVT than release 1.1: 26.8% LVT, 60.2% RVT and 13.0% SLVT of 61,133 cells.
- The weaknesses listed above for release 1.0 apply to the grade as well.

Gated block (release 1.3)
-------------------------

Release 1.3 is the 800 MHz block of release 1.1 with clock gates on its register banks, built anew from synthesis
on and signed off at the same limits, with a power goal of its own (run record *Gated block: closure and
sign-off*). Its function, ports, pin positions, outline and notch, macro positions, power grid and constraints
are those of release 1.1, and its abstract has the same pin shapes. ``make cg-views`` writes its views into
``build/cg/flow/views/`` with the same names as release 1.0's, and ``make cg-check-views`` read them as
described above: every port is constrained in both modes, and the worst slack at the views is +57.1 ps setup at
SS and +7.9 ps hold at FF in ``func``, against +59.7 ps and +8.2 ps in sign-off. The differences below are all
that an integrator of release 1.3 has to take into account.

Clocks
~~~~~~

The block holds 110 clock gates, ``ICG*`` cells of the kit: the AXI divider's and one for each of 109 register
banks, 5 of them behind the divider. Every gate's test enable is ``scan_en``, so shift clocks every flop, and
``scan_en`` must be low in functional operation, as the functional constraints hold it. The Liberty condition
on the gate's clock arc described under *Known weaknesses* now touches all 110 gates in shift mode, and an
integrator's timer must remove it for all of them. The tree is built anew and a gate adds a level, so the
insertion delays are longer than release 1.1's:

.. list-table:: Insertion delay of release 1.3 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Mean
   * - ``core_clk``
     - SS
     - 262.4
     - 319.5
     - 276.1
   * - ``core_clk``
     - FF
     - 162.2
     - 199.5
     - 170.7
   * - ``axi_clk``
     - SS
     - 273.9
     - 283.5
     - 279.8
   * - ``axi_clk``
     - FF
     - 171.1
     - 175.9
     - 174.2

The 22 macro clock pins are reached between 271.7 and 319.5 ps at SS and between 168.1 and 199.5 ps at FF, per
pin in the block's ``macro_clock_arrivals.tsv``. The port budgets are those of release 1.0. The hand-off SDC
counts them from ``u_replay_buffer.entry_pc[6]$_DFF_P_/CLK`` in ``func`` and ``u_btb.port_data[13]$_DFF_P_/CLK``
in ``shift``.

Timing and power
~~~~~~~~~~~~~~~~

Setup at SS is +59.7 ps, against +149.6 ps in release 1.1, worst on the path from ``retire_valid`` into the snoop
table. Hold at FF is +8.2 ps in ``func`` and +6.8 ps in ``shift``, so a flat run at the core level may read a few
picoseconds less, as for release 1.0. The block draws 82.44 mW over the workload, against 91.15 mW for release
1.1, of which 76.50 mW are the macros, an estimate. The drop is 0.92% on VDD and 1.49% on VSS with the
specification's macro power, so the levels above it have 1.08 and 0.51 points left of the 2% per rail. The
macro clocks are not gated. The 1 GHz grade of release 1.2 is not gated.

Block with spare cells (release 1.4)
------------------------------------

Release 1.4 is the gated block of release 1.3 built anew with spare cells, and a metal-only change on it (run
records *Block with spare cells: closure and sign-off* and *Metal-only change on the block with spare cells*).
Its function is release 1.3's with the change of release 1.4 (*Interface and behaviour*); its ports, pin
positions, outline and notch, macro positions, power grid and constraints are release 1.3's, and its abstract has
the same pin shapes. ``make eco2-views`` writes the views of the changed block into ``build/eco2/flow/views/``
with the same names as release 1.0's, and ``make sp-views`` those of the block before the change. The
differences below are all that an integrator of release 1.4 has to take into account.

- Spare cells: 118 islands of twelve cells each (inverters, a buffer, NAND2, NOR2, AOI21, OAI21, XOR2, a hold
  cell and a scan flop) stand among the logic, 2.8% of the placed cells. Their inputs are tied low and their
  outputs are open; the block draws 0.05 mW more than release 1.3. Four of them carry release 1.4's change,
  six the close filter's mend of release 1.6 and two the core reset's mend of release 1.7 (run records *Close
  filter mend on three levels* and *Core reset mend on three levels*).
- Clocks: the block holds 125 clock gates, release 1.3's 110 and 15 spare clock gates, whose test enable is
  ``scan_en`` like every other gate's. The Liberty condition on the gate's clock arc (*Known weaknesses*) now
  touches all 125 in shift mode. The spare flops are on the scan chains, 572 or 573 flops a chain, and are cleared
  in every reset. The tree is built anew: ``core_clk`` reaches its flops and macro clock pins between 238.4 and
  284.0 ps at SS and between 144.5 and 176.4 ps at FF, ``axi_clk`` between 243.8 and 257.0 ps and between 153.3
  and 164.1 ps; the macro clock pins, per pin in ``macro_clock_arrivals.tsv``, between 256.7 and 284.0 ps at SS
  and between 160.3 and 176.4 ps at FF.
- Timing and power: setup at SS is +58.6 ps on the change's own path (+96.5 ps before it), hold at FF +8.7 ps in
  ``shift`` and +9.4 ps in ``func``. The block draws 82.49 mW over the workload, of which 76.50 mW are the macros,
  an estimate. The drop is 0.91% on VDD and 1.48% on VSS.
- Views: their SPEF is the router's extraction. On the changed block the views read +30.5 ps of setup at SS
  against sign-off's +58.6 ps, on the change's path across the block, and hold within 0.8 ps. In shift mode its
  hand-off SDC counts the budgets from ``u_retire_queue.buffer[72]`` and sign-off, by the same rule on its own
  extraction, from ``u_retire_queue.buffer[192]``; with sign-off's parasitics the two read the worst shift setup
  at SS within 0.1 ps. On the block
  before the change, 10.5 ps less setup and within 0.4 ps in hold. The router's extractor reads 7.4% more wire
  capacitance than sign-off's from the same rules, because it models a wider surrounding of each wire (run
  record *Derivative: closure and sign-off*). An integrator who times the block flat with sign-off's parasitics
  sees sign-off's figures.
- A later metal-only change rewires spares on M1 to M5 and V1 to V4 and leaves V5 to M9, the clock trunks and the
  power grid as they are; the block's pins, outline and abstract stay the same.

Derivative with two slot macros (release 1.5)
---------------------------------------------

Release 1.5 is a derivative for a later chip, level ``frp_m14``. It is release 1.4's changed block built anew with
its footprint slots in two ``fakeram7_256x256`` macros, 14 macros in all, in a smaller L (run records *Derivative:
first synthesis, outline and first layout* and *Derivative: closure and sign-off*), built again in release 1.7 with
the close filter's mend of release 1.6 and the core reset's mend (run records *Close filter mend on three levels*
and *Core reset mend on three levels*). Its function, ports, constraints, pin edges and grid rules are those of
release 1.4's change, and every port behaves cycle by cycle as in that change with both mends. ``make m14-views`` writes its views into ``build/m14/flow/views/``. The differences below are all
that an integrator of the derivative has to take into account.

Outline, notch and pins
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 0 to 199.26 in x and y (39,705 um2)
   * - Notch
     - x 0 to 78.03, y 121.23 to 199.26, the same 78.03 um square as in releases 1.0 to 1.4
   * - Area of the L
     - 33,616 um2
   * - Legs
     - south leg 121.23 um high at full width, east leg 121.23 um wide at full height

The notch keeps its side, so it is no longer a third of the box. A core floorplan that placed the 20-macro block
with the notch's corner at a given point places the derivative with the notch in the same place. The box then
shrinks by 34.83 um on its east and south sides. The LEF abstract is the bounding box with its obstructions cut
to the L, as before.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - ``clk``
     - West
     - M4
     - 1
     - y = 99.61
   * - ``fetch_*``
     - West
     - M4
     - 109
     - y 86.22 to 119.10, around ``clk``
   * - ``retire_*``
     - South
     - M5
     - 103
     - x 141.80 to 182.94
   * - ``rst_axi_n``, ``rst_core_n``
     - South
     - M5
     - 2
     - x 183.32, 183.76
   * - ``scan_*``
     - South
     - M5
     - 33
     - x 184.14 to 197.05
   * - ``s_axi_*``, ``axi_phase``
     - East
     - M4
     - 113
     - y 2.36 to 84.88
   * - ``snoop_*``
     - East
     - M4
     - 38
     - y 85.64 to 112.86

The west pins fit between the BTB macros and the notch, 33 um, so the fetch pins stand 0.30 um apart on
average. The block's supply pins are on M7 at the south edge, as before.

Clocks, timing and power
~~~~~~~~~~~~~~~~~~~~~~~~

- Clocks: 16 macro clock pins, reached between 247.9 and 267.7 ps at SS and between 153.4 and 165.8 ps at FF
  (``macro_clock_arrivals.tsv``). ``core_clk`` reaches its flops and macro pins between 228.9 and 267.7 ps at
  SS, and ``axi_clk`` between 232.8 and 244.1 ps. The block holds 125 clock gates, with 86 spare islands and 15
  spare clock gates.
- Timing: setup at SS is +123.0 ps and hold at FF +9.5 ps in both modes.
- Power: 62.37 mW over the workload, of which 56.80 mW are the macros. The fakeram views give a 64x256 and a
  256x256 macro the same energy per clock edge and the same access time, so most of the saving against release
  1.4 comes from having six fewer macros in the views, not from a measured property of the larger SRAMs. A real
  256x256 SRAM costs more per access, and the macro power is an estimate.
- Drop: 0.97% on VDD and 1.46% on VSS with 3.0 mW for each 256x256 macro, which leaves the levels above 1.03
  and 0.54 points of the 2% per rail.

Views
~~~~~

The derivative hands off one SPEF a corner, ``frp_slow.spef`` and ``frp_fast.spef``, in place of ``frp.spef``.
They are extracted from the kit's rules with one layer of surroundings each way, which reads within 0.3 ps of
sign-off's setup in ``func`` and 0.4 ps of its hold at both corners, and the Liberty timing models and the macro clock
arrivals are written from them. The slow model goes with ``frp_slow.spef`` and the fast model with
``frp_fast.spef``. The other files keep release 1.0's names.
