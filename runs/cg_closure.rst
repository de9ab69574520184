Gated block: closure and sign-off
=================================

The gated block is layout 3 of the run record *Gated block: first layouts and the hold buffers of scan links*,
with the 109 gates that the rule selects, built again after the fixes below. Its whole sign-off (``signoff run
signoff/frp_cg.toml --record``, on the sources of commit 3c974ea, with the figures committed in d00e41a) gave
**SIGNOFF PASS** with 29 checks passed, a run with ``--release`` on the same layout gave it with 30, and the own
checks (``make cg-own-checks``) and the check of its hand-off views (``make cg-check-views``) passed on the same
layout.

Closure classes
---------------

Own checks could not simulate the layout
   The first whole sign-off passed every timing, power and layout check, but ``make cg-scan-shift`` and the
   layout runs of ``make cg-four-state`` stopped before simulating: ``cannot run: ICGx8DC_ASAP7_75t_R is an RVT
   register, which the models can't delay``. Repair had sized one gate (``u_retire_queue.g_buffer[3]``) to an
   RVT cell, which the check's cell models take from the kit and cannot give their latch model. The flops and
   clock buffers were already kept off RVT, so the gated block now keeps its clock gates off RVT too
   (``DONT_USE += ICG*_ASAP7_75t_R`` in ``gating/config.mk``). The gate became ``ICGx4DC_ASAP7_75t_L``, and on
   the rebuilt layout both checks pass with all 110 gates modelled.

Planted fault could not apply
   The sign-off configuration first carried over the change's fault, which edits ``rtl/frp_counters.sv``. The
   gating patch then no longer applied to the edited file, so ``make cg-bench-runs`` exited before simulating and
   the ``faults`` check failed. The fault now edits the patch itself and takes the events out of the counters'
   gate enables, ``assign counter_load = clear || !rst_n``. The counters then never count, and the bench run
   prints ``bench runs: FAIL`` (``LOOKUPS: expected 1074, seen 0``).

Run record
   ``runs/signoff.csv`` had no row for the gated block, so the ``record`` check failed until the run above wrote
   one with ``--record``. A run with ``--release`` on the same layout then compared its figures with those rows
   and gave ``SIGNOFF PASS frp_cg: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the two
   project rows of ``signoff/pending`` in place.

No timing, skew, drop or routing class needed a fix. Setup is +59.7 ps at SS, worst at ``u_snoop.entry_marker``
from ``retire_valid``, a port path that the gates do not touch. It was +149.6 ps in release 1.1 and +100.1 ps in
layout 3 before the RVT gate was barred. The worst gate enable has +106.3 ps of setup at SS and +36.8 ps of
hold at FF (finding C6 in *Design review*).

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 451 s
   PASS  power        3 of 3 items passed, 461 s
           total pass 82.44 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
           drop/VDD pass 0.91714 % (at most 2), 6.42 mV at hold11000 (128.412, 25.65)
           drop/VSS pass 1.4896 % (at most 2), 10.4 mV at macro_clock_buffer_1 (119.988, 25.92)
   PASS  goals        7 of 7 items passed, 0 s
           power_mw pass 82.442 (at most 91)
           power_mw pass 82.442 (at most 82.7)
   PASS  faults       1 of 1 items passed, 49 s
   SIGNOFF PASS frp_cg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks on the same layout:

.. code-block:: text

   corner  clock       flops  macro pins  behind gates  earliest   latest    skew
   slow    core_clk     8975          22          7996     262.4    319.5    57.0
   slow    axi_clk        60           0            60     273.9    283.5     9.6
   fast    core_clk     8975          22          7996     162.2    199.5    37.3
   fast    axi_clk        60           0            60     171.1    175.9     4.9
   hold-buffer area 2.88% of cell area, limit under 10%
   SLVT share 2.2% of cells, limit 35%
   110 clock gates, each with its functional enable forced low
   SCAN SHIFT PASS
   110 clock gates watched, 0 with an unknown latch or GCLK after reset
   gating check: PASS (9035 flops, 8051 behind bank gates, 110 gates)

The views check reads the hand-off files within 2.6 ps of sign-off in setup and 1.1 ps in hold:

.. code-block:: text

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       276.2    277.6    277.5       7.9      8.2      8.2
   func   slow        57.1     60.6     59.7      26.9     25.6     25.6
   shift  fast      5644.2   5646.6   5647.0       7.9      7.6      6.8
   shift  slow      5317.3   5328.5   5326.8      26.9     25.6     25.6

Review draws of mutants
-----------------------

