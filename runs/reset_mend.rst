Core reset mend on three levels
===============================

Fault
-----

*Interface and behaviour*, section *Clocks and resets*, defines a joint reset as any core cycle in which both
reset inputs were sampled low at the previous edge, and its table for a joint reset released at edge R keeps the
registered core reset low after R, R+1 and R+2. The clocking unit registered the core reset as

.. code-block:: systemverilog

   core_rst_n <= rst_core_n && !axi_hold;

``joint_reset`` is decoded from the sampled reset inputs, and ``axi_hold`` is set from ``joint_reset`` one edge
later. When both inputs are sampled low at one edge only, edge E, ``joint_reset`` is high in the cycle that ends at
R = E+1 and ``axi_hold`` rises only at R. With ``rst_core_n`` already high at R, the registered core reset rose at
R, ``retire_ready`` and ``snoop_ready`` were high in the cycle after R, and a record and a snoop offered then were
accepted at R+1. ``axi_hold`` then pulled the registered core reset low after R+1 and R+2, so the core logic was
reset again at R+2 and R+3 and lost them: the record's resolve update never reached the BTB, and the lookup of its
block after the init sweep missed. The input is ``rst_core_n`` low for five cycles or more, ``rst_axi_n`` low in
the last of them and for six sampled edges in all, which each input's four-cycle minimum allows. It was seen on
release 1.6's change, the derivative and the 1 GHz grade alike, in both phases of the AXI clock.

Mend
----

``eco/eco4/rtl.patch`` holds the registered core reset low while ``joint_reset`` is high as well:

.. code-block:: systemverilog

   core_rst_n <= rst_core_n && !axi_hold && !joint_reset;

The term changes the register only at an edge that ends a cycle of a joint reset with ``axi_hold`` low and
``rst_core_n`` high, which is the first edge after a joint reset of one edge. With two or more joint edges
``axi_hold`` is already high at the edge after the last, and with ``rst_core_n`` low the term is low anyway, so
no other reset sequence changes. The mend applies after the close filter's mend (``eco/eco3``) to the sources of
each delivered level (``MENDS`` in ``eco/eco.mk``).

The registered AXI reset was read for the same window. It is loaded at AXI edges and in every cycle of a joint
reset, with ``rst_axi_n && !joint_reset && !axi_hold``, so it is loaded low at R whatever ``rst_axi_n`` is, then
again at the first AXI edge R+2 while ``axi_hold`` is high, and rises at R+4 at the earliest, as the table states.
It needed no change.

Bench
-----

``eco/eco4/tb.patch`` makes the bench's model of the clocking unit hold the core domain in reset in the first
cycle after a joint reset's edge as well (``core_running`` also needs ``!joint_before``), and adds to
``+test=reset_joint`` four joint resets of one edge after its four rounds:

* core input first: ``rst_core_n`` low for five cycles, ``rst_axi_n`` low in the last of them, ``rst_core_n``
  high from R and ``rst_axi_n`` sampled low at six edges; a type-2 mispredicted record and a snoop are offered
  from the first cycle after R, and the bench checks that both are first accepted at R+4 and that the lookup of
  the record's block after the init sweep hits at its offset with its target;
* AXI input first: the same with the inputs' roles swapped, and an AXI read offered during the reset, which must
  first be accepted at R+6;

each at ``axi_phase`` 0 and 1 at E. With ``CTRL`` and ``EPOCH`` read back and the counters compared, each case
prints ``joint reset of one edge, ...: passed``, and the run's cases S1, L3 and L6 pass only if they do.

On the sources as released, the run fails on all three levels with the same lines:

.. code-block:: text

   BENCH FAIL at cycle 6683: ready high in core reset: fetch 0 retire 1 snoop 1
   BENCH FAIL at cycle 6726: joint reset of one edge, core input first, axi_phase 0: first retire record after R: expected 4, seen 1
   BENCH FAIL at cycle 6726: joint reset of one edge, core input first, axi_phase 0: first snoop after R: expected 4, seen 1
   BENCH FAIL at cycle 7056: probe 10 of a940008c22c0: hit 0 offset 0 type 0 target 000000000000 replayed 0, expected hit 1 offset 4 type 2 target a940008c22f0 replayed 0
   ...
   joint reset of one edge, AXI input first, axi_phase 0: passed
   joint reset of one edge, AXI input first, axi_phase 1: passed
   BENCH FAIL with 8 errors

