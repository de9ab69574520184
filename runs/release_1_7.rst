Release 1.7 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of the release commit 4dc9bc2 (tag ``v1.7``), beside the locked limits, with
an empty build folder and an empty ``HOME``, at the pinned 8 threads a layout. It brought the sources of every
delivered level up to date and ran the three sequences side by side, with the sign-off command for one level at a
time: the block with spare cells and its metal-only change, the derivative and the grade. Each level rebuilt its
layout to the merged GDS and its views, was signed off with ``--release``, and ran its own checks and the check
of its hand-off views. ``.ci/run`` ran in another fresh clone of the same commit during the first twelve minutes.
The whole run took 1 h 16 min 23 s and exited 0. Every level gave **SIGNOFF PASS** with ``--release``, and passed
its own checks and its views check.

Each sequence's log, with its start and end times:

.. code-block:: text

   05:12:54 sp starts
   SIGNOFF PASS frp_sp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   05:49:28 sp ends
   05:49:28 eco2 starts
   SIGNOFF PASS frp_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: PASS                (mask compare: PASS)
   hand-off views: PASS
   06:28:44 eco2 ends
   05:12:55 m14 starts
   SIGNOFF PASS frp_m14: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   05:35:23 m14 ends
   05:12:55 1g starts
   SIGNOFF PASS frp_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   06:11:44 1g ends

The views check of the change read the same table as in the working checkout (run record *Core reset mend on
three levels*), with the shift setup at SS within 0.1 ps of sign-off's.

Same layouts
------------

SHA-256 of the final DEFs, first twelve digits, the same as in the working checkout whose ``--record`` runs are
recorded in *Core reset mend on three levels*:

.. code-block:: text

   ff728bbb556b  block with spare cells, as released in release 1.4
   1753dd86c841  release 1.4's change with both mends
   7c00936088f7  derivative
   bcf9a9e486ba  1 GHz grade

CI
--

``.ci/run`` in a fresh clone of 4dc9bc2 with an empty ``HOME`` passed in 11 min 54 s, package installs included,
while the release run above shared the machine.
