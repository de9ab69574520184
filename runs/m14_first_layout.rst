Derivative: first synthesis, outline and first layout
=====================================================

The derivative's first layout ran ``make m14-final`` at 8 threads from synthesis to the final stage, on the
derivative's files before commit 3df6741 committed them (the Makefile then lacked that commit's sign-off and CI
targets). The same layout was rebuilt from synthesis on commit d176079, whose
layout inputs are those of 3df6741, and its final DEF came out byte-identical (sha256 prefix b969917010f4).

First synthesis
---------------

Synthesis of the derivative's sources gave 37,829 cells, 9,025 of them registers, with an estimated 5 ps to
spare at 1,250 ps. The block with spare cells of release 1.4 gave 38,967 cells and 9,035 registers from the
gated RTL. The 2:1 slot read multiplexer replaces an 8:1 one, and the slot enables and read selects shrink
from 8 to 2 bits each, while the slot address grows from 6 to 8 bits.

Outline
-------

The floorplan stage derived the box with ``OUTLINE_SIDE`` empty and the notch at 78.03 um:

.. code-block:: text

   outline: cells 5024.6 um2, L 33551.1 um2, box 199.26 um, notch 78.03 um

The L area is (5,024.6 + 12,422) / 0.52 = 33,551 um2, the box side sqrt(33,551 + 78.03^2) = 199.10 um, rounded
up to the 0.27 um row grid. The box side was then fixed in ``m14/config.mk``. The drawn bounding box is
39,704.5 um2 against the limit of 41,000 um2, and the floorplan check reads 51.9% utilization over the L.

First placement
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Block with spares (release 1.4)
     - Derivative
   * - Setup WNS at placement, SS (ps)
     - +76.0
     - +99.3
   * - Hold at placement, FF, before repair (ps)
     - -7.0
     - -7.4
   * - Cells, cell area (um2)
     - 48,304, 6,548
     - 45,791, 6,276
   * - Spare islands, spare cells
     - 118, 1,682 placed
     - 88, 1,262 placed
   * - Utilization over the L at placement
     - 53.0% (53.4% with taps)
     - 55.6% (56.1% with taps)

The floorplan check passed on the placed layout: 14 macros, 110, 138 and 151 pins on the west, south and east
edges, and 16 scan chains of 569 to 570 flops. The spare rules gave 85 islands on the lattice and 3 more after
legalization, and left no cell beyond 21 um of a spare of each kind.

Clock tree and routing
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Clock tree
     - +47.0
     - +10.1
     - 1,143 hold cells, 1.21% of cell area
   * - Global route
     - -6.7
     - -15.4
     - before the stage's repair
   * - Detailed route
     - +121.0
     - +10.3
     - 2 overflowed tracks left at global route, 0 DRC violations, 531,846 um of wire
   * - Final
     - +121.0
     - +10.3
     - 48,787 cells, 2,606 hold cells (2.47% of cell area), SLVT 3.2%

The block with spares of release 1.4 routed with 694,384 um of wire and 19 overflowed tracks, so the smaller L
cut the wire by 23%. No stage of the derivative needed a setting of its own beyond the outline, notch and
macro type.
