Block with spare cells: closure and sign-off
=============================================

The block with spare cells (``frp_sp``) is release 1.3's gated block built anew from synthesis, with 118 islands
of spare cells placed after global placement and 15 spare clock gates for their flops. It keeps release 1.3's RTL
and gating patches, outline, macros, pins, grid and gate plan. The plan is the section *Spare cells and
metal-only changes* of the implementation plan.

Runs
----

* ``make sp-signoff-level`` on commit e602907, from an empty build folder: flow to GDS in about 5 minutes at 8
  threads, then sign-off with ``--release``, the own checks and the views check. Sign-off passed every check but
  ``record``; the own checks and the views check passed.
* ``signoff run signoff/frp_sp.toml --record --out build/signoff/sp_record`` on the same layout: SIGNOFF PASS,
  29 checks, with its figures committed in 0fb2e40. A later ``--release`` run compares its figures with them.

Excerpt of the record run::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS frp_sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Own checks on the final layout (``build/sp/checks``)::

    clock report: PASS        (core_clk skew 45.6 ps at SS, 31.9 ps at FF; insertion 284.0 ps at SS)
    hold-buffer area: PASS    (3.12% of cell area)
    SLVT share: PASS          (4.3% of cells; 3.9% at the run of the record)
    floorplan check: PASS     (16 scan chains of 572 to 573 flops, 9153 scan flops)
    scan shift: PASS
    four-state: PASS          (six runs)
    gating check: PASS        (spare flops: 118 on 15 spare gates, 5 to 13 a gate, 0 elsewhere)
    spare check: PASS         (largest distance 20.8 um against 28 um, 118 islands, 1,416 spares, 2.81%)
    bench runs: PASS
    proof: PASS
    hand-off views: PASS

Against release 1.3
-------------------

Release 1.3's figures are from its record (``runs/cg_closure.rst``); the block with spares from the record run
above and its own checks. Power is over the same workload, 19,439 ns at the typical corner; every figure that
includes the macros is an estimate, because the macro views are typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Block with spares
   * - Cells placed (spares and spare gates included)
     - 50,166
     - 51,401 (1,416 spares, 15 spare gates)
   * - Cell area
     - 6,712 um2
     - 6,897 um2
   * - Utilization of the L, final
     - 53.4%
     - 53.8%
   * - Power over the workload
     - 82.44 mW
     - 82.49 mW (goal 82.7 mW)
   * - Leakage
     - 2.62 mW
     - 2.64 mW
   * - Clock network, registers
     - 2.50 mW, 2.50 mW
     - 2.52 mW, 2.51 mW
   * - Setup at SS (func)
     - +59.7 ps
     - +96.5 ps
   * - Hold, worst of all modes and corners
     - +6.8 ps
     - +9.1 ps
   * - Skew, core_clk at SS and FF
     - 57.0 ps, 37.3 ps
     - 45.6 ps, 31.9 ps
   * - Insertion delay at SS, core and AXI
     - 319.5 ps, 283.5 ps
     - 284.0 ps, 257.0 ps
   * - Static drop, VDD and VSS
     - 0.92%, 1.49%
     - 0.91%, 1.48%
   * - Wire length
     - 688,060 um
     - 694,408 um

The spares cost 185 um2 of cell area (2.4% of the logic and spare area) and 0.05 mW against release 1.3; the
new placement gave 37 ps more setup margin, which the plan's reach of 28 um relies on.

Three layouts
-------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Spare flops clocked by
     - Power
     - Verdict
   * - fb283ec
     - the free-running core clock
     - 82.79 mW, over the 82.7 mW goal
     - goal missed; equiv passed
   * - 5e72cc0
     - the nearest bank gate
     - 82.548 mW
     - equiv left 30 spare flops undecided: behind a bank gate that never opened, a flop keeps its power-up
       value, so its next state is no constant
   * - e602907
     - 15 spare gates, enabled in reset and in shift
     - 82.49 mW
     - SIGNOFF PASS; every spare flop clears in reset

The third layout also moved the cover rounds ahead of stitching, with every signal pin counted as a cell, so
that the islands added after the first legalization have their flops on a chain and the port buffers are within
reach; the earlier layouts left two flops off the chains and failed the scan and floorplan checks.

Picture
-------

``runs/images/sp_layout.png`` shows the routed layout with the islands marked (``make sp-spares-picture``).
