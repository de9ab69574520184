First synthesis and placement
=============================

The complete RTL was synthesized at the slow corner with the real clock and taken through floorplan, macros,
pins, taps, grid, scan flops and placement. ``REPLAY_ENTRIES`` was 24, and trial builds at 16 and 32
entries set the parameter's choice.

Size
----

.. list-table::
   :header-rows: 1

   * - ``REPLAY_ENTRIES``
     - Cells after synthesis
     - Registers
     - Cells placed
     - Cell area placed (um2)
     - Box side (um)
   * - 16
     - 36,407
     - 7,368
     -
     -
     -
   * - 24
     - 40,970
     - 8,184
     - 48,525
     - 6,279
     - 230.04
   * - 32
     - 49,314
     - 9,000
     - 57,552
     - 7,195
     - 234.09

Placed cells exclude taps and end caps and include port, repair and scan-enable buffers. Synthesis used
LVT for 92.8% of the cells and SLVT for the rest. Repair moves logic with slack to RVT, which leaves 26.1%
LVT, 69.0% RVT and 4.8% SLVT at 24 entries.

While the scan flops were free to change Vt as well, repair moved 8,025 of the 8,184 to RVT. The flow now
keeps the scan flops off RVT, so every flop is LVT or SLVT as planned.

Timing
------

Setup at the slow corner with ideal clocks, scan flops, the clock gate, 5% OCV, 10% on the macros and
38 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - ``REPLAY_ENTRIES``
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - 24
     - 100.7
     - 0
     - 0.0997
   * - 32
     - 71.9
     - 0
     - 0.0996

At 24 entries the worst paths run in the footprint store from ``u_fp_store.held_slots`` and
``u_fp_store.read_slots`` to ``u_fp_store.slot_wdata``, the merge of a close into the stored slot word,
through 22 to 27 gates. The replay-buffer search from ``u_replay_buffer.search_copy[31]`` to
``u_replay_buffer.candidate_target[12]`` follows at 116.9 ps with 21 gates. At 32 entries the same store
paths are worst, from ``u_fp_store.read_slots[253]`` at 71.9 ps with 23 to 24 gates.

::

   Startpoint: u_fp_store.held_slots[24]$_DFFE_PP_
   Endpoint: u_fp_store.slot_wdata[18]$_DFFE_PP_
         100.7   slack (MET)

Placed slack moved between 42 and 101 ps at 24 entries over three runs that differed only in which cells
repair could use, so it shows margin and not a precise figure. The clock tree's skew and the routed wires
will take part of it.

Checks
------

The floorplan check passed: utilization 51.9% of the L at the floorplan, nothing in the notch, pins on their
edges, 16 chains of 511 to 512 flops. The placed netlist is proved equal to the RTL, and the early sign-off
run on the placed DEF gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions
passing.

Not checked: hold, which means nothing before the clock tree, clock latencies and skew, routing and
congestion beyond the placer's overflow, and IR drop. Figures through the macros rest on their typical-only
timing views and are estimates.
