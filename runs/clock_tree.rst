Clock tree
==========

The tree is built from the placed database with ``REPLAY_ENTRIES`` at 32. One tree runs from ``clk`` on the west
edge at half the box height. The 22 macro clock pins are taken off the clock net while the tree is built, and
each macro is then hung on the register tree through a buffer of its own, fed from the input net of the nearest
core leaf buffer. The AXI clock gate is placed by the builder one level above the leaves, beside the AXI
registers at the east edge.

Macro clock pins
----------------

With a leaf-sized buffer (``BUFx8`` to ``BUFx12f``) for each macro, the slot macros at the north-east corner
were clocked up to 15 ps after the latest register, because the nearest leaf lies 70 um away across the slot
macros. A ``BUFx16f`` at each macro brings the footprint-store macros back inside the register spread and the
BTB macros to the early side of it, where their input registers need less hold padding.

Delay cells
-----------

When the delay cells were freed for the whole repair, setup repair took 504 of them as small buffers on setup
paths (``rebuffer*`` instances of ``HB1xp67``, counted in the excerpt in tools/logs). The stage now repairs hold with the delay cells, bars them for
setup repair, and frees them again for a last hold pass. Setup repair still pads a few hold ends with
``BUFx2`` while it works.

Results
-------

All runs start from the same placement. Latencies are the mean of the early and late arrival at the slow
corner after the tree, from estimated wires. Hold cells are delay cells and hold-repair buffers.

.. list-table::
   :header-rows: 1

   * - Macro buffer and repair order
     - Register latency (ps)
     - Macro pin latency (ps)
     - Skew (ps)
     - Setup WNS (ps)
     - Hold cells
     - Hold area (%)
   * - leaf size, setup then hold
     - 223.1 to 253.7
     - 234.8 to 268.7
     - 45.6
     - 45.0
     - 1,867
     - 1.87
   * - leaf size, delay cells free throughout
     - 223.1 to 253.7
     - 234.8 to 268.7
     - 45.6
     - 47.1
     - 1,817
     - 1.57
   * - leaf size, hold, setup, hold
     - 223.1 to 253.7
     - 234.8 to 268.7
     - 45.6
     - 43.3
     - 1,145
     - 1.06
   * - ``BUFx16f``, hold, setup, hold
     - 223.1 to 259.5
     - 222.4 to 261.5
     - 39.2
     - 52.1
     - 1,101
     - 1.00

The builder reports the core tree at 239.9 to 253.2 ps before the macros are added, and that the AXI gate is
reached 62.8 ps before the last register. On the routed and extracted layout the core clock reaches the
registers and macro pins from 219.7 to 262.1 ps at the slow corner (42.4 ps of skew) and from 135.5 to 171.9 ps
at the fast corner (36.4 ps). The AXI clock arrives from 222.7 to 224.6 ps at the slow corner. Both insertion
delays are within the specification's limits of 350 ps and 420 ps, and the skew is within 80 ps.

Trunk and branches route on M6 and M7, since M7 runs only vertically in the kit and M6 takes the horizontal
runs. The leaf nets use M2 to M4.

Not checked here
----------------

Hold at the macro data pins rests on the macros' typical-only timing views, so those figures are estimates.
