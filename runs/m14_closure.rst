Derivative: closure and sign-off
================================

The derivative's first layout (run record *Derivative: first synthesis, outline and first layout*) closed
without a second attempt. Its final DEF (sha256 prefix b969917010f4) was signed off as it stood.

Runs
----

* ``make m14-signoff-level`` on commit d176079: every sign-off check passed except ``record``, because
  ``runs/signoff.csv`` had no rows for ``frp_m14`` yet. Every own check passed, and the views check passed with
  the router's SPEF.
* ``signoff run signoff/frp_m14.toml --record --out build/signoff/m14_record`` on the same layout: SIGNOFF PASS,
  29 checks, with its 17 figures committed in 2dcf1e5. A later ``--release`` run compares its figures with them.
* ``make m14-check-views`` on commit 2808ce0, with one SPEF a corner in the views: hand-off views PASS.

Excerpt of the record run::

    PASS  equiv        6 of 6 items passed, 233 s
    PASS  slack        36 of 36 items passed, 460 s
    PASS  power        3 of 3 items passed, 780 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  ir           2 of 2 items passed, 1156 s
    PASS  lvs          7 of 7 items passed, 571 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 126 s
    SIGNOFF PASS frp_m14: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Own checks on the final layout (``build/m14/checks``)::

    clock report: PASS        (core_clk skew 47.9 ps at SS, 33.2 ps at FF; insertion 292.2 ps at SS)
    hold-buffer area: PASS    (2.47% of cell area)
    SLVT share: PASS          (3.2% of cells)
    floorplan check: PASS     (16 scan chains of 569 to 570 flops, 9113 scan flops)
    scan shift: PASS
    four-state: PASS          (six runs)
    proof: PASS
    gating check: PASS        (banks of m14/banks.tsv, spare flops on their own gates)
    bench runs: PASS          (the four runs that the change's bench leaves out)
    spare check: PASS         (largest distance 20.87 um against 28 um, 88 islands, 1,056 spares, 2.20%)

Against release 1.4
-------------------

Release 1.4's block with spare cells is read from its ``--release`` run and from its own checks on its
released final layout (sha256 prefix ff728bbb556b). Those own checks, read again in this session, give 2.36%
hold buffers and 3.9% SLVT. The closure record of release 1.4 gives 3.12% and 4.3%, on the layout that its own
checks read at the time. Figures through the macros rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4, block with spares
     - Release 1.5, derivative
   * - Macros, macro area
     - 20, 19,285 um2
     - 14, 12,422 um2
   * - Cells placed, cell area
     - 51,401, 6,897 um2
     - 48,787, 6,646 um2
   * - Spares (islands, spare cells, spare clock gates)
     - 118, 1,416, 15
     - 88, 1,056, 15
   * - Die area (bounding box of the L)
     - 54,798 um2
     - 39,705 um2
   * - Utilization over the L, floorplan and final
     - 50.1%, 53.8%
     - 51.9%, 56.7%
   * - Power over the workload
     - 82.49 mW
     - 62.55 mW
   * - Macros, by their Liberty and by the drop analysis's figures
     - 50.10 and 26.40 mW
     - 36.40 and 20.40 mW
   * - Standard cells (clock network, registers, logic)
     - 5.99 mW
     - 5.75 mW
   * - Leakage, macros and cells
     - 2.58 and 0.06 mW
     - 1.81 and 0.05 mW
   * - Setup at SS, func and shift
     - +96.5 ps, +5.39 ns
     - +123.5 ps, +5.36 ns
   * - Hold at FF (func, shift) and at SS
     - +9.4, +9.1, +29.1 ps
     - +10.0, +10.0, +29.0 ps
   * - Skew at SS, core and AXI clock
     - 45.6, 13.2 ps
     - 47.9, 8.4 ps
   * - Insertion delay at SS, core and AXI clock
     - 284.0, 257.0 ps
     - 292.2, 258.8 ps
   * - Static IR drop, VDD and VSS
     - 0.91%, 1.48%
     - 1.11%, 1.47%
   * - Wire length
     - 694,408 um
     - 531,851 um
   * - Hold buffers, share of cell area
     - 2.36%
     - 2.47%
   * - SLVT share of cells
     - 3.9%
     - 3.2%

Power
-----

The derivative draws 19.94 mW less than release 1.4's block with spares. Of that, 13.70 mW is the Liberty
power of the six slot macros that it no longer has, which the fakeram views give every macro at every clock
edge whatever its size. Another 6.00 mW is the drop analysis's macro power, which sign-off adds to the total:
eight 64x256 macros at 1.5 mW gave way to two 256x256 macros at 3.0 mW. The cells draw 0.24 mW less, mostly
in the clock tree (2.25 against 2.36 mW) and in repair buffers. Leakage falls with the macros, by 0.77 mW.

The expected power of the plan, 68.8 mW under a goal of 70.0 mW, took only the first of these terms, so the
measured figure lies 6.2 mW below it. A real 256x256 SRAM costs more per access than a 64x256 one, and the
views do not show that, so the macro power and every power figure that includes it are estimates.

The drop stays at 1.47% on VSS, worst at a macro clock buffer beside the retire queue as in release 1.4, and
VDD rises to 1.11% at a clock buffer in the same place. The slot macros are not the worst region.

Clock tree
----------

The plan expected the shorter distances to shorten the tree by about 15%. It came out 8.2 ps longer than
release 1.4's, because the tree builder kept the same number of levels and the delay of each level, not the
wire, sets the insertion delay. The skew of the core clock grew by 2.3 ps and that of the AXI clock fell by
4.8 ps. Both stay well inside their limits.

Hand-off parasitics
-------------------

On release 1.4's change the views read setup at SS 28 ps below sign-off (+30.6 against +58.6 ps). The views
check's own sessions give exactly sign-off's slack when they read sign-off's SPEF, so the whole gap lies in the
hand-off SPEF. Both extractions read the same layout with the kit's single rules file and the same via
resistances, and the hand-off SPEF holds every net of sign-off's. It carries 7.4% more wire capacitance (134.67
against 125.36 pF, the median net 12.9% more, short nets up to 25% more), because the router's extractor
models a wider surrounding of each wire by default. Per micron of route it reads 0.197 against 0.181 fF on M2
and 0.142 against 0.131 fF on M4. On the worst path of the change, from ``ctrl_threshold[0]`` to
``slot_wdata[18]`` through 18 nets, its data nets read 108.60 fF of wire against 102.65 fF, and the data path
takes 1,133.4 ps against 1,104.0 ps. The block with spare cells shows the same ratios and a gap of 10.5 ps.

The derivative therefore hands off one SPEF a corner, written by ``flow/views_spef.tcl`` with one layer of
surroundings each way, and writes its timing models and macro clock arrivals from them. The views check reads
each corner's own file:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, views (ps)
     - Setup, sign-off (ps)
     - Hold, views (ps)
     - Hold, sign-off (ps)
   * - func, SS
     - +124.3
     - +123.5
     - +29.4
     - +29.0
   * - func, FF
     - +303.8
     - +303.3
     - +10.1
     - +10.0
   * - shift, SS
     - +5,358.4
     - +5,360.7
     - +29.4
     - +29.0
   * - shift, FF
     - +5,655.0
     - +5,654.4
     - +10.1
     - +10.0

With the router's SPEF the same views read +120.0 ps of setup at SS and +29.8 ps of hold. The same extraction
brought release 1.4's change to +58.9 ps against +58.6 ps and its hold within 0.3 ps, in a trial on a copy of its
views. The released levels keep their single SPEF. The setting is a calibration against sign-off's extraction
on three layouts, not an exact match: sign-off's extractor adds about 0.5 ohm at the ends of each wire segment,
which the router's leaves out, and short nets still read 8 to 15% heavy.
