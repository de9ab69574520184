Release 1.4 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of the release commit bcc5c99 (tag ``v1.4``), beside the locked limits,
with an empty build folder and an empty ``HOME``, on 8 threads. It rebuilt release 1.0 from synthesis to the
merged GDS and its views and signed it off, applied the replay-threshold change and signed it off with
``--release``, built the 1 GHz grade, the gated block and the block with spare cells anew and signed each off
with ``--release``, and then made the metal-only change on the routed block with spares and signed it off with
``--release``. Each level ran its own checks and the check of its hand-off views. It took 4 h 17 min 24 s and
exited with status 0. No line of its output begins with ``FAIL``.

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
   SIGNOFF PASS frp_sp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   SIGNOFF PASS frp_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS

The block with spare cells, every check of its sign-off:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed

The metal-only change, every check of its sign-off:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  design       14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       12 of 12 items passed
   PASS  macros       19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed

Same layouts
------------

Every final DEF came out byte for byte as signed off in the working tree, and releases 1.0 to 1.3 as released.
SHA-256, first twelve digits:

.. code-block:: text

   140600871c3c  release 1.0 final DEF
   1548c26e6c5d  release 1.0 final netlist
   07c98a2c9809  release 1.1 final DEF
   0926ac7770d7  1 GHz grade final DEF
   042f4187d587  gated block final DEF
   4da8efee7d29  gated block final netlist
   ff728bbb556b  block with spares final DEF
   b96013b04c65  block with spares final netlist
   aff1cb0fc632  metal-only change final DEF

The record check of each level found every figure within its bound of ``runs/signoff.csv``.

Own checks new in release 1.4
-----------------------------

.. code-block:: text

   gated block:
   btb-data proof: PASS
   block with spares:
   limit 28 um, Manhattan, from the centre of every logic cell to the centre of the nearest spare of each kind
   logic cells 48960, spare cells 1416 in 118 islands, 736 cells left out by name (clkbuf_* clkload* macro_clock_buffer_*)
   spare clock gates 15
   spare inputs 2877 on 1431 spare cells and clock gates, 0 spare cells in use, 0 open or off their island's tie net
   spares are 2.81% of the placed logic and spare cells, 2.41% of their area
   
   kind      spares  largest um  median um  beyond  furthest cell
   inv          236       20.11       9.07       0  _69622_
   buf          118       20.20       9.21       0  rebuffer5893
   nand2        236       20.20       9.05       0  _56574_
   nor2         236       19.31       8.13       0  rebuffer5893
   aoi21        118       20.60       9.18       0  _69621_
   oai21        118       20.52       9.15       0  _69619_
   xor2         118       20.82       9.13       0  _69625_
   hold         118       20.47       9.13       0  _55737_
   flop         118       20.57       9.21       0  u_btb_update.queue_target[100]$_DFF_P_
   spare check: PASS
   metal-only change:
   
   layers that differ
   layer              gds  shapes before  shapes after  changed um2  changed texts  allowed
   M2                20/0         756337        756349       0.1973              0  yes
   V1                21/0        3062317       3062320       0.0152              0  yes
   V2                25/0         296949        296960       0.0204              0  yes
   M3                30/0         611545        611621       0.2862              0  yes
   V3                35/0         143916        143953       0.0177              0  yes
   M4                40/0         327213        327365       2.2381              0  yes
   V4                45/0         134726        134787       0.0374              0  yes
   M5                50/0         240433        240526       2.1067              0  yes
   mask compare: PASS

Not run
-------

The figures of each level equal those of its recorded run and are not repeated here. The commits after the tag
add only this record and the release commit's name in the README and the release notes.
