Release 1.5 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of the release commit 1e698f1 (tag ``v1.5``), beside the locked limits,
with an empty build folder and an empty ``HOME``, at the pinned 8 threads a layout. It brought the sources of
every level up to date and then ran the five sequences of levels two at a time, with the sign-off command for
one level at a time: release 1.0 and its change, the block with spare cells and its metal-only change, the
derivative, the gated block and the 1 GHz grade. Each level rebuilt its layout to the merged GDS and its
views, was signed off (every level after release 1.0 with ``--release``), and ran its own checks and the check
of its hand-off views. It took 3 h 1 min 56 s and exited with status 0. No line of its output begins with
``FAIL``. Release 1.4's run of six levels one after another took 4 h 17 min 24 s.

Each sequence's log, with its start and end times:

.. code-block:: text

   08:18:17 release-1.0 starts
   SIGNOFF PASS frp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   08:59:47 release-1.0 ends
   08:59:47 eco1 starts
   SIGNOFF PASS frp_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   09:42:00 eco1 ends
   08:18:17 sp starts
   SIGNOFF PASS frp_sp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   09:18:20 sp ends
   09:18:20 eco2 starts
   SIGNOFF PASS frp_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   10:09:36 eco2 ends
   09:42:00 m14 starts
   SIGNOFF PASS frp_m14: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   10:15:10 m14 ends
   10:09:36 cg starts
   SIGNOFF PASS frp_cg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   10:50:00 cg ends
   10:15:11 1g starts
   SIGNOFF PASS frp_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   11:19:33 1g ends

A first start on ffcab54, with three sequences side by side and no limit on sign-off runs, ran out of memory
after 28 minutes: with three sign-off runs and their timer sessions at once the machine's 47 GB were used up, and
the kernel killed the derivative's sign-off run. That start was stopped, and commit 1e698f1 made the sign-off
command run for one level at a time and the sequences two at a time. The only other difference between the two
commits is that Makefile change.

The derivative, every check of its sign-off:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed

The derivative's views against its sign-off, in ps (hand-off files, the same with sign-off's parasitics,
sign-off):

.. code-block:: text

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       303.8    303.2    303.3      10.1     10.0     10.0
   func   slow       124.3    123.9    123.5      29.4     29.0     29.0
   shift  fast      5655.0   5653.9   5654.4      10.1     10.0     10.0
   shift  slow      5358.4   5360.9   5360.7      29.4     29.0     29.0

Same layouts
------------

Every final DEF came out byte for byte as signed off, releases 1.0 to 1.4 as released and the derivative as
signed off in its closure record. SHA-256, first twelve digits:

.. code-block:: text

   140600871c3c  release 1.0 final DEF
   07c98a2c9809  release 1.1 final DEF
   0926ac7770d7  1 GHz grade final DEF
   042f4187d587  gated block final DEF
   ff728bbb556b  block with spares final DEF
   aff1cb0fc632  metal-only change final DEF
   b969917010f4  derivative final DEF
   5daf81ed40e5  derivative final netlist

The record check of each level found every figure within its bound of ``runs/signoff.csv``.

CI
--

``.ci/run`` in a fresh clone of 6063653 with an empty build folder and an empty ``HOME`` passed in 23 min 35 s,
package installs included, with its three groups side by side. A layout tool session of about two minutes for
the derivative's clock report ran beside it. The commits from 6063653 to 1e698f1 change documents, records and
the Makefile's ``signoff`` target, which CI does not run.

Not run
-------

The figures of each level equal those of its recorded run and are not repeated here. The commits after the tag
add only this record and the release commit's name in the README and the release notes.
