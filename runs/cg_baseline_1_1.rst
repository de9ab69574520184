Release 1.1 power and register banks before clock gating
=========================================================

Release 1.3 puts clock gates on the register banks of the 800 MHz block. This record gives the starting point:
the sign-off power of release 1.1 taken apart, every register bank of the 1.1 RTL with its load enable and the
share of workload cycles in which that enable is high, the macro accesses, and the energies that decide when a
gate pays.

The power is that of ``make eco-signoff-level`` on commit 62590b0 (``build/signoff/eco1``). The gating work in
the tree at the time was uncommitted and does not touch the 1.1 sources in ``build/eco1/src``. Sign-off runs the
workload (``+test=workload``) on the final netlist with extracted parasitics, at the typical corner and the
1.25 ns period, for 19,439 ns (15,553 core cycles). The tables were written by these commands:

.. code-block:: text

   make power-breakdown SIGNOFF_OUT=build/signoff/eco1
   make bank-table
   make gate-rule

``make bank-table`` runs ``scripts/bank_duty.py`` with the simulator's command line from ``tools/tools.mk``, and
``make gate-rule`` runs ``scripts/gate_rule.py`` on the 1.1 sign-off run and the kit's LVT Liberty at TT and SS.

Power
-----

.. table:: Power by group

   ======================================  =====  ==========
   group                                   mW     % of total
   ======================================  =====  ==========
   total                                   91.15  100.0
   clock network                           4.22   4.6
   registers                               9.26   10.2
   combinational logic                     1.24   1.4
   SRAM macros                             76.43  83.8
   internal                                58.15  63.8
   switching                               3.95   4.3
   leakage                                 2.66   2.9
   macro power added by the configuration  26.40  29.0
   ======================================  =====  ==========

.. table:: Power by unit

   ======================================  ======  ===========  ============  ==========  ========  ==========
   unit or kind                            cells   internal mW  switching mW  leakage mW  total mW  % of total
   ======================================  ======  ===========  ============  ==========  ========  ==========
   u_replay_buffer                         3401    3.39         0.00          0.009       3.40      3.7
   u_capture                               1552    1.60         0.04          0.004       1.64      1.8
   u_fp_store                              1014    1.05         0.00          0.006       1.06      1.2
   u_btb                                   677     0.69         0.02          0.002       0.71      0.8
   u_replay                                650     0.65         0.00          0.002       0.65      0.7
   u_retire_queue                          690     0.55         0.02          0.001       0.57      0.6
   u_counters                              416     0.42         0.00          0.001       0.42      0.5
   u_btb_update                            308     0.30         0.00          0.001       0.31      0.3
   u_lookup                                234     0.26         0.02          0.001       0.28      0.3
   u_snoop                                 180     0.18         0.00          0.000       0.18      0.2
   u_axi_regs                              60      0.03         0.00          0.000       0.03      0.0
   u_clocking                              8       0.01         0.00          0.000       0.01      0.0
   macro power added by the configuration  20      0.00         0.00          0.000       26.40     29.0
   macros fakeram_256x64                   8       17.27        0.04          1.031       18.34     20.1
   macros fakeram7_64x256                  8       17.22        0.00          1.031       18.25     20.0
   macros fakeregfile_64x64                2       8.61         0.02          0.258       8.88      9.7
   macros fakeram7_256x34                  2       4.30         0.00          0.258       4.56      5.0
   clock tree buffers                      269     1.34         2.88          0.001       4.22      4.6
   repair buffers and remapped cells       9615    0.10         0.52          0.026       0.65      0.7
   logic without a unit in its name        38490   0.12         0.28          0.024       0.43      0.5
   port and scan enable buffers            348     0.04         0.07          0.001       0.11      0.1
   hold buffers                            2174    0.01         0.03          0.000       0.05      0.0
   engineering change cells                11      0.00         0.00          0.000       0.00      0.0
   fill and tap cells                      664223  0.00         0.00          0.000       0.00      0.0
   all instances                           724360  58.15        3.95          2.657       91.15     100.0
   ======================================  ======  ===========  ============  ==========  ========  ==========

Flops are named by their unit, so the unit rows hold the registers and a few tie cells.
The layout flow names its combinational cells by number, and those cells stand in their own rows. The registers
draw 9.26 mW, nearly all of it as internal energy at the clock pin. A flop whose bank never loads (the replay
buffer entries) draws 1.243 fJ a cycle, and the mean over all 9,035 flops is 1.264 fJ, so data activity adds
under 2%. The clock tree draws 4.22 mW, of which the leaf nets are 0.313 fJ per sink and cycle.

