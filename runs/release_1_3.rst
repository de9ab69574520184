Release 1.3 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of the release commit 9d9b1eb (tag ``v1.3``), beside the locked limits,
with an empty build folder and an empty ``HOME``, on 8 threads. It rebuilt release 1.0 from synthesis to the
merged GDS and its views and signed it off, applied the replay-threshold change to the 1.0 database and signed
it off with ``--release``, built the 1 GHz grade anew and signed it off with ``--release``, then built the gated
block anew from synthesis to the merged GDS and its views and signed it off with ``--release``. Each level ran
its own checks and the check of its hand-off views. It took 94 min 23 s and exited with status 0. No line of its
output begins with ``FAIL``.

.. code-block:: text

   SIGNOFF PASS frp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   SIGNOFF PASS frp_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   SIGNOFF PASS frp_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   SIGNOFF PASS frp_cg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS

The gated block, every check of its sign-off:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed

Same layouts
------------

Every layout came out byte for byte as in the working tree where it was closed, and releases 1.0, 1.1 and 1.2
as released. SHA-256, first twelve digits:

.. code-block:: text

   140600871c3c  release 1.0 final DEF        (the released layout of v1.0)
   1548c26e6c5d  release 1.0 final netlist    (the released netlist of v1.0)
   450b3ad89b69  release 1.0 synthesis netlist
   07c98a2c9809  release 1.1 final DEF        (the change's layout of v1.1)
   0926ac7770d7  1 GHz grade final DEF        (the grade's layout of v1.2)
   5beea86f0b38  1 GHz grade final netlist
   042f4187d587  gated block final DEF        (the layout of its closure)
   4da8efee7d29  gated block final netlist
   a24eafd8bc1f  gated block synthesis netlist

The record check of each level found every figure within its bound of ``runs/signoff.csv``.

The gated block's own checks
----------------------------

.. code-block:: text

   corner  clock       flops  macro pins  behind gates  earliest   latest    skew
   slow    core_clk     8975          22          7996     262.4    319.5    57.0
   slow    axi_clk        60           0            60     273.9    283.5     9.6
   fast    core_clk     8975          22          7996     162.2    199.5    37.3
   fast    axi_clk        60           0            60     171.1    175.9     4.9
   insertion delay of core_clk at slow: 319.5 ps, limit 350 ps
   insertion delay of axi_clk at slow: 283.5 ps, limit 420 ps
   hold-buffer area 2.88% of cell area, limit under 10%
   SLVT share 2.2% of cells, limit 35%
   utilization of this layout over the L: 53.4% (cells 6712 um2, macros 19285 um2), 53.8% with taps
   16 scan chains of 564 to 565 flops, 9035 scan flops; SCAN SHIFT PASS, every functional gate enable low
   four-state simulation of the RTL, the synthesis netlist and the final netlist, each with both reset orders:
     PASS, 110 clock gates watched, 0 with an unknown latch or GCLK after reset
   proof: PASS
   gates to the centre of their flops, Manhattan: median 3.9 um, largest 29.1 um
   gating check: PASS

The views check of the gated block, worst slack in ps of the hand-off files, of the same with sign-off's
parasitics, and of sign-off:

.. code-block:: text

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       276.2    277.6    277.5       7.9      8.2      8.2
   func   slow        57.1     60.6     59.7      26.9     25.6     25.6
   shift  fast      5644.2   5646.6   5647.0       7.9      7.6      6.8
   shift  slow      5317.3   5328.5   5326.8      26.9     25.6     25.6

CI
--

``make ci`` in a fresh clone of commit d00e41a, with an empty build folder and an empty ``HOME``, passed in
15 min 17 s. It added the gated block's lock, design, bench, coverage and mutants, its flow through placement,
the equivalence proof of its placed netlist, its early sign-off and its floorplan check to the runs of release
1.2. The clone ran the test command with the machine's tools in place, not ``.ci/run``'s package installs.

Not run
-------

The grade's own checks and views were run on its rebuilt layout as in release 1.2 and are not repeated here.
The commits after the tag add only this record and the release commit's name in the README and the release
notes.
