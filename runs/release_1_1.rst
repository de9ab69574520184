Release 1.1 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of the release commit 05b3555, beside the locked limits, with an empty
build folder and an empty ``HOME``, on 8 threads. It rebuilt release 1.0 from synthesis to the merged GDS and
its views and signed it off, then applied the replay-threshold change, synthesized the patched RTL, edited the
1.0 database, built the change's views and signed them off with ``--release``. It took 45 min 52 s. Nothing
failed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS frp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS
   PASS  lock         1 of 1 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS frp_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: PASS
   hand-off views: PASS

The first block is release 1.0, the second the change, whose sign-off ran with ``--release``.

The rebuilt release 1.0 is the released layout: its final DEF, netlist and synthesis netlist have the same
SHA-256 as those built from a checkout of ``v1.0``, and the change's final DEF equals the one of the working
tree. The record check found every figure of both configurations within its bound of ``runs/signoff.csv``. The
own checks of the change gave the figures of its run record:

.. code-block:: text

   slow    core_clk     8975          22     214.0    250.1    36.2
   slow    axi_clk        60           0     215.3    222.1     6.8
   fast    core_clk     8975          22     132.8    167.6    34.8
   fast    axi_clk        60           0     136.6    142.3     5.7
   hold-buffer area 1.87% of cell area, limit under 10%
   SLVT share 7.8% of cells, limit 35%
   utilization of this layout over the L: 55.0% (cells 7482 um2, macros 19285 um2), 55.3% with taps
   netlist build/eco1/flow/11_final.v: 9035 flops on 16 chains
   run +test=random +seed=2: PASS

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       317.5    318.2    317.9       8.9      8.9      8.8
   func   slow       149.9    150.3    149.6      28.5     28.0     28.2
   shift  fast      5634.8   5640.4   5640.4       8.9      8.9      9.0
   shift  slow      5282.6   5297.0   5296.4      28.5     28.0     28.2

An earlier clean checkout, of commit 579afa6, signed off release 1.0 but failed the change's ``size``,
``equiv``, ``gatesim`` and ``record``: nothing asked for the patched RTL's own synthesis, because the change's
layout stage does not read it. Commit 05b3555 makes the change's sign-off ask for it. CI (``.ci/run``) passed on
579afa6 in 7 min 39 s; the only later change touches the change's sign-off target, which CI does not run.

The commit carries the annotated tag ``v1.1``. The commits after it add only this record and the commit's name
in the release record and the README.
