First whole sign-off
====================

The whole sign-off ran on the routed, filled and streamed layout, both modes and every corner, with
``signoff run signoff/frp.toml --out build/signoff/full``. It took 18 minutes.

Runs
----

The first whole run compared a netlist synthesized before the change that keeps a drained entry searchable
until its BTB write lands with the RTL after it. It failed ``rtl`` (25 registers whose next states differ, and
54 RTL registers without a partner in ``u_replay_buffer``) and ``gatesim`` (``test=review`` on the synthesized
and the final netlist alike). Both were the stale netlist, not the layout. It also failed ``structure``,
because the constant AXI response outputs and the 41 unread AXI inputs had no ``[[allow]]`` entry yet. The flow
was run again from synthesis, and the second whole run gave:

::

   FAIL  electrical   11 of 13 items passed, 360 s
           fail slew/func/SS: 5 pins over; worst rebuffer340/A 0.3421 ns (at most 0.32), rebuffer338/A 0.3403 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 650 s
           fail drop/VDD: 3.5974 % (at most 2), 25.2 mV at u_retire_queue.u_high.u_macro (113.06, 13.92)
           fail drop/VSS: 9.2554 % (at most 2), 64.8 mV at u_retire_queue.u_high.u_macro (113.06, 13.92)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for frp: run once with --record, and commit it
   SIGNOFF FAIL frp (not signed off): 27 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels

Lock, size, design, structure, bench, coverage, mutants, crossings, equivalence, rtl, gatesim, placement,
macros, grid, routing, drc, lvs, parasitics, slack, corners, clocks, power, sdc, constrained, exceptions,
goals and faults passed.

Slew on the scan enable tree
----------------------------

The five pins over the slew limit lie on the buffer tree of ``scan_en`` in the footprint slot channel, where an
``INVx1`` drives 22 fF, 17 fF of it wire, to loads up to 40 um away. ``scan_en`` is held by case analysis in both
modes, so the flow's timer saw a slew of 37 ps there, and setup repair had shrunk the cells of the tree because
they carry no timing. The route stage now repairs limits with the case ports named and 10% in hand before
setup and hold repair, and the ECO stage counts slew and load misses with ``scan_en`` free. On the rebuilt
layout the ECO stage found five misses left after detailed routing, added two buffers there and seven hold
buffers at ends it judged too narrow, routed 18 nets again and passed the design-rule check. The electrical
check then passed. The change cost setup slack: the route stage's own extraction gives 55.5 ps against 88.4 ps
before it, and sign-off reads 82.9 ps against 106.1 ps.

Static IR drop
--------------

Both rails miss the specification's 2%, worst at the retire-queue macros on the south edge. Standard cells
between the two queue macros drop 35.8 mV on VSS (5.1%), and the macro pins 29 mV more. The median cell drops
7 mV on VSS and 6 mV on VDD. Two causes are seen in the layout:

- The VSS bumps nearest the south edge stand at y = 37.5 um, so the cells along that edge draw VSS current up
  25 to 37 um of M9 strap, while the VDD bumps at y = 12.5 um lie over them.
- Each queue macro (8.36 um wide) reaches the grid through one 0.12 um VSS strap of the macro grid on M5, which
  meets only two M6 straps, because the third lies above the macro's top.

Both lie in the power grid stage, which this run did not change. The drop stays in the pending list with these
figures.

Results
-------

Figures of the second whole run, and of the partial run on the layout after the slew fix:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second whole run
     - After the slew fix
   * - Setup slack, func at SS (ps)
     - 106.1
     - 82.9
   * - Hold slack, func and shift at FF (ps)
     - 8.3
     - 8.9
   * - Clock latency, mean at SS (ps)
     - 229.2
     - 228.6
   * - Clock skew (ps)
     - 43.5
     - 40.4
   * - Port skew (ps)
     - 12.2
     - PORT_40.4
   * - Pins over the slew limit
     - 5
     - 0
   * - IR drop VDD / VSS (%)
     - 3.60 / 9.26
     - not run
   * - Router violations
     - 0
     - 0
   * - Power (mW)
     - 90.9
     - not run
   * - Placed cells
     - 59,705
     - 59,598
   * - Cell area (um2)
     - 7,389
     - 7,370

Own checks
----------

``make own-checks`` on the final layout and netlist passed every check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Core clock skew at flops and macro pins, slow and fast (ps)
     - 43.2 and 26.1
     - 80
   * - AXI clock skew, slow and fast (ps)
     - 2.7 and 4.1
     - 80
   * - Insertion delay at the slow corner, core and AXI clock (ps)
     - 256.9 and 224.4
     - 350 and 420
   * - Hold cells (% of cell area)
     - 1.43
     - under 10
   * - SLVT cells (% of cells)
     - 4.6
     - 35
   * - Utilization over the L (%)
     - 54.7
     -
   * - Scan shift through 16 chains of 564 to 565 flops
     - passes
     -
   * - Four-state simulation of RTL, synthesized and final netlist
     - passes
     -

The macros' Liberty states no internal clock delay, so the skew counts none.

Not checked
-----------

Two partial runs checked the layout after the slew fix: slack, electrical and clocks, then placement,
routing, drc and lvs, which all passed. Power, ir and the checks of the design and its netlists were not run
again on that layout. Timing and power through the macros rest on their typical-only views and are
estimates, and the drc deck ran on 116 of the die's 576 windows.
