Integration notes
=================

Lenticular-FRP is delivered as a hard block for the front end of each core. It sits in the L-shaped space south
and east of the instruction TLB and L1-I tags, with its fetch port facing the fetch unit on the west, its retire
port facing the back end on the south, and its snoop and control ports facing the L2 on the east. Its behaviour
at the ports is specified in *Interface and behaviour*.

Clocks and the AXI phase
------------------------

The block takes one clock, the core clock on ``clk`` at 800 MHz. The 400 MHz AXI clock is made inside the block
by a clock gate that passes one core edge in two, so there is no clock-domain crossing at the boundary and no
AXI clock input. The AXI master must run on the core clock and sample and drive the ``s_axi_*`` ports only at the
edges that end a cycle in which ``axi_phase`` was high. ``axi_phase`` is a registered output and marks the AXI
edges in and out of reset.

In the block's constraints the AXI ports are timed against ``axi_clk``, the generated clock on the gate's output,
with 1.25 ns of the 2.5 ns AXI cycle outside the block.

Reset sequence
--------------

``rst_core_n`` and ``rst_axi_n`` are synchronous, active low and timed against ``clk``. They come from the
core's reset controller and may be asserted and released in either order. ``rst_axi_n`` is sampled only at AXI
edges, so a pulse shorter than two core cycles can be missed. After the core reset is released the block clears
its tag and BTB macros for 256 cycles, and ``fetch_ready`` stays low until that ends. The retire and snoop ports
accept transfers from the first cycle after the reset.

At power-up in four-state simulation, both reset inputs must be high for at least two core cycles before the
first joint reset. The first cycle of the joint reset is then recognised and gives the AXI clock divider a known
phase. In silicon the divider may start in either phase.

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

Pins and the notch
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, below the notch
     - ``clk`` at about half the height of the bounding box, with ``fetch_*`` around it
   * - South
     - ``retire_*`` near the centre, ``rst_core_n``, ``rst_axi_n`` and ``scan_*``
   * - East, south of the footprint macros
     - ``snoop_*``, ``s_axi_*`` and ``axi_phase``

The north edge and the two edges of the notch carry no pins. The notch is a third of the box's width and height
at its north-west corner, and it stays free for the instruction TLB and L1-I tags, which keep the place that the
core floorplan gives them.

Routing layers and power
------------------------

Signals use M1 to M7, and the LEF abstract blocks those layers over the whole L. M8 and M9 carry the
power mesh and nothing else, so no chip signal crosses the block. The mesh is fed from the core's bumps
(16 um pads on a 50 um grid for each rail, with the VDD and VSS grids 25 um apart), and its M9 straps are laid
under the pad columns. The position of the bump grid over the block must therefore be fixed before the block's
power grid is final.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Use
   * - Routed GDS
     - ``frp.gds``
     - The layout, merged into the core's
   * - LEF abstract
     - ``frp.lef``
     - The outline, pins and blockages for the core's floorplan and routing
   * - Liberty
     - ``frp_slow.lib``, ``frp_fast.lib``
     - Timing at the slow and the fast corner, each written in a session of its own
   * - Netlist
     - ``frp.v``
     - The routed netlist, for gate-level simulation, equivalence and timing
   * - SPEF
     - ``frp.spef``
     - Extracted parasitics of the routed layout, for flat timing
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - Constraints for each mode, with a comment giving the reason for each exception
   * - Clock arrivals
     - ``macro_clock_arrivals.tsv``
     - The clock arrival at each of the 22 macro clock pins at each corner

``make views`` writes every file into ``build/flow/views/`` from the final layout, and ``make signoff`` builds them
before the whole sign-off run.

The SDC has few exceptions. In the functional mode ``scan_en`` is held low by case analysis, the AXI clock is a
generated clock on the gate's output pin, and the macros' delays carry a 10% derate because their views are
typical only. The shift mode holds ``scan_en`` high and defines ``core_clk`` alone. There are no false paths and
no multicycle paths.
