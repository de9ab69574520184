Reset phase change: rebuild and closure
=======================================

The clocking unit was changed after RTL freeze so that the AXI clock divider has a known phase after a joint
reset asserted from power-up (finding R1 of the design review). The AXI clock now stops during a joint reset,
and the registered AXI reset became a core-clock register that loads only at AXI edges. Synthesis gave 49,589
cells by sign-off's count (49,573 before). The outline stayed at 234.09 um. The whole flow was rebuilt from synthesis, and the first
rebuild stopped at global route.

Global route
------------

The route stage stops when setup misses by more than 25 ps at the slow corner after its repair. The first
rebuild stopped at -73.7 ps. The worst path ran from the footprint read register ``u_fp_store.read_slots`` to
the slot write data ``u_fp_store.slot_wdata``, through the merge that adds a close's new offsets to free
slots. It runs along the channel between the two columns of slot macros, from y = 102 um to y = 196 um. The
timer's account of the worst path on the first global route:

.. code-block:: text

   slack   logic  buffer  wire   best_wire  distance  length  detour
   -198.8  582.7  173.9   542.4  23.1       73.05     197.89  2.709

Wire took 542 ps where the best wires would take 23 ps, because the path's nets ran through the crowded channel
on detours of up to 2.7 times their distance. The placement estimate had shown +35.7 ps at the clock tree.

Two faults of the route stage's repair added up:

#. The setup repair reached +24.9 ps but was taken back whole because it cost hold slack at slot macro inputs
   that already missed hold by 4.9 ps. Hold is now repaired before setup as well as after. With that alone the
   stage stopped at -57.2 ps.
#. The repair works on an incremental route, and the stage then routes the repaired netlist again in full to
   clear the overflow that the incremental route leaves. The full route put the repaired merge nets back onto
   detours. A scratch run of the stage showed it: -198.8 ps on the first route, +33.1 ps after the repair,
   -44.0 ps after the full route, and +58.5 ps after a second, incremental repair on the full route's
   estimates, with 3 gcell edges over the reserve. The stage now makes that second repair.

Port buffers
------------

With the route stage changed the layout routed clean at +67.4 ps, and sign-off's electrical check then failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_araddr[2], snoop_valid

The setup repair at placement had rebuilt logic cones around two port buffers, so ``snoop_valid`` drove an
``AND2`` and ``s_axi_araddr[2]`` a ``NAND2`` directly. The placement stage now marks each port's net and buffer
as kept once they are inserted. The rebuild from placement ended with more setup margin (+149 ps against +67
ps), with 7.8% SLVT cells against 1.8%. Which change in the repairs gave that margin was not traced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Global route, repaired (ps)
     - Final, flow (ps)
     - Hold, flow, fast (ps)
     - Overflow
     - Sign-off
   * - Rebuild, route stage as frozen
     - -73.7
     -
     -
     - 9
     - not run
   * - Hold repaired first
     - -57.2
     -
     -
     - 8
     - not run
   * - Second repair on the full route
     - +46.8
     - +67.4
     - +8.5
     - 6
     - slack passed, electrical failed (port buffers)
   * - Port nets and buffers kept
     - +132.8
     - +149.0
     - +6.9
     - 22
     - slack +149.4 ps setup (SS), +8.6 ps hold (FF); electrical passed

The overflow is the count of gcell edges over the routing reserve after the last global route. Detailed
routing ended with no violation in the last two runs.

Whole sign-off
--------------

The first whole sign-off of the last layout passed every check but one. The planted fault that breaks the
proof's rule could not be built, because its ``sed`` expression held a quote that ended the shell's string::

   ERROR faults       7 of 8 items passed
         error axi_reset_loaded_every_edge: the fault's build failed, which is no catch

The expression was rewritten without the quote, the faults alone passed (8 of 8), and the whole sign-off was
run again with the record on the same layout::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       8 of 8 items passed
   figures: synth_cells=49589 die_area_um2=54798 cell_area_um2=7480.3 power_mw=91.152
     setup_slack_ns=0.14943 hold_slack_ns=0.008615 exceptions=4 excepted_endpoints=190 multicycles=3
   SIGNOFF PASS frp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It took 24 min 24 s. The static IR drop was 1.16% on VDD and 1.59% on VSS. The own checks on the same layout
passed (``make own-checks``, 5 min 26 s): skew 36.2 ps (SS) and 34.8 ps (FF) on ``core_clk``, 6.8 and 5.7 ps
on ``axi_clk``, insertion delay 250.1 and 222.1 ps at SS, hold buffers 1.87% of cell area, 7.8% SLVT cells, and
the scan shift, the four-state runs from time zero and from resets high first, and the proof. The equivalence
proof of the placed netlist passed (``make equivalence``, 47 s). The figures are in ``runs/signoff.csv``.