With the mend it passes on all three. The AXI cases were seen to fail on a copy of the mended grade whose
registered AXI reset drops ``!joint_reset`` from its input:

.. code-block:: text

   BENCH FAIL at cycle 8226: registered AXI reset 1 at the AXI outputs, expected 0
   BENCH FAIL at cycle 8226: AXI ready high in AXI reset: aw 1 w 1 ar 1
   BENCH FAIL at cycle 8269: joint reset of one edge, AXI input first, axi_phase 0: first AXI transfer after R: expected 6, seen 2

These runs used the simulator on copies of each level's patched sources, with ``scripts/bench_runs.py`` as
``make LEVEL-bench-runs`` calls it; the copies are not in the tree.

Layouts
-------

Release 1.4's change
~~~~~~~~~~~~~~~~~~~~

``frp_eco2`` takes the mend by metal alone on the routed layout of the block with spare cells, as it took the
replay threshold and the close filter's mend. ``scripts/eco_map.py`` finds the clocking unit's registers and the
port ``rst_core_n`` by name and simulates the netlist on random register values. It walks back from the input of
``u_clocking.core_rst_n`` through the single-input cells before it, a hold buffer and two inverters, to
``_39853_``, the AND2 output that carries ``rst_core_n & !axi_hold``, and finds ``_41606_``, the NAND2 of the two
sampled reset registers, as the one net that carries ``!joint_reset`` outside that net's fan-out. It builds the
AND on island 10 at (179.2, 19.6) um, the free island nearest the chain:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``spare_10_nand2_0``
     - ``_39853_``, ``_41606_``
     - ``eco4_reset_n_n``
   * - ``spare_10_inv_0``
     - ``eco4_reset_n_n``
     - ``eco4_reset_n``

The inverter ``rebuffer7855``, the first cell of the chain, moves from ``_39853_`` to ``eco4_reset_n``. The script
checks by simulation that the new net equals ``rst_core_n & !axi_hold & !joint_reset`` and that the register's
input follows it through the chain, and exits with a message otherwise; a copy with the template's inverter taken
as a buffer stopped with ``eco map: the reset mend's term does not match the change``. The mend reroutes five nets
(two new, ``_39853_``, ``_41606_`` and the tie net of island 10), and the change 33 in all, which is now its
``nets_rerouted`` goal. No cell is added, moved or resized.

On the router's parasitics, with the flow's constraints, the path from ``rst_core_n`` through the new gates to
the register has +305.4 ps of setup at SS and +55.3 ps of hold at FF (a timer session on the final database,
not in the tree).

The derivative and the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both were built anew from the mended sources with their flow settings unchanged.

Sign-off
--------

Each level was signed off with ``signoff run signoff/LEVEL.toml --record --out build/signoff/LEVEL`` on its final
layout, and its figures are committed in ``runs/signoff.csv``. The own checks (``make LEVEL-own-checks``) and the
views check (``make LEVEL-check-views``) ran on the same layouts. Figures through the macros are estimates.

The change's first ``--record`` run failed ``gatesim`` and ``equiv``:

.. code-block:: text

   fail synth/test=reset_joint: fails from seed1, seed2, seed3, ones: BENCH FAIL at cycle 6677: ready high in core reset: fetch 0 retire 1 snoop 1
   fail registers: 1 of 9046 registers' next states differ from the synthesised netlist: u_clocking.core_rst_n