Every macro figure is an estimate. Of the 76.43 mW, 50.03 mW comes from the kit macros' Liberty views, which
exist for the typical corner only and charge 1.345 pJ on each edge of every macro clock pin whatever ``ce_in``
is. That is 2.152 mW per clock pin at 800 MHz, and 4.304 mW for a 64x64 register file with its read and write
clocks. The other 26.40 mW is the per-instance estimate of the requirements (1.5 mW for each 256x64 or 64x256
macro and 0.6 mW for each smaller one), which the sign-off configuration adds to every macro for the drop
analysis (``power.macro_mw`` in ``signoff/frp.limits.toml``). The two describe the same macros, and the total is
their sum.

Macro accesses
--------------

The bank probe (next section) also counts the cycles in which each macro clock pin sees an access (``ce_in``, or
``ren_in`` and ``wen_in`` of the register files). The idle charge is what the views charge for the other edges,
1.345 pJ for each of the two edges of every idle cycle, over the 19,439 ns of the run. It is an estimate of the
views and says nothing about the macros' real idle power.

.. table:: Macro clock pins over the workload (idle charge is an estimate)

   =================================  ==========  ==========================  ================  ===========================
   macro                              clock pins  cycles with an access       duty %            idle charge, mW
   =================================  ==========  ==========================  ================  ===========================
   tag 0 (``g_tag[0]``)               1           256 (init sweep only)       1.65              2.117
   tag 1 (``g_tag[1]``)               1           470                         3.03              2.087
   slot 4 (``g_slot[4]``)             1           166                         1.07              2.129
   slots 0 to 3 and 5 to 7            7           0                           0.00              2.152 each, 15.07
   BTB bank 0, ways 0 to 3            4           9,778 to 9,858              62.95 to 63.46    0.788 to 0.799, 3.19
   BTB bank 1, ways 0 to 3            4           5,429 to 5,476              34.95 to 35.25    1.394 to 1.401, 5.60
   retire queue files, read clock     2           14,519                      93.47             0.143 each, 0.29
   retire queue files, write clock    2           14,519                      93.47             0.143 each, 0.29
   all macros                         22                                                        30.75 of 47.35
   =================================  ==========  ==========================  ================  ===========================

The workload touches few footprint rows. Its regions all fall in one tag macro and one slot macro, and the other
tag macro is written only by the init sweep. The BTB's bank 0 sees 63% of cycles against 35% for bank 1, because
more of the workload's fetch blocks fall in bank 0. Of the 47.35 mW that the views charge for macro clock edges,
30.75 mW is charged for idle edges, and 21.40 mW of that falls on the ten footprint-store macros.

Register banks
--------------

A bank is a set of register variables that load under one condition, as the ``always_ff`` blocks write it. For
registers that reload their own value through a multiplexer (the capture queue and the snoop table), the
condition is the one under which the value can change. ``scripts/bank_duty.py`` reads the RTL, checks that every
register is in exactly one bank of the list, and writes a probe module that instantiates the frozen testbench
and reads each enable at every core clock edge through hierarchical names. The probe runs with the bench files
of ``eco/eco1/design.json`` in a run of its own. A duty counts the edges at which the enable is high, from the
first edge with the registered core reset released to the end of the run: 15,533 core cycles, and 7,766 AXI
clock edges for ``u_axi_regs``. An enable that is unknown after reset fails the run.

The list has 159 banks and 9,043 bits. The final netlist has 9,035 flops, because synthesis removes the 8 bits of
``resolve_pc`` that nothing reads. The full list, with every enable, is ``gating/banks.tsv``.

.. table:: Banks by unit (duty weighted by bits)

   ===============  =====  =====  ===============
   unit             banks  bits   mean duty %
   ===============  =====  =====  ===============
   u_replay_buffer  38     3,401  4.9
   u_capture        29     1,560  47.7
   u_fp_store       18     1,014  33.7
   u_btb            9      677    39.1
   u_replay         10     650    7.9
   u_retire_queue   9      536    41.0
   u_counters       13     416    16.9
   u_btb_update     8      308    3.8
   u_lookup         7      234    96.9
   u_snoop          5      180    4.4
   u_axi_regs       8      60     8.6
   u_clocking       5      7      85.7
   all              159    9,043  23.4
   ===============  =====  =====  ===============

