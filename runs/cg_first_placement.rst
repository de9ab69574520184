Gated block: first layouts and the hold buffers of scan links
==============================================================

The first layouts of the gated block ran the flow of release 1.0 on the gated RTL, with its constraints,
outline, macros, pins and grid. Each ran ``make cg-final`` at 8 threads from synthesis to the final stage, in
about three minutes. The figures below are the flow's own reports (``build/cg/flow/reports``), with parasitics
estimated from placement and then from the router.

First layout
------------

The first RTL gated every bank of four bits or more with a load enable, 111 gates, before the rule's duty
ceiling had been applied. Synthesis gave 38,860 cells against 49,079 for the 1.1 sources, because the hold
multiplexers of 8,000 flops went, with the same 9,035 registers. Placement met timing with +110.6 ps. The tree
builder handled the gates without help: it built a subtree behind each, and the core tree came out at 244.4 to
294.1 ps at SS, 49.7 ps of skew, and 31.7 ps at FF. Hold repair then went wrong:

.. code-block:: text

   cts:             wns_ps 42.6   hold_ps 10.0   hold_cells 5192   hold_area_pct 4.74
   groute_repaired: wns_ps 30.4   hold_ps 10.1   hold_cells 10158  hold_area_pct 8.66
   final:           wns_ps 42.2   hold_ps 9.2    hold_cells 10210  hold_area_pct 8.69   drc 2

Release 1.1 ended with 2,275 hold cells, 1.87% of cell area. Of the pins at the end of the gated layout's hold
chains, 4,961 were scan inputs and 792 data inputs, and 2,672 of the scan inputs lay in the replay buffer.

The chains are stitched in a serpentine over the placed flops, by location alone. The replay buffer's 32 entries
of 99 flops each sit interleaved in one region, each behind its own gate, so nearly every link of a chain there
ran from one gated subtree into another. A shift path has no logic, so the arrival difference between two
subtrees, up to the skew, has to be padded at FF on each such link. The functional paths between the same
flops did not need it, because they pass through the compare and select logic.

Stitching by gate
-----------------

``flow/stitch.tcl`` now takes the flops behind one bank gate as a single item of the serpentine, placed at their
mean location, and links them in a row (``SCAN_BY_GATE``, set in ``gating/config.mk``). The flops of the free
tree and of the AXI divider's domain are ordered as before, and without the setting the order is exactly that of
release 1.0, whose final DEF rebuilt with the same SHA-256. A chain now crosses from one subtree to another only
once per bank.

Then the rule was applied. The capture queue's back entry (293 bits, duty 99.92%) and the builder's count
(4 bits, 90.47%) lie above their break-even duties, so they lost their gates, and 109 remain.

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates
     - Synthesized cells
     - WNS placed (ps)
     - Skew after the tree, SS / FF (ps)
     - Hold cells, final
     - Hold area
     - WNS final (ps)
     - Router violations
   * - 1: serpentine
     - 111
     - 38,860
     - +110.6
     - 49.7 / 31.7
     - 10,210
     - 8.69%
     - +42.2
     - 2
   * - 2: stitched by gate
     - 111
     - 38,860
     - +42.9
     - not kept
     - 3,118
     - 2.91%
     - +77.3
     - 0
   * - 3: rule applied
     - 109
     - 38,947
     - +65.9
     - 48.7 / 32.7
     - 2,926
     - 2.75%
     - +100.1
     - 0

The hold area fell to a level near release 1.1's, and the remaining excess over 1.1 (about 650 cells) lies on
the links between banks and on data paths between subtrees. Hold slack itself is set by repair at its margin in
every layout. The first whole sign-off ran on layout 3 and is in the run record *Gated block: closure and
sign-off*.

Not kept
--------

The reports of layout 2 were overwritten by layout 3, so its skew after the tree was not kept, and the global
router's overflow of layout 1 was not kept either.