That run was started by hand after ``make eco2-views``, and the change's own synthesis of the patched RTL, which
its layout stage does not need, was still that of release 1.6. ``make eco2-signoff-level`` asks for it first. With
it synthesized again, sign-off passed; both checks had read the mend's absence from the stale netlist, and both
were seen to fail on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``frp_eco2`` before
     - ``frp_eco2``
     - ``frp_1g`` before
     - ``frp_1g``
     - ``frp_m14`` before
     - ``frp_m14``
   * - Sign-off
     - PASS
     - PASS, 30 checks
     - PASS
     - PASS, 29 checks
     - PASS
     - PASS, 29 checks
   * - Setup at SS, hold at FF (ps)
     - +58.9, +9.2
     - +58.6, +8.7
     - +66.1, +4.7
     - +74.4, +4.5
     - +85.5, +8.5
     - +123.0, +9.5
   * - Power (mW)
     - 82.49
     - 82.49
     - 113.22
     - 113.48
     - 62.56
     - 62.37
   * - Drop VDD, VSS
     - 0.91%, 1.48%
     - 0.91%, 1.48%
     - 1.18%, 1.89%
     - 1.30%, 1.90%
     - 0.99%, 1.43%
     - 0.97%, 1.46%
   * - Skew, insertion of core_clk at SS (ps)
     - 45.6, 284.0
     - the same tree
     - 27.2, 240.6
     - 42.6, 252.8
     - 41.8, 281.2
     - 39.1, 272.0
   * - Cells after synthesis, placed
     - 38,822, 51,401
     - 38,960, 51,401
     - 50,473, 61,140
     - 49,814, 61,133
     - 37,766, 48,200
     - 37,998, 48,240
   * - Wire (um)
     - 694,700
     - 694,766
     - 645,540
     - 671,783
     - 489,803
     - 512,072
   * - Hold buffers, SLVT
     - 2.36%, 3.9%
     - 2.36%, 3.9%
     - 1.82%, 8.9%
     - 2.01%, 13.0%
     - 2.97%, 3.7%
     - 2.31%, 2.1%
   * - Own checks, views check
     - PASS, FAIL in shift
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS

"Before" is each level as released in release 1.6 (run record *Close filter mend on three levels*). The two
rebuilt levels differ from release 1.6 by one gate in synthesis; placement, tree and routing then differ
throughout, which moves every figure. The grade's worst hold at FF is now in shift mode, +4.5 ps on the input
path from ``s_axi_wstrb[0]`` to ``u_axi_regs.held_strobe``, and +8.5 ps in ``func``. Its VSS drop of 1.90% is
under the 2% limit by 0.10 points. The change's masks differ from the block with spares on M2 to M5 and V1 to V4
alone (``make eco2-mask-compare``), and sign-off's ``frozen`` finds no change to the base layers, pins, outline,
clock tree or V5 to M9; its goals read 0 cells added, moved and resized and 33 nets rerouted.

The views check of the change, which failed in shift mode at SS with release 1.6's layout, passes:

.. code-block:: text

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       287.9    289.0    289.2       9.5      9.4      9.4
   func   slow        30.5     58.6     58.6      29.3     29.1     29.1
   shift  fast      5647.1   5649.0   5649.1       9.5      8.3      8.7
   shift  slow      5379.6   5385.7   5385.6      29.3     29.1     29.1

The hand-off SDC still counts the shift budgets from ``u_retire_queue.buffer[72]``. Sign-off, on its own
extraction of the changed layout, now picks ``u_retire_queue.buffer[192]`` at SS, against
``u_capture.filter_used[15]`` before, and the worst shift setup that the hand-off SDC reads with sign-off's
parasitics lies within 0.1 ps of sign-off's. The rule that picks each reference is unchanged, so the row
``eco2_views_shift_reference`` leaves ``signoff/pending`` because the check passes, not because the difference
of the two extractions was mended.

What was not mended
-------------------

Everything listed under *What was not mended* in *Close filter mend on three levels* stands. The proof of the
clocking unit's rules (``make proof``) reads the frozen sources and covers the divider and the registered AXI
reset; no property of the registered core reset after a joint reset was added, and the mend rests on the bench's
directed cases and on sign-off's equivalence and gate-level runs of each level.
