Replay threshold: engineering change on the routed 1.0 layout
===============================================================

Release 1.1 adds the replay threshold in ``CTRL`` bits 3:2 as an engineering change (plan, *Engineering
changes*). The patched RTL was synthesized on its own as the change's reference netlist: 49,079 cells with
9,035 registers by the synthesis summary (49,059 by sign-off's count), two registers more than release 1.0.
The change itself is ``flow/eco1.tcl`` on the final database of release 1.0, which ``make`` rebuilt first. The
rebuilt 1.0 layout is the released one: its final DEF, netlist and synthesis netlist have the same SHA-256 as
those built in a checkout of ``v1.0``.

The script
----------

The first run stopped before any edit could be judged, because the scan chains were traced through buffers
only. Repair had put inverter pairs on some chain links, so chains of 11 to 365 flops were found where there
are 564 and 565. Chains are now traced through buffers, delay cells and inverters.

The second run edited, placed and routed the change in 33 s, with no router violation and no antenna
violation. Its sign-off failed ``rtl``, ``structure``, ``equiv``, ``crossings``, ``power``, ``ir`` and
``parasitics`` for two naming faults:

#. The new cells and their output nets had the same names, which the netlist reader refuses, and which left
   sign-off's parasitics of those nets unread. Nets are now named ``eco1_net_*``.
#. The new registers were named ``u_axi_regs.ctrl_threshold[0]$_DFFE_PP_``, where the layout names every
   other register of a bus with the index escaped (``\[0\]``). The DEF then read the brackets as a bus index,
   and the parasitics of the AXI clock leaf net that the registers joined were partial. The names now take the
   escaped form.

``frozen`` also failed, because ``start`` named the release's ``.odb``, whose database revision sign-off's
timer can't read. It names the release's DEF. The third run's sign-off (``build/signoff/eco1``) passed 28 checks. ``frozen`` failed only
on the two new sinks of the clock tree, which the configuration now lists under ``except`` with its reason,
and ``record`` had no row for the change.

The edit, from the script's report (``build/eco1/flow/reports/eco1_changes.rpt``):

.. code-block:: text

   reused nets
     CTRL hold                net6068
     CTRL keep                net10024
     write data 2, inverted   net10770
     write data 3, inverted   net10771
     read data keep           _021313_
     read word 0              _021579_
     AXI reset, inverted      _009004_
     replay pass              _037612_
   scan chains before: 564 565 564 565 564 565 564 565 565 564 565 564 565 564 565 565
     u_axi_regs.ctrl_threshold\[0\]$_DFFE_PP_ clock clknet_leaf_2__011790_, chain 2 between
       u_replay.frame\[130\]$_DFFE_PP_ and u_replay.frame\[68\]$_DFFE_PP_
     u_axi_regs.ctrl_threshold\[1\]$_DFFE_PP_ clock clknet_leaf_2__011790_, chain 0 between
       u_counters.values\[81\]$_DFFE_PP_ and u_counters.values\[125\]$_DFFE_PP_, 38.45 um longer
   scan chains after: 565 565 565 565 564 565 564 565 565 564 565 564 565 564 565 565
   cells added 19, resized 0, moved 0, filler removed 81, nets routed again 36

The 13 cells of the patch were placed 0.03 to 6.4 um from the middle of their connections. Repair added two
slew buffers on the threshold net that runs from the AXI registers to the compare, and four hold delay cells on
the chain links into and out of the new registers. It gave two new cells another size and Vt, and no cell of
the frozen layout.

Planted faults
--------------

The change's configuration plants two faults in its own checks. A misread of the pass net in the change script
(the event register's name replaced by that of the region-entry register) stops the script with ``eco: the
pass net has 1 loads``. The first fault for the bench-runs check froze the slot pair counter of the replay unit,
and the recorded sign-off failed ``faults`` on it: ``+test=random +seed=2`` still passed. A second probe forced
the confidence compare to false, so that no footprint was ever replayed, and that run passed too. The random
runs check every prediction that they see but do not require that replays happen, so the replay path rests on
the directed runs (``+test=basic`` caught the frozen pair counter). The fault now stops the event counters,
which the random run reads, and ``bench runs: FAIL`` follows.

Mutants
-------

Sign-off's own draw caught 30 of 30 and 20 of 20 mutants. It put two in the replay unit's changed register
block (``pair[0]`` and ``ev_fp_replay`` stuck at 0) but none in the compare or the threshold registers. Review
draws with ``--seed 2`` to ``--seed 5`` (``signoff run --only mutants``) were run to reach the new logic: seed 3
drew ``!cancel`` stuck at 1 in ``tag_pass`` and seed 5 drew ``confident`` stuck at 1, and ``+test=reset_axi`` and
``+test=threshold`` caught them. The same draws also found 29 survivors, nearly all in logic unchanged since
release 1.0, and three of the four fell below the 85% bar of the ``all`` group. The 1.1 bench therefore gained
directed checks in the ``contention``, ``review``, ``epoch`` and ``axi`` runs: the close filter's offset compares,
snoop clears of queued and allocating closes, decrements behind a waiting close, the BTB victim pointer of each
bank, way and buffer order, buffer entries with other upper address bits, far delta targets and the snoop
table's last entry. Each draw with the final bench:

.. list-table::
   :header-rows: 1

   * - Draw
     - First 1.1 bench, all and control
     - Final 1.1 bench, all and control
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``--seed 2``
     - 25 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - ``--seed 3``
     - 25 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - ``--seed 4``
     - 25 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``--seed 5``
     - 23 of 30, 16 of 20
     - 29 of 30, 19 of 20

Of the 29 survivors, 21 are caught now. Four change no output: the retire queue's write enable stuck at 1
rewrites the newest row with its own data, the close filter's pointer starts at another of four symmetric
entries, the filter's result match only changes store-port traffic, and the init sweep's row counter inverted
visits the same rows in another order. Three are out of reach of a short run: bit 22 of a counter, an inverted
macro write clock that zero-delay simulation cannot see, and a filter entry without reset whose false skip needs
its power-up value. One is open: ``write_now`` ignoring an epoch change in the merge cycle of a close changes
only ``FP_WRITES`` and ``CONF_INVALS``, and the specification gives no close latency that would let the bench
aim a write at that cycle.

Worst paths through the new logic
---------------------------------

From the script's report on the routed change with the router's parasitics, at the slow corner for setup and
the fast corner for hold:

.. code-block:: text

   setup  axi_clk   u_axi_regs.read_data[3]/D       565.4 ps  s_axi_araddr[2] through the read multiplexer and
                                                              eco1_read_merge_3
   setup  core_clk  u_replay.unpacking/D            440.7 ps  u_fp_store.clear_region[23] through the cancel
                                                              term, the pass net and eco1_replay_pass
   setup  core_clk  u_replay.ev_fp_replay/D         464.1 ps
   setup  axi_clk   u_axi_regs.ctrl_threshold[1]/D  755.6 ps
   hold   axi_clk   u_axi_regs.read_data[3]/D        37.0 ps
   hold   core_clk  u_replay.frame[68]/SI            43.5 ps  chain link out of a new register

The threshold's own path from the AXI registers to unpacking is not among the worst. No path through the new
cells comes within 37 ps of a limit, and the block's worst paths are those of release 1.0.

Sign-off
--------

The sign-off of the change, recorded into ``runs/signoff.csv`` (``build/signoff/eco1``), passed every check
but ``record``, which has nothing to compare in the run that writes it. The run with ``--release``
(``build/signoff/eco1_release``) then gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS frp_eco1: 31 passed; not applicable: antenna, rebuilt, levels

and ``frozen`` read ``cells_added 19, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42``.

Before and after
----------------

Release 1.0 figures are those of its recorded sign-off. The change's come from its recorded sign-off with
``--release`` (``runs/signoff.csv``, rows ``frp_eco1``) and the own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (change)
   * - Cells added, resized, moved, removed
     - 
     - 19, 0, 0, 0 (81 filler cells taken out, not counted)
   * - Nets rerouted
     - 
     - 42 by sign-off's count (36 whose pins changed)
   * - Setup at SS, func and shift
     - +149.4 ps, +5.3 ns
     - +149.6 ps, +5.3 ns
   * - Hold at FF and SS
     - +8.6 ps, +28.0 ps
     - +8.8 ps, +28.2 ps
   * - Skew, ``core_clk`` and ``axi_clk`` at SS
     - 36.2 ps, 6.8 ps
     - 36.2 ps, 6.8 ps
   * - Insertion delay at SS
     - 250.1 ps, 222.1 ps
     - 250.1 ps, 222.1 ps
   * - Static IR drop, VDD and VSS
     - 1.16%, 1.59%
     - 1.16%, 1.59%
   * - Standard cells, utilization over the L
     - 60,078, 54.9%
     - 60,097, 55.0%
   * - Hold buffers, SLVT share
     - 1.87%, 7.8%
     - 1.87%, 7.8%
   * - Scan chains
     - 16 of 564 to 565 flops
     - 16 of 564 to 565 flops, 9,035 flops

Not run
-------

No flat timing with the core was run, as for release 1.0. The worst paths above use the router's parasitics;
sign-off's ``slack`` check, on its own extraction, passed with the figures in the table.
