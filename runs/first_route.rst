First routing
=============

The clock-tree database was routed on M2 to M7, with clock trunks and branches on M5 to M7, and filled. Three
runs decided the macro spacing and the global-route reserve.

Stacked macros
--------------

With the macros of each column flush, detailed routing ended with 13 violations that the router could not
open, one at every boundary between two stacked macros (the log excerpts of these runs are in tools/logs):

::

   violation type: Metal Spacing
           srcs: net:_009065_ inst:u_btb.g_bank\[0\].g_way\[0\].u_way.u_macro
           bbox = (16.6960, 42.0000) - (16.7200, 42.0480) on Layer M4

The lowest pin of every macro (``rd_out[0]``) lies on the second M4 track, 48 nm above the macro's edge. The
M4 obstruction of the macro below is wide metal, and the technology LEF asks 72 nm between wide metal and a
minimum wire. A gap of one track (48 nm) moved the fault to the two obstructions, which then stood 48 nm apart
(26 markers of the design-rule check). The columns now stand two M4 tracks (96 nm) apart. That is under a row
height, so no row and no tap is lost, and the floorplan check counts the columns as flush.

Global-route reserve
--------------------

With 25% of every layer held in reserve, global routing left 218 gcell edges over the reserved capacity, 190 of
them on M6 over the footprint slot macros and in the 14 um channel between the slot pairs. All of them had free
tracks. M1 to M4 are blocked over the macros, so M5 to M7 carry only wires that pass over, and their reserve
was cut to 10% while M2 to M4 keep 25% for pin access. The overflow fell to 8 edges, and to 13 after the repair
on global routes, all in the slot channel, which the placer fills with the read mux. Detailed routing closed
both layouts with no violation.

Route after the repair
----------------------

The replay-buffer change that keeps a drained entry searchable until its BTB write lands came in after these
runs, and the flow was run again from synthesis. The repair on global routes added 767 cells, and the
incremental route that followed left 37 gcell edges over the reserve, against 4 after the first route. The
changed nets had been routed one by one around the ones in place. The stage now routes the repaired netlist
again in full, which leaves 4 edges over the reserve, all at the west pin edge of the retire-queue macro
``u_retire_queue.u_low`` by the south edge. Detailed routing closes both with no violation.

Results
-------

Slacks are at the slow corner for setup and at the fast corner for hold. Global-route figures are on
estimated wires before and after the repair there, routed figures on extracted wires. Cells and area leave out
macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (edges)
     - WNS at global route (ps)
     - WNS after repair (ps)
     - Routed WNS (ps)
     - Routed hold (ps)
     - Violations
     - Cells
     - Area (um2)
   * - flush macros (earlier placement)
     - 225
     - 0.1
     - 146.1
     - not reached
     - not reached
     - 13
     - 59,504
     - 7,422
   * - 96 nm gap, 25% reserve
     - 218
     - -34.9
     - 49.2
     - 80.7
     - 8.6
     - 0
     - 59,646
     - 7,378
   * - 96 nm gap, 10% above M4
     - 8 (13 after repair)
     - -90.1
     - 35.2
     - 66.2
     - 8.6
     - 0
     - 59,666
     - 7,383
   * - new RTL, incremental route after repair
     - 37
     - -96.8
     - 62.0
     - 103.5
     - 8.9
     - 0
     - 59,705
     - 7,389
   * - new RTL, full route after repair
     - 4
     - -96.8
     - 44.7
     - 88.4
     - 8.5
     - 0
     - 59,705
     - 7,389

On the earlier RTL the worst routed setup path ran in the footprint store from ``u_fp_store.held_slots[183]``
to ``u_fp_store.slot_wdata[193]`` (66.2 ps), and the worst hold path within the retire queue from
``u_retire_queue.write_record[31]`` to ``write_record[25]`` (8.6 ps). On the layout that went to sign-off, hold
cells take 1.45% of the cell area and SLVT 3.5% of the cells.

ECO stage
---------

On this layout the ECO stage finds nothing below its margins of 0 ps and passes the database on. A trial with
margins of 70 ps for setup and 15 ps for hold, run only to exercise the stage, added 3,862 hold buffers
(4.5% of cell area), routed 8,496 nets again and ended with no violation, 67.7 ps of setup slack and 16.8 ps of
hold slack.

Not checked here
----------------

Timing through the macros rests on their typical-only views, so those figures are estimates. The router's own
checker was run, not the kit's deck.