.. table:: Register banks of release 1.1 over the workload

   ===============  ============================================================================================================  =====  =========  ======================================================================  =====  ==============
   unit             bank                                                                                                          count  bits each  load enable                                                             reset  duty %
   ===============  ============================================================================================================  =====  =========  ======================================================================  =====  ==============
   u_clocking       core_reset_seen_n, axi_reset_seen_n                                                                           1      2          every cycle                                                             no     100.00
   u_clocking       tick, axi_phase                                                                                               1      2          every cycle                                                             no     100.00
   u_clocking       axi_hold                                                                                                      1      1          ``joint_reset || tick``                                                 no     50.00
   u_clocking       axi_rst_n                                                                                                     1      1          ``tick || joint_reset``                                                 no     50.00
   u_clocking       core_rst_n                                                                                                    1      1          every cycle                                                             no     100.00
   u_axi_regs       held_word                                                                                                     1      10         ``address_taken``                                                       no     0.01
   u_axi_regs       held_data, held_strobe                                                                                        1      5          ``data_taken``                                                          no     0.01
   u_axi_regs       address_held, data_held, write_pending                                                                        1      3          every cycle                                                             yes    100.00
   u_axi_regs       ctrl_capture, ctrl_replay, ctrl_threshold                                                                     1      4          ``!axi_rst_n || (lane0_write && write_word == CTRL_WORD)``              yes    0.01
   u_axi_regs       ctrl_epoch                                                                                                    1      4          ``!axi_rst_n || (lane0_write && write_word == EPOCH_WORD)``             yes    0.00
   u_axi_regs       counter_clear                                                                                                 1      1          every cycle                                                             yes    100.00
   u_axi_regs       read_pending                                                                                                  1      1          every cycle                                                             yes    100.00
   u_axi_regs       read_data                                                                                                     1      32         ``!axi_rst_n || read_taken``                                            yes    0.41
   u_counters       values[k]                                                                                                     13     32         ``!rst_n || clear || events[k]``                                        yes    0.00 to 93.55
   u_lookup         lookup_valid                                                                                                  1      1          every cycle                                                             yes    100.00
   u_lookup         lookup_addr                                                                                                   1      48         ``fetch_req_valid``                                                     no     93.55
   u_lookup         l1_valid, l2_valid                                                                                            1      2          every cycle                                                             yes    100.00
   u_lookup         l1_high, l1_tag, l1_bank, l1_offset                                                                           1      32         ``lookup_valid``                                                        no     93.55
   u_lookup         l2_high, l2_tag, l2_bank, l2_offset                                                                           1      32         ``l1_valid``                                                            no     93.55
   u_lookup         l3_valid, l3_btb_hit, l3_buffer_hit, l3_offset, l3_type, l3_target, l3_replayed                               1      60         every cycle                                                             yes    100.00
   u_lookup         fetch_pred_valid, fetch_pred_hit, fetch_pred_offset, fetch_pred_type, fetch_pred_target, fetch_pred_replayed  1      59         every cycle                                                             yes    100.00
   u_replay_buffer  search_copy                                                                                                   1      48         ``search_valid``                                                        no     93.55
   u_replay_buffer  candidate_valid, candidate_offset, candidate_type, candidate_target                                           1      57         every cycle                                                             no     100.00
   u_replay_buffer  leaving                                                                                                       1      32         every cycle                                                             yes    100.00
   u_replay_buffer  held                                                                                                          1      32         ``!rst_n || drain_release || drain_done || drain_take``                 yes    0.57
   u_replay_buffer  write_pointer                                                                                                 1      32         ``!rst_n || keep[0] || keep[1]``                                        yes    0.14
   u_replay_buffer  entry_valid                                                                                                   1      32         every cycle                                                             yes    100.00
   u_replay_buffer  entry_pc[k], entry_target[k], entry_type[k]                                                                   32     99         ``write_zero[k] || write_one[k]``                                       no     0.01
   u_btb            init_busy, init_row                                                                                           1      9          ``!rst_n || init_busy``                                                 yes    1.65
   u_btb            port_enable[k], port_read[k]                                                                                  2      5          every cycle                                                             yes    100.00
   u_btb            port_write[k], port_row[k]                                                                                    2      9          ``init_busy || lookup_here[k] || update_here[k]``                       no     35.25 to 63.48
   u_btb            port_data[k]                                                                                                  2      64         ``init_busy || (!lookup_here[k] && update_here[k])``                    no     2.33 to 2.86
   u_btb            way_data[k]                                                                                                   2      256        ``port_read[k]``                                                        no     33.30 to 61.30
   u_btb_update     queue_pc[k], queue_target[k], queue_type[k], queue_far[k]                                                     4      72         ``resolve_push && queue_tail == k``                                     no     0.19 to 0.20
   u_btb_update     queue_head, queue_tail, queue_count                                                                           1      7          every cycle                                                             yes    100.00
   u_btb_update     state, operation_drain                                                                                        1      4          every cycle                                                             yes    100.00
   u_btb_update     decided_way, decided_victim                                                                                   1      5          ``state == STATE_DECIDE``                                               no     1.06
   u_btb_update     victim                                                                                                        1      4          ``!rst_n || (state == STATE_WRITE && update_grant && decided_victim)``  yes    0.00
   u_retire_queue   accepted_count, consumed_count, space, ev_retire_stall                                                        1      16         every cycle                                                             yes    100.00
   u_retire_queue   write_enable                                                                                                  1      1          every cycle                                                             yes    100.00
   u_retire_queue   write_record                                                                                                  1      101        ``push``                                                                no     93.47
   u_retire_queue   read_enable, read_return, read_addr, credits                                                                  1      11         every cycle                                                             yes    100.00
   u_retire_queue   filled                                                                                                        1      3          every cycle                                                             yes    100.00
   u_retire_queue   buffer[0]                                                                                                     1      101        ``(read_return && arrival_slot == 0) || (head_pop && 1 < filled)``      no     93.47
   u_retire_queue   buffer[1]                                                                                                     1      101        ``(read_return && arrival_slot == 1) || (head_pop && 2 < filled)``      no     0.04
   u_retire_queue   buffer[2]                                                                                                     1      101        ``(read_return && arrival_slot == 2) || (head_pop && 3 < filled)``      no     0.03
   u_retire_queue   buffer[3]                                                                                                     1      101        ``read_return && arrival_slot == 3``                                    no     0.01
   u_snoop          entry_valid, entry_done                                                                                       1      8          every cycle                                                             yes    100.00
   u_snoop          entry_region[k], entry_marker[k]                                                                              4      43         ``append[k] || clear_grant``                                            no     0.00
   u_capture        epoch_hold                                                                                                    1      1          every cycle                                                             yes    100.00
   u_capture        epoch_marker                                                                                                  1      7          ``epoch_change``                                                        no     0.00
   u_capture        queue_valid                                                                                                   1      2          every cycle                                                             yes    100.00
   u_capture        queue_close[0], queue_region[0], queue_slots[0]                                                               1      293        ``!keep[0]``                                                            no     99.34
   u_capture        queue_close[1], queue_region[1], queue_slots[1]                                                               1      293        ``!(keep[0] && keep[1])``                                               no     99.92
   u_capture        open_valid                                                                                                    1      1          ``!rst_n || epoch_change || start_open || open_snooped``                yes    43.53
   u_capture        open_region                                                                                                   1      36         ``start_open``                                                          no     43.53
   u_capture        open_count                                                                                                    1      4          ``start_open || add_slot``                                              no     90.47
   u_capture        open_slots[k]                                                                                                 8      32         ``start_open || (add_slot && open_count[2:0] == k)``                    no     43.53 to 70.93
   u_capture        ev_dropped                                                                                                    1      1          every cycle                                                             yes    100.00
   u_capture        filter_valid                                                                                                  1      4          every cycle                                                             yes    100.00
   u_capture        filter_pointer                                                                                                1      2          ``!rst_n || !epoch_change``                                             yes    100.00
   u_capture        filter_region[k]                                                                                              4      36         ``allocate[k]``                                                         no     0.05
   u_capture        filter_offset[k], filter_used[k]                                                                              4      104        ``refresh[k]``                                                          no     0.08 to 0.16
   u_capture        resolve_valid                                                                                                 1      1          every cycle                                                             yes    100.00
   u_capture        resolve_pc, resolve_target, resolve_type                                                                      1      99         ``resolve``                                                             no     1.96
   u_fp_store       epoch                                                                                                         1      4          every cycle                                                             no     100.00
   u_fp_store       store_init_busy, init_row                                                                                     1      9          ``!rst_n || store_init_busy``                                           yes    1.65
   u_fp_store       sweep_busy, sweep_row                                                                                         1      9          ``!rst_n || epoch_change || (sweep_busy && !store_init_busy)``          yes    0.00
   u_fp_store       last_grant                                                                                                    1      3          ``!rst_n || snoop_grant || replay_grant || op_grant``                   yes    1.06
   u_fp_store       stage_read, stage_wait, stage_merge                                                                           1      3          every cycle                                                             yes    100.00
   u_fp_store       held_close, held_region, held_slots                                                                           1      293        ``op_grant``                                                            no     0.68
   u_fp_store       tag_enable, slot_enable                                                                                       1      10         every cycle                                                             yes    100.00
   u_fp_store       tag_write, tag_addr                                                                                           1      9          every cycle                                                             no     100.00
   u_fp_store       tag_wdata                                                                                                     1      34         ``sweeping || write_now || snoop_grant``                                no     2.09
   u_fp_store       slot_write, slot_addr                                                                                         1      7          every cycle                                                             no     100.00
   u_fp_store       slot_wdata                                                                                                    1      256        ``stage_merge && held_close``                                           no     0.46
   u_fp_store       tag_select, slot_select                                                                                       1      10         every cycle                                                             yes    100.00
   u_fp_store       tag_word                                                                                                      1      34         every cycle                                                             no     100.00
   u_fp_store       read_slots                                                                                                    1      256        every cycle                                                             no     100.00
   u_fp_store       result_close, result_written, result_cleared                                                                  1      3          every cycle                                                             yes    100.00
   u_fp_store       result_region, result_replaced                                                                                1      37         ``stage_merge``                                                         no     0.68
   u_fp_store       clear_valid                                                                                                   1      1          every cycle                                                             yes    100.00
   u_fp_store       clear_region                                                                                                  1      36         ``snoop_grant``                                                         no     0.00
   u_replay         seen_lookup, ev_region_entry                                                                                  1      2          every cycle                                                             yes    100.00
   u_replay         last_region                                                                                                   1      36         ``lookup_valid``                                                        no     93.55
   u_replay         recent_valid                                                                                                  1      4          every cycle                                                             yes    100.00
   u_replay         recent_region                                                                                                 1      144        ``replay_grant``                                                        no     0.38
   u_replay         replay_request, reading                                                                                       1      4          every cycle                                                             yes    100.00
   u_replay         replay_region                                                                                                 1      36         ``start``                                                               no     0.41
   u_replay         unpacking, pair, ev_fp_replay                                                                                 1      4          every cycle                                                             yes    100.00
   u_replay         frame                                                                                                         1      256        ``tag_pass``                                                            no     0.24
   u_replay         insert_valid                                                                                                  1      2          every cycle                                                             yes    100.00
   u_replay         insert_region, insert_offset, insert_target, insert_type                                                      1      162        ``unpacking``                                                           no     0.39
   ===============  ============================================================================================================  =====  =========  ======================================================================  =====  ==============

