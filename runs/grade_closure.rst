1 GHz grade: closure and sign-off
=================================

The grade ran from synthesis to GDS with the flow of release 1.0 and the grade's constraints (run record *1 GHz
grade: first placed paths*). Every stage kept its database, and each fix below restarted from the stage that it
changed. Figures are at SS for setup and at FF for hold unless stated.

First route
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - Hold FF, ps
     - Cells
     - SLVT
     - Hold cells, area
   * - Placement (ideal clocks)
     - +47.5
     - -8.0
     - 58,309
     -
     -
   * - Clock tree, repaired
     - +43.2
     - +10.0
     - 59,760
     - 9.9%
     - 1.04%
   * - Global route, before repair
     - -36.2
     - -11.0
     - 59,760
     - 9.9%
     - 1.04%
   * - Global route, repaired (overflow at 3 gcell edges)
     - +35.0
     - +10.0
     - 61,223
     - 10.4%
     - 2.24%
   * - Detailed route (no router violation)
     - +42.4
     - +9.9
     - 61,223
     - 10.4%
     - 2.24%

The flow's figures come from the router's extraction. Whole-flow time was under two minutes from the clock
tree to the final stage on 8 threads.

Closure by class
----------------

Setup
   Met at every stage from the clock tree on. Sign-off gives +40.1 ps in ``func`` at SS and +5.37 ns in
   ``shift``. The worst paths are those of the first placement: the slot-write merge, the replay insert and the
   replay-buffer search. No RTL change, floorplan change or transport register was needed.

Hold at FF
   Met with the flow's 10 ps margin. Sign-off gives +9.4 ps in ``func`` and +8.6 ps in ``shift`` at FF, and
   +27.4 ps at SS. Hold cells take 2.24% of cell area, against 1.87% in release 1.1.

Slew and capacitance
   The first whole sign-off (``build/signoff/1g_r1``) failed ``electrical`` in both modes on 67 pins, all scan
   enable pins of the footprint store, the replay unit and the clocking unit, worst
   ``u_fp_store.slot_wdata[5]$_DFFE_PP_/SE`` at 0.401 ns against 0.32 ns. A ``BUFx2`` RVT buffer drove 15 scan
   enable pins over 45 fF. Setup repair sizes every cell for slack and area, and case analysis holds the scan
   enable constant, so the enable's tree showed no slew and was shrunk. The ECO stage counted 73 misses with the
   enable free, but repaired with it held, and found 9. It now repairs a second time with the enable free: 8
   nets were repaired and 42 nets routed again, and ``electrical`` passed (``build/signoff/1g_el``). Release
   1.0's ECO stage finds no miss and takes no repair, so its layout did not change.

IR drop
   Passed: VDD 1.17% and VSS 1.90% against 2%, with the macros at 1.875 and 0.75 mW and the cells at the
   workload's activity at 1.0 ns (15,551 ns of workload, 113.5 mW against 91.2 mW at 800 MHz). VSS is worst at
   ``macro_clock_buffer_1``, the clock buffer of a retire-queue macro in the channel between the two queue
   macros, and the whole south band below the lowest VSS bump row (37.5 um) reads 9 to 13 mV. One attempt to
   widen the margin doubled the core grid's M7 straps (10.8 um pitch) in a scratch build: it routed with no
   violation and +64.8 ps of setup, but the drop rose to 1.89% on VDD and 2.13% on VSS, worst at a clock-tree
   buffer at (40, 86). The grid of release 1.0 stays, and the 0.10 points of margin on VSS are listed as open.

DRC and antennas
   No router violation and no DRC marker outside the classes that stock blocks break. The kit has no antenna
   rules.

Sign-off
--------

``make grade-signoff-level`` ran the whole sign-off with ``--release``, the own checks and the check of the
hand-off views on the final layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS frp_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks on the same layout (``make grade-own-checks``):

.. code-block:: text

   corner  clock       flops  macro pins  earliest   latest    skew
   slow    core_clk     8975          22     221.1    262.2    41.1
   slow    axi_clk        60           0     225.9    236.5    10.6
   fast    core_clk     8975          22     137.7    170.8    33.1
   fast    axi_clk        60           0     145.9    152.9     7.0
   hold-buffer area 2.24% of cell area, limit under 10%
     L     16867 cells  27.5%     4014.8 um2
     R     38018 cells  62.1%     3012.9 um2
     SL     6359 cells  10.4%      564.0 um2
   SLVT share 10.4% of cells, limit 35%
   utilization of this layout over the L: 55.2% (cells 7592 um2, macros 19285 um2), 55.6% with taps
   netlist build/1g/flow/11_final.v: 9035 flops on 16 chains
   scan shift: PASS
   four-state: PASS (RTL, synthesis netlist and layout netlist, each from time zero and with resets high first)
   proof: PASS
   run +test=random +seed=2: PASS

The check of the hand-off views read them in timer sessions outside the repository and compared the slack with
the sign-off run (worst slack in ps):

.. code-block:: text

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       215.1    214.7    215.2       9.9      9.4      9.4
   func   slow        39.9     39.6     40.1      27.9     27.4     27.4
   shift  fast      5667.0   5671.7   5672.1       8.1      8.9      8.6
   shift  slow      5355.0   5367.7   5368.3      27.9     27.4     27.4
   hand-off views: PASS

The whole target, views included, took 22 min 52 s on 8 threads.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (800 MHz)
     - 1 GHz grade
   * - Setup at SS, ``func``; ``shift``
     - +149.6 ps; +5.30 ns
     - +40.1 ps; +5.37 ns
   * - Hold at FF, ``func``; ``shift``; at SS
     - +8.8 ps; +9.0 ps; +28.2 ps
     - +9.4 ps; +8.6 ps; +27.4 ps
   * - Skew at SS, FF: ``core_clk``; ``axi_clk``
     - 36.2, 34.8 ps; 6.8, 5.7 ps
     - 41.1, 33.1 ps; 10.6, 7.0 ps
   * - Insertion delay at SS: ``core_clk``; ``axi_clk``
     - 250.1 ps; 222.1 ps
     - 262.2 ps; 236.5 ps
   * - IR drop, VDD; VSS
     - 1.16%; 1.59%
     - 1.17%; 1.90%
   * - Power of the workload (cells and macros); its energy
     - 91.2 mW; 1,772 nJ
     - 113.5 mW; 1,765 nJ
   * - Cells after synthesis (sign-off's count); placed
     - 49,059; 60,097
     - 50,063; 61,244
   * - LVT, RVT, SLVT share of cells
     - 21.4%, 70.9%, 7.8%
     - 27.5%, 62.1%, 10.4%
   * - Utilization over the L
     - 55.0%
     - 55.2%
   * - Hold-buffer area
     - 1.87%
     - 2.24%
   * - Wire length
     - 634,840 um
     - 647,843 um

The grade spends its faster cycle on Vt and drive rather than on area: cell area grows by 1.5%, LVT and SLVT
together rise from 29% to 38% of cells, and leakage from 2.66 to 2.68 mW. Energy per workload is unchanged, so
power rises with the clock.

Rebuilds
--------

Every stage of the grade runs at a fixed 8 threads. After its settings file was rewritten to say that no
setting differs, the grade rebuilt from synthesis to the same final DEF (SHA-256 beginning 0926ac7770d7), and
release 1.0 rebuilt to its released final DEF (140600871c3c) after each change to the ``Makefile``. ``make ci``
with the grade's steps passed in a clone of commit 6353b8e with an empty ``HOME``, in 9 min 32 s on a build
folder that held the clone's earlier run up to the grade's design check.
