Release 1.2 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of the release commit 222f593 (tag ``v1.2``), beside the locked limits,
with an empty build folder and an empty ``HOME``, on 8 threads. It rebuilt release 1.0 from synthesis to the
merged GDS and its views and signed it off, applied the replay-threshold change to the 1.0 database and signed
it off with ``--release``, then built the 1 GHz grade anew from synthesis to the merged GDS and its views and
signed it off with ``--release``. Each level ran its own checks and the check of its hand-off views. It took
61 min 27 s and exited with status 0. Nothing failed.

Release 1.0:

.. code-block:: text

   SIGNOFF PASS frp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS

Release 1.1, the replay-threshold change:

.. code-block:: text

   SIGNOFF PASS frp_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS

The 1 GHz grade, every check of its sign-off:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS frp_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS

The log of the run holds the item lists of the first two levels as well; no line of the run's output begins
with ``FAIL``.

Same layouts
------------

Every layout came out byte for byte as in the working tree where it was closed. SHA-256, first twelve digits:

.. code-block:: text

   140600871c3c  release 1.0 final DEF        (the released layout of v1.0)
   1548c26e6c5d  release 1.0 final netlist    (the released netlist of v1.0)
   450b3ad89b69  release 1.0 synthesis netlist
   07c98a2c9809  release 1.1 final DEF        (the change's layout of v1.1)
   0926ac7770d7  1 GHz grade final DEF        (the layout of the grade's closure)
   5beea86f0b38  1 GHz grade final netlist

Releases 1.0 and 1.1 therefore come out of the release 1.2 checkout unchanged. The record check of each level
found every figure within its bound of ``runs/signoff.csv``.

The grade's own checks
----------------------

Clock tree on the final DEF and SPEF, in ps:

.. code-block:: text

   corner  clock       flops  macro pins  earliest   latest    skew
   slow    core_clk     8975          22     221.1    262.2    41.1
   slow    axi_clk        60           0     225.9    236.5    10.6
   fast    core_clk     8975          22     137.7    170.8    33.1
   fast    axi_clk        60           0     145.9    152.9     7.0
   insertion delay of core_clk at slow: 262.2 ps, limit 350 ps
   insertion delay of axi_clk at slow: 236.5 ps, limit 420 ps

The other own checks:

.. code-block:: text

   hold-buffer area 2.24% of cell area, limit under 10%
   SLVT share 10.4% of cells, limit 35%   (L 27.5%, R 62.1%, SL 10.4% of 61244 cells)
   utilization of this layout over the L: 55.2% (cells 7592 um2, macros 19285 um2), 55.6% with taps
   16 scan chains of 564 to 565 flops, 9035 scan flops; SCAN SHIFT PASS
   four-state simulation of the RTL, the synthesis netlist and the final netlist, each with both reset orders: PASS
   proof: PASS

The views check of the grade, worst slack in ps of the hand-off files, of the same with sign-off's parasitics,
and of sign-off:

.. code-block:: text

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       215.1    214.7    215.2       9.9      9.4      9.4
   func   slow        39.9     39.6     40.1      27.9     27.4     27.4
   shift  fast      5667.0   5671.7   5672.1       8.1      8.9      8.6
   shift  slow      5355.0   5367.7   5368.3      27.9     27.4     27.4

Each timing view was written in a session that loaded one corner only, from constraints without
``set_driving_cell``; the fast view's hold (9.9 ps) stands within 0.5 ps of sign-off's at the fast corner.

CI
--

CI (``.ci/run``, with an empty ``HOME`` and an empty build folder) passed on commit 70d36d6, the last commit
that changes anything but records, in 9 min 40 s: the lock, design, bench, coverage and mutants of release 1.0
and of the change, the lock and design of the grade, the project's unit tests, and the flow of release 1.0 and
of the grade through global placement with ``--early`` on each placed layout.

The commits after the tag add the tests of the path sorting, a correction in the plan's Vt section, this record
and the release commit's name in the release record and the README. None of them changes a file that a layout
is built from.