Sign-off's own draw caught all 30 mutants and all 20 of control. Four review draws on the gated RTL
(``signoff run signoff/frp_cg.toml --only mutants --seed N``) drew others, and each draw still passed its bars.
Their survivors, by where they lie:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Logic
   * - ``--seed 2``
     - ``'!store_init_busy'`` stuck at 1 in ``u_fp_store.sweep_row_load``
     - new gate enable
   * - ``--seed 4``
     - ``'update_here[b] && !lookup_here[b]'`` inverted in ``u_btb.g_port[0].port_data_load``
     - new gate enable
   * - ``--seed 2``
     - ``u_retire_queue.write_enable`` stuck at 1, a macro clock pin inverted, a reset constant of
       ``u_capture.filter_pointer``, ``result_match``'s compare stuck at 0
     - unchanged since release 1.1
   * - ``--seed 3``
     - ``append[3]`` stuck at 1 in the snoop table's marker select, ``!cancel`` inverted in ``replay_request``
     - unchanged since release 1.1 (the select now sits under a gated clock, with the same meaning)
   * - ``--seed 5``
     - ``u_capture.filter_used[19]`` stuck at 1, ``!epoch_change`` stuck at 1 in ``write_now``
     - unchanged since release 1.1

The two survivors in new gate enables stand in ``signoff/pending`` with their reasons. The bench is frozen for
this release, so neither gets a better test here. In the first, no run of the bench starts an epoch sweep while
the store's init sweep runs. In the second, the write data that the gate holds may equal the update's in every
reachable case, which was not proved for this release. Release 1.4 adds that proof (``make cg-btb-data-proof``):
the update data at each write grant equals that of the cycle before, so the mutant is equivalent, and its row
has left ``signoff/pending``.

Against release 1.1
-------------------

Release 1.1's figures are its sign-off run on commit 62590b0 (``build/signoff/eco1``) and its own checks. The
gated block's are the runs above. Power is over the same workload, 19,439 ns at the typical corner. Every
figure that includes the macros is an estimate, because the macro views are typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Gated block
   * - Power over the workload
     - 91.15 mW
     - 82.44 mW
   * - Registers (sequential)
     - 9.26 mW
     - 2.50 mW
   * - Clock network
     - 4.22 mW
     - 2.50 mW
   * - Logic (combinational)
     - 1.24 mW
     - 0.94 mW
   * - Leakage
     - 2.66 mW
     - 2.62 mW
   * - Macros (estimate)
     - 76.43 mW
     - 76.50 mW
   * - Internal, switching
     - 58.15 mW, 3.95 mW
     - 51.03 mW, 2.39 mW
   * - Saving of the register gates
     -
     - 8.71 mW (registers, tree and logic 8.78 mW, macros 0.07 mW more)
   * - Saving of macro gates
     -
     - none built; up to 30.75 mW by the views' idle clock edges, an estimate
   * - Flops behind bank gates
     - 0
     - 8,051 of 9,035 (89.1%), and the 60 AXI flops behind the divider
   * - Clock gates
     - 1 (the AXI divider)
     - 110 (109 bank gates and the divider)
   * - Cells after synthesis, placed
     - 49,059, 60,097
     - 38,947, 50,166
   * - Cell area
     - 7,482 um2
     - 6,712 um2
   * - Setup at SS (func, shift)
     - +149.6 ps, +5.30 ns
     - +59.7 ps, +5.33 ns
   * - Hold at FF (func, shift), at SS
     - +8.8 ps, +9.0 ps, +28.2 ps
     - +8.2 ps, +6.8 ps, +25.6 ps
   * - Skew, core_clk at SS and FF
     - 36.2 ps, 34.8 ps
     - 57.0 ps, 37.3 ps
   * - Skew, axi_clk at SS and FF
     - 6.8 ps, 5.7 ps
     - 9.6 ps, 4.9 ps
   * - Insertion delay at SS, core and AXI
     - 250.1 ps, 222.1 ps
     - 319.5 ps, 283.5 ps
   * - Static drop, VDD and VSS
     - 1.16%, 1.59%
     - 0.92%, 1.49%
   * - SLVT, LVT share of cells
     - 7.8%, 21.4%
     - 2.2%, 25.6%
   * - Hold-buffer area
     - 1.87%
     - 2.88%
   * - Utilization of the L, final
     - 55.0%
     - 53.4%
   * - Wire length
     - 634,840 um
     - 688,060 um

The registers lose 73% of their power and the tree 41%. The replay buffer falls from 3.40 to 0.21 mW and the
capture unit from 1.64 to 0.93 mW (``make cg-power-breakdown``). The saving of 8.71 mW exceeds the plan's expected
8.46 mW, whose derivation left out the internal energy of the leaf buffers behind closed gates (0.148 fJ per sink
and cycle in release 1.1). The price is in the
tree: the gates add a level, so insertion delay rises by about 70 ps on both clocks and skew at SS by 21 ps, and
the wire length by 8%, all within their limits.

Not run or open
---------------

The gating check also sets each bank gate against the mean location of the flops that it clocks. The median gate
lies 3.9 um from that centre and the farthest 29.1 um (``u_replay_buffer.u_gate_search_copy``, whose 48 flops
spread over 57.3 um), and 107 of the 109 gates lie nearer the centre than their farthest flop.

Two high-duty banks (``values[0]`` of the counters and ``last_region`` of the replay unit) lose about 7 uW
together on the larger gates that the tree gave them (finding C8).