The counters (``values[k]``) load on their own events: lookups 93.55%, BTB hits 79.39%, replay hits 0.37%,
region entries 40.35%, footprints written 0.23%, footprints replayed 0.24%, branches dropped 2.81%, resolve
updates dropped 1.18%, confidence invalidations 0.06%, snoop invalidations 0.00%, drains 0.27%, resolve updates
0.78% and retire stall cycles 0.00%.

The replay buffer entries hold 3,168 bits, 35% of all, and each loads once or twice in the whole run. The
capture queue's two slots (586 bits) load in 99% of cycles because an empty front slot reloads from the open
footprint every cycle. Their value changes in 90% of cycles for the same reason, so a gate there needs an enable
that also looks at the push. Five wide banks load every cycle with no enable in the RTL, although their value
seldom changes: ``read_slots`` (256 bits, changes in 1.54% of cycles), ``candidate_*`` (57 bits, 0.63%),
``tag_word`` (34 bits, 1.80%), ``leaving`` and ``entry_valid`` (32 bits each, 0.53% and 0.40%). The prediction
pipeline (``l3_*`` and ``fetch_pred_*``, 119 bits) changes in 92% of cycles. ``build/duty/changes.tsv`` gives
the change share of every bank.

The gated RTL of ``gating/rtl_0_top.patch``, ``rtl_1_a.patch`` and ``rtl_2_b.patch``, as they stood when this
record was written, was run once on the workload with a counter bound into every ``frp_clock_gate``. Each of its
106 gate enables in the core domain was high in as many cycles as the matching bank of the list, which confirms
the list's enables for every bank that those patches gate. The five AXI gates differ by one edge at most,
because that run counted from the core reset and the list counts from the AXI reset.

