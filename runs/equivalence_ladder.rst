Equivalence of the placed netlist
=================================

The first equivalence runs of the placed netlist against the RTL gave no verdict. The job and the log
excerpts are in tools/.

With the macros read as library cells, the reference named them without a definition, and the check refused
the job. Declared as boxes from their sign-off models, they compared at their pins, but giving the checker
their Liberty as well made it refuse the job again, because the boxes then shadowed library cells.

The run that followed read the RTL and the netlist, but not the synthesis stages that guide the search,
because the stages name the macros as library cells that the check does not know. Its search ran for over
six minutes without an answer and was stopped. The box declarations are now appended to each stage file in
the check's own copy, and the same job proves the netlist equal in seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Stages read
     - Result
     - Time
   * - Before
     - none
     - stopped, no verdict
     - over 6 min
   * - After
     - all
     - equivalent
     - 8 s

The verdict holds with ``scan_en`` at 0 and the scan outputs removed from both sides. Glitches on the clocks
and resets are not looked at, because the control rule is off with the AXI clock made inside the block.
