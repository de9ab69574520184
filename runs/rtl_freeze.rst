RTL freeze
==========

The RTL is frozen at commit d196d97 (*Keep a drained entry searchable until its BTB write lands*), the last
change that a run called for. The review run of the testbench had found one lookup in each drain that saw the
drained entry in neither the replay buffer nor the BTB, and the entry now leaves the buffer one cycle after the
drain ends. No later run has asked for an RTL change: the second whole sign-off passed the bench, coverage,
mutants, gate-level simulation, equivalence and the RTL comparison on a layout of this RTL, and its remaining
failures lie in the power grid and in a slew limit of the scan-enable tree.

Later RTL changes need a reason from a report, a review or a failing test.

Outline at the frozen netlist
-----------------------------

``REPLAY_ENTRIES`` is 32. Synthesis gives 49,314 cells, and the standard-cell area at the floorplan, after the
scan-flop swap, is 5,915 um2. With the 19,285 um2 of the macros at 52% utilization the L needs 48,472 um2, which
is 8/9 of a 233.5 um box. Rounded up to the row and site grid the outline is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box, width x height
     - 234.09 um x 234.09 um
   * - Bounding box area
     - 54,798 um2
   * - Notch at the north-west corner
     - 78.03 um x 78.03 um
   * - Die area of the L
     - 48,709 um2
   * - Utilization at the floorplan
     - 51.7%

The flow settings fix the box side (``OUTLINE_SIDE``), so the outline no longer follows the netlist.
