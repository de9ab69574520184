Sign-off from a clean checkout
==============================

Commit bd7b0f0
--------------

``make signoff`` ran in a fresh clone of commit bd7b0f0 beside the locked limits, with an empty build folder and
an empty ``HOME``. It rebuilt every stage from synthesis to the merged GDS and the hand-off views, ran the whole
sign-off, the own checks and the check of the hand-off views, and took 30 min 25 s on 8 threads::

   PASS  lock         2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS frp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   clock report: PASS
   hold-buffer area: PASS
   SLVT share: PASS
   floorplan check: PASS
   scan shift: PASS
   four-state: PASS
   proof: PASS
   own checks: PASS
   hand-off SDC: FAIL
   timing models: FAIL
   macro clock arrivals: FAIL
   LEF abstract: PASS

The record check compared every figure of the run with ``runs/signoff.csv`` and found them equal, and the own
checks gave the figures of the recorded run (skew 36.2 ps and insertion 250.1 ps on ``core_clk`` at SS, 6.8 ps
and 222.1 ps on ``axi_clk``).

The check of the hand-off views failed in the clone alone::

   FAIL func slow: Error: cannot read file /work/clean/build/views_check/liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib.

Its timer sessions hide the repository, and in a clean clone the build folder, where the check writes its copies
of the kit's sequential Liberty, lies inside it. In the working tree the build folder is a link to a folder
outside, which hid the fault. The check now stages those copies into the session folder as it does the views.
Run again in the same clone with that change, it passed, with the slacks of the working tree::

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       317.5    318.2    317.8       8.9      8.9      8.6
   func   slow       149.9    150.3    149.4      28.5     28.0     28.0
   shift  fast      5635.2   5640.4   5640.0       8.9      8.9      8.6
   shift  slow      5283.2   5297.1   5296.2      28.5     28.0     27.9
   hand-off views: PASS

Commit 8f5ef53
--------------

``make signoff`` ran in a fresh clone of commit 8f5ef53, with an empty build folder. It rebuilt every stage
from synthesis to the merged GDS and the hand-off views, ran the whole sign-off and then the own checks, and
took 23 minutes on 8 threads. The lock check had no locked copy to compare in that clone and printed N/A; it
passes in the working tree.

::

   PASS  ir           2 of 2 items passed, 613 s
   PASS  routing      6 of 6 items passed, 724 s
   PASS  drc          3 of 3 items passed, 752 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   clock report: PASS
   hold-buffer area: PASS
   SLVT share: PASS
   floorplan check: PASS
   scan shift: PASS
   four-state: PASS
   own checks: PASS

Every figure equals that of the recorded run in the working tree (setup +78.4 ps at SS, hold +4.1 ps, static
drop 1.23% and 1.51%, core clock skew 40.7 ps and insertion 251.3 ps at SS, hold buffers 1.71% of cell area,
SLVT 1.5% of cells, 54.9% utilization over the L), so the flow repeats exactly at this thread count.
