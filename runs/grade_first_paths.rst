1 GHz grade: first placed paths
===============================

The 1.1 RTL (the sources with the replay-threshold patches) was synthesized at 1.0 ns with the grade's
constraints and taken through floorplan, macros, pins, taps, grid, scan flops and placement with the flow of
release 1.0 unchanged. Timing is at SS with ideal clocks, scan flops, the AXI clock gate, 5% OCV, 10% on the
macros and 38 ps of uncertainty. ``make grade-first-paths`` places the scan database as the placement stage
does and reports the worst path of every failing endpoint before timing repair, and ``scripts/sort_paths.py``
gives each one cause: port budget, macro access, wire and detour (wire and buffers over 35% of the data delay),
logic depth (short by more than 15% of the gate delay) or Vt (the rest).

Synthesis gave 50,083 cells, 9,035 of them registers, and estimated the clock missed by 16 ps. It used SLVT on
5,227 cells, against 3,276 at 1.25 ns.

.. code-block:: text

   core clock 1000 ps; 382 failing endpoints; worst slack -162.6 ps

   cause             paths  worst ps  core_clk  axi_clk  gates  wire %  RVT %  dist um
   port budget           0
   macro access         36    -162.6        36        0    2.0    30.3  100.0    146.7
   wire and detour     108    -150.8       108        0    6.9    44.4   37.3     92.2
   logic depth          18    -152.8        18        0   13.2    27.6   12.8     70.5
   Vt                  220    -112.0       220        0   10.1    30.8   26.9    126.3

The RVT cells on these paths are the placer's own resizing. Timing-driven global placement sizes weak
buffers onto long nets, which timing repair then replaces.

Findings
--------

- No port path fails, and every failing endpoint is on ``core_clk``.
- Macro access is the slot read: a slot macro's output across the 14 um slot channel into the read registers,
  150 to 160 um away, with 240 ps of macro clock to output and about 270 ps of unrepaired buffers.
- Wire and detour is the slot-select fan-out into the same read multiplexer, 70 to 135 um, where buffers carry
  35 to 45% of the delay.
- Logic depth and Vt are two cones. The slot-write merge runs from the held slots into the slot write data
  (15 to 18 gates), and the replay insert from the pair counter into the insert target (17 to 18 gates).
- The replay corner crossing, which the plan kept two spare cycles for, does not appear among the failing
  endpoints.

After timing repair (``make grade-paths-7_place``) nothing fails. The placed database has +47.5 ps at SS,
7,335 um2 of cells and 58,309 placed cells, with 18,764 LVT, 34,135 RVT and 5,410 SLVT cells. Its worst paths:

.. code-block:: text

   cause             paths  worst ps  core_clk  axi_clk  gates  wire %  RVT %  dist um
   port budget         241      72.0       146       95    4.7    42.1   24.9    101.9
   wire and detour     401      67.5       340       61    9.1    43.6   17.7     75.9
   Vt                  515      47.5       514        1   17.4    21.3    5.1     76.2

     47.5 ps  read_slots[219] -> slot_wdata[108]            18 gates, L/R/SL 4/0/20
     55.2 ps  u_replay.pair[1] -> insert_target[61]         15 gates
     67.5 ps  replay buffer entry_pc -> candidate_target     14 gates
     72.0 ps  fetch_req_valid -> u_replay_buffer.held[8]     9 gates

With nothing failing, the cause column of this table sorts the 1,000 worst endpoints and is only a guide.

Conclusion
----------

Placed timing is within 5% of the period with the flow of release 1.0, so the grade keeps the floorplan, the
pins, the macro arrangement, the grid and the RTL. The three stages that the plan named at 800 MHz (slot-write
merge, replay insert, replay-buffer search) remain the worst, and the Vt plan puts SLVT on them.
