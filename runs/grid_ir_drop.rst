Grid: static IR drop
====================

The second whole sign-off missed the specification's 2% on both rails, worst at the retire-queue macro
``u_retire_queue.u_high`` on the south edge (9.26% on VSS, 3.60% on VDD). The outline was frozen at the same
time (``OUTLINE_SIDE`` = 234.09 um, the side that 52% utilization gave), so the whole flow was rebuilt with
the new grid.

Cause
-----

Two faults of the grid added up at the queue macros:

- Each queue macro reached the grid through one 0.12 um VSS strap of the macro grid on M5, which met two M6
  straps. No VSS strap of the core grid's M7 (21.6 um pitch) crosses either queue macro, so their 5 mW each
  (the view's power and the specification's 0.6 mW) also ran sideways along M6 to the next M7 strap. The
  macro pins dropped 29 mV more than the cells beside them.
- The lowest VSS bump row lies at y = 37.5 um, and the lowest VSS M8 strap lay at y = 12.5 um. The cells and
  macros along the south edge drew their VSS current 25 to 37 um along 1.6 um M9 straps, while the VDD bumps at
  y = 12.5 um lay over them. The cells between the queue macros dropped 35.8 mV on VSS.

The BTB macros in the south-west corner had the same two faults at lower power and dropped 30 mV on VSS.

Fix
---

Three changes were tried, each first estimated on the placed database with sign-off's layer resistances,
instance powers and feed points. The estimate gave 3.57% and 9.20% on the layout that sign-off had read as
3.60% and 9.26%.

#. A macro grid of M5, M6 and M7 straps at 1.08, 2.16 and 4.32 um pitch over every macro, with vias up to M8.
   This took the queue macros from 64 to 22 mV, but left the south edge at 3.3% on VSS.
#. M8 straps at 5 um pitch and 1.5 um wide in place of 10 um and 1.6 um, so that the lowest VSS M8 strap lies
   at y = 5 um, and M9 straps 2.0 um wide, the deck's largest width, at the same places as before. The feed
   points did not move. Together with the first change this gave 0.74% and 1.45%.
#. The dense macro grid over the slot macros took the tracks at their pin edges and overflowed 71 gcell edges
   in the slot channel (against 3 before). The slot macros draw the least power for their area and keep the
   M5 straps alone. A lighter grid over the BTB as well (M5, M6 and M7 at twice the pitch) estimated 1.66%
   on VSS and stopped at global route 49 ps short of setup, so the BTB keeps the dense grid.

Moving the M9 straps to a 5 um pitch as well estimated 0.99% on VSS, but it puts more straps, and so more feed
points, under each pad, and it was not taken. The cell rails on M1 and M2 were left as they were, since the
drop met the limit without a change there. Cells right under a VSS bump now drop about 4.5 mV, against 8 mV
before.

Estimates on the placed database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
     - Worst on VSS
   * - As built
     - 3.57
     - 9.20
     - queue macro, 64.4 mV
   * - Dense macro grid on every macro
     - 1.69
     - 3.29
     - BTB bank 0, 23.0 mV
   * - Also M8 at 5 um pitch
     - 0.79
     - 1.62
     - queue macro, 11.3 mV
   * - Also M9 2.0 um wide
     - 0.74
     - 1.45
     - queue macro, 10.1 mV
   * - Dense on queue and tags, lighter on BTB, slots as built
     - 0.87
     - 1.66
     - BTB bank 0, 11.6 mV
   * - Dense on queue, tags and BTB, slots as built
     - 0.87
     - 1.45
     - queue macro, 10.2 mV

The estimates leave out the clock tree and the hold buffers, which were not yet placed. Sign-off's worst
points on the routed layout are now a clock buffer on VDD and the queue's macro clock buffer on VSS.

Sign-off
--------

``signoff run signoff/frp.toml --only power,ir --out build/signoff/ir1`` on the routed layout, and a second
partial run of slack, electrical, corners and clocks, which all passed:

::

   PASS  power        3 of 3 items passed, 367 s
   drop/VDD: 1.227 % (at most 2), 8.59 mV at clkbuf_4_12__f_clk (150.984, 177.93)
   drop/VSS: 1.5147 % (at most 2), 10.6 mV at macro_clock_buffer_1 (119.988, 25.92)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop VDD / VSS (%)
     - 3.60 / 9.26
     - 1.23 / 1.51
   * - Queue macro ``u_high``, VDD / VSS (mV)
     - 25.2 / 64.8
     - 3.7 / 10.3
   * - Median cell, VDD / VSS (mV)
     - 6.8 / 7.3
     - 2.9 / 3.9
   * - Power (mW)
     - 90.9
     - 91.1
   * - Setup slack, func at SS (ps)
     - 82.9
     - 78.4
   * - Hold slack, func and shift at FF (ps)
     - 8.9
     - 4.1
   * - Global route overflow (gcell edges)
     - 3
     - 1
   * - Router violations
     - 0
     - 0
   * - Cell area (um2)
     - 7,370
     - 7,434

The whole sign-off then ran with the record, ``signoff run signoff/frp.toml --out build/signoff/full --record``,
in 21 minutes. It gave the same drop and slack and ended:

::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The pending list is empty. The project's own checks (``make own-checks`` on the final layout) also passed,
with a core clock skew of 40.7 ps at the slow corner and 32.0 ps at the fast corner, insertion delays of
251.3 ps (core clock) and 229.4 ps (AXI clock), hold cells at 1.71% of cell area, SLVT at 1.5% of cells, and
the scan shift and four-state simulations passing.

Hold at FF is 4.1 ps, on the shift-mode path from ``s_axi_wdata[3]`` to ``u_axi_regs.held_data[3]``, and
5.8 ps in func, on the slot write data into ``u_fp_store.g_slot[7]``. It stays positive, with less in hand than
before the change.

Not checked
-----------

The drop still rests on the macros' typical-only views and the specification's macro powers, so it is an
estimate. Current density is not judged, since the kit states no limit. The drc deck ran on 116 of the die's
576 windows, so the new M8 and M9 widths and the vias of the dense macro grid were checked only there.