Gating rule
-----------

A flop whose clock stops saves its clock-pin energy and its share of the leaf net. A gate costs its own clock
pin and that pin's share of the leaf net in every cycle, and its output stage in the cycles that it is open. The
register's hold multiplexer can go once the gate holds the value. The typical figures below are sign-off's own
per-instance power where the run has them. The slow-corner figures are from the Liberty files (SS, 0.63 V), with
the leaf net scaled by the square of the supply. The Liberty energies are taken at a 20 ps clock slew, and each
adds the rows of both supply pins, as sign-off's power analysis does (the typical Liberty gives 1.252 fJ for the
flop, against 1.243 fJ measured).

.. table:: Energies per cycle, fJ

   =========================================================================  ================  ==============
   figure                                                                     TT                SS
   =========================================================================  ================  ==============
   SDFHx1 clock pin, holding (flops whose bank never loads)                   1.243             1.038
   DFFHQNx1 clock pin, holding (Liberty at both corners)                      1.215             0.990
   leaf clock net per sink (0.49 fF pin and wire)                             0.313             0.254
   saved per flop and closed cycle, :math:`E_f`                               1.556             1.291
   hold multiplexer per flop, :math:`E_m` (7,347 found, mostly OAI22xp33)     0.004             0.004 (TT)
   ICGx1 closed, :math:`E_c` (clock pin 0.390, its 2.27 fF on the net 1.114)  1.504             1.214
   ICGx1 open, :math:`E_o` (driving 4 to 99 flops)                            2.615 to 2.628    2.045 to 2.052
   =========================================================================  ================  ==============

