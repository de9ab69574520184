Sign-off from a clean checkout
==============================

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
