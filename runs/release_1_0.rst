Release 1.0 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of the release commit e205ebe, beside the locked limits, with an empty
build folder and an empty ``HOME``. It rebuilt every stage from synthesis to the merged GDS and the hand-off
views, ran the whole sign-off, the own checks and the check of the hand-off views, and took 29 min 11 s on 8
threads. Nothing failed::

   PASS  lock         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS frp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS

The record check found every figure equal to ``runs/signoff.csv``, the figures of the recorded whole sign-off
(run record *Reset phase change: rebuild and closure*). The own checks and the views check gave the same
figures as on the working tree:

.. code-block:: text

   slow    core_clk     8975          22     213.9    250.1    36.2
   slow    axi_clk        58           0     215.3    222.1     6.8
   fast    core_clk     8975          22     132.8    167.6    34.8
   fast    axi_clk        58           0     136.5    142.3     5.7
   hold-buffer area 1.87% of cell area, limit under 10%
   SLVT share 7.8% of cells, limit 35%
   utilization of this layout over the L: 54.9% (cells 7480 um2, macros 19285 um2), 55.3% with taps

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       317.5    318.2    317.8       8.9      8.9      8.6
   func   slow       149.9    150.3    149.4      28.5     28.0     28.0
   shift  fast      5635.2   5640.4   5640.0       8.9      8.9      8.6
   shift  slow      5283.2   5297.1   5296.2      28.5     28.0     27.9

The commit carries the annotated tag ``v1.0``. The commits after it add only this record and the commit's name
in the release record.