The hold multiplexers are the cells that drive a flop's D pin and take back its own QN, directly or through one
inverter. They cost almost nothing here, because the workload seldom toggles their inputs. Per cycle an ungated
bank of W bits costs :math:`W(E_f + E_m)`, and a gated bank with duty d costs
:math:`(1 - d)E_c + d(E_o + W E_f)`. A gate that never opens gains when :math:`W > E_c / (E_f + E_m)`, which is
1.504 / 1.560 = 0.96 at TT and 1.214 / 1.295 = 0.94 at SS, so by energy a gate pays on a bank of any width that
stays closed. The gate gains below the duty

.. math::

   d^*(W) = \frac{W (E_f + E_m) - E_c}{W E_f + E_o - E_c}
          = \frac{1.560 W - 1.504}{1.556 W + 1.11} \quad \text{(TT)}

.. table:: Break-even duty

   ====  ===========  ===========
   W     TT           SS
   ====  ===========  ===========
   4     64.6%        66.2%
   8     80.9%        81.9%
   32    95.1%        95.4%
   99    98.6%        98.7%
   ====  ===========  ===========

An ICGx1 takes 0.2624 um2, 0.72 of an SDFHx1 (0.3645 um2) and 0.90 of a DFFHQNx1 (0.2916 um2). An OAI22xp33
hold multiplexer takes 0.0875 um2, so a gate that removes three of them costs no area. The rule leaves out the
logic that makes each enable and the gate's enable pin (0.44 fF, at most two transitions per opening), the leaf
buffers' own internal energy (0.148 fJ per sink, which a gate does not remove), and the effect on skew and
insertion delay. A floor on the bank width therefore has to come from area, the enable's timing and the clock
tree, not from energy. As a bound for reference, gating every bank of four bits or more that has an enable and
gains by the TT rule (110 banks, 8,063 bits) would save about 8.5 mW of the 13.5 mW that registers and the clock
tree draw.

What was not run
----------------

The duties come from the RTL run of the workload. Sign-off's power run of the same workload on the final netlist
lasts 19,439 ns, within two cycles of the RTL run's 15,553 cycles, but the two runs were not compared signal by
signal. Only the workload was measured, so banks that other runs exercise (the snoop table, the epoch sweep, the
AXI registers) show duties near zero. The clock gate energies have no sign-off figure, because the block's only
gate divides the AXI clock and opens every other cycle, so they are the Liberty's. The rule uses a 20 ps clock
slew, which was not read from the layout. The macro idle charges are estimates of typical-only views, and no
slow-corner or real SRAM figure exists for them. No gated layout was built or measured here.
