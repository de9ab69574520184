Grid: row along the notch
=========================

The first power grid run, on a trial netlist with the block's ports and its 20 macros before the RTL was
complete, stopped in the supply check with four tap and end cap cells of row 537 cut off from VSS (the log
excerpt is in tools/logs). The L-shaped die is a polygon, and the grid builder drew no rail on the upper edge
of the row just below the notch, since that edge lies on the polygon's inner boundary.

Standing the notch's obstructions 0.1 um back from the L did not help, because the rail was not cut by
them. The fix starts that row at the notch's east edge, so that its upper rail lies inside the L where the
row continues into the east leg. The row piece under the notch is given up (0.27 um by one third of the box
width). Every later grid run has passed the check on both nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Unconnected VSS pins
     - Grid check
   * - Before
     - 4 (taps and end caps of row 537)
     - fails
   * - After
     - 0
     - passes

The installed OpenROAD and the layout tool both make a polygon die from the six corners of the L and cut the
rows to it, so the notch lies outside the die. It also carries a placement blockage and obstructions on M1
to M9.
