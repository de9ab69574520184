Hand-off views
==============

The hand-off views were rebuilt on the final layout and read as chip integration reads them, with ``make
check-views``, against the recorded whole sign-off of the same layout (SIGNOFF PASS, setup +149.4 ps at SS,
hold +8.6 ps at FF). The hand-off SDC of each mode is now a standalone file that the layout tool writes from the
mode's constraints, so that it no longer sources the sign-off installation. Every part of the check passes::

   signoff run signoff/frp.toml --out build/signoff/full --record
   make check-views SIGNOFF_SLACK=build/signoff/full_r1_record

::

   hand-off SDC: PASS
   timing models: PASS
   macro clock arrivals: PASS
   LEF abstract: PASS
   hand-off views: PASS

The check took 2 min 32 s, with four sessions at a time. The first check of these views, on a copy of the same
layout, failed on the shift SDC and on the LEF abstract, which were then mended as described below. Every
timer session ran in a temporary folder under ``/tmp`` with a clean environment, and with ``/opt/signoff`` and
the repository hidden under empty file systems of a mount namespace of its own. Each session looked for an entry
of both and found neither::

   sessions ran in /tmp/frp_views_awdq6fi_ with a clean environment and /opt/signoff, /work/main hidden
   visible	/opt/signoff/bin	0
   visible	/work/main/.ci	0

Standalone SDC
--------------

The constraints source the sign-off procedures and take their port budgets from ``at_mean_arrival``, which
returns ``-clock`` before the tree and adds the register nearest the mean arrival as ``-reference_pin`` after
it. Sign-off resolves it in each corner's session, so its reference register differs between corners. The
hand-off SDC is written in one session with both corners loaded, where the procedure picks the register whose
arrival lies nearest the mean at both. Every command is written back with its objects named, its budget as a
number and the comments above it, and the file says in its first line that it is generated. The writer stops on
any command that it cannot write back as a constraint, such as a ``foreach`` over ports. The reference register
and its arrivals stand in a comment::

   # Budgets on core_clk count from the clock arrival at u_capture.filter_offset[173]$_DFFE_PP_/CLK, the register
   # nearest the mean: 221.5 ps at slow and 139.7 ps at fast, against register means of 221.5 and 139.6 ps.

The check reads each file as text first (no ``source``, no variable, no call other than an SDC query, every
budget a number), and then in a session of the hand-off netlist, the kit's Liberty of the corner with the
macros' views, and ``frp.spef``. Neither file gave a warning while read, and ``check_setup -verbose`` found
nothing in ``func``. A second session per mode and corner read sign-off's own parasitics in place of
``frp.spef``, which splits the gap between the SDC and the extraction. Sign-off's figures are the worst paths
of its ``setup.rpt`` and ``hold.rpt`` for the mode and corner.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off files
     - Setup, sign-off's parasitics
     - Setup, sign-off
     - Hold, hand-off files
     - Hold, sign-off's parasitics
     - Hold, sign-off
   * - func, SS
     - 149.9
     - 150.3
     - 149.4
     - 28.5
     - 28.0
     - 28.0
   * - func, FF
     - 317.5
     - 318.2
     - 317.8
     - 8.9
     - 8.9
     - 8.6
   * - shift, SS
     - 5,479.0
     - 5,486.5
     - 5,296.2
     - 28.5
     - 28.0
     - 27.9
   * - shift, FF
     - 5,696.8
     - 5,700.0
     - 5,640.0
     - 8.9
     - 8.9
     - 8.6

In ``func`` every worst path ends where sign-off's does. The worst setup path at SS starts at the input
``retire_valid``, and the worst hold path at both corners ends at ``u_lookup.lookup_addr[35]``. On such port
paths the reference register counts, and the gap of up to 0.9 ps on sign-off's parasitics is its arrival against
that of the register that sign-off picks at the corner. The check allows 2 ps there. Between the hand-off files
and sign-off it allows the clock uncertainties (38 ps setup, 8 ps hold).

The extraction gap is larger on paths inside the block. On the layout before this one, the worst setup path at
SS ran from ``u_replay.pair[0]`` to ``u_replay.insert_target[18]``, and the router's SPEF read its data path
15.2 ps slower and its launch and capture clocks 3.5 and 3.7 ps earlier than sign-off's extraction, for 75.2 ps
of slack against sign-off's 91.0 ps. Hold read 1.0 ps better than sign-off's at FF. The same check on that
layout gave the same faults as below.

Shift mode
~~~~~~~~~~

::

   FAIL shift slow: check_setup: There are 62 unconstrained endpoints (u_axi_regs.address_held$_DFF_P_/SI,
     u_axi_regs.counter_clear$_DFF_P_/SI, u_axi_regs.ctrl_epoch[0]$_DFFE_PP_/SI and 59 more)
   FAIL shift slow: setup slack 5479.0 ps is +182.8 ps from sign-off's, more than 38 ps
   shift slow: worst setup path ends at u_btb.port_enable[3]$_DFF_P_, in sign-off at
     u_axi_regs.read_data[29]$_DFFE_PP_

With ``scan_en`` held high, the timer passes no rising edge through the AXI clock gate, whose clock arc in the
kit's sequential Liberty carries the condition ``when : "(ENA) + (!ENA * SE)"``. The 58 registers behind the gate
see only the falling edge, so their paths are not timed. Sign-off reads a copy of that Liberty without the
condition. The cause was confirmed by the check with the kit's sequential Liberty copied to
``build/views_dev/icg`` and the 40 such lines of each file removed:

.. list-table:: Shift mode (ps)
   :header-rows: 1

   * - Corner
     - Kit's Liberty, setup
     - Without the condition, setup
     - Without the condition, sign-off's parasitics
     - Sign-off
     - Unconstrained endpoints, before and after
   * - SS
     - 5,479.0
     - 5,283.2
     - 5,297.1
     - 5,296.2
     - 62, 0
   * - FF
     - 5,696.8
     - 5,635.2
     - 5,640.4
     - 5,640.0
     - 62, 0

No change to the views mends this, since the fault lies in how an OpenSTA timer reads the kit's cell. The
integration notes tell the integrator to remove the condition as sign-off does, and the check now does the same,
with run-time copies of the kit's sequential Liberty in its own folder. The final check gave::

   mode   corner     setup  same rc  sign-off    hold  same rc  sign-off
   func   fast       317.5    318.2    317.8       8.9      8.9      8.6
   func   slow       149.9    150.3    149.4      28.5     28.0     28.0
   shift  fast      5635.2   5640.4   5640.0       8.9      8.9      8.6
   shift  slow      5283.2   5297.1   5296.2      28.5     28.0     27.9

The columns are the worst slack in ps on the hand-off files, on the same files with sign-off's parasitics, and in
sign-off.

Timing models and macro clock arrivals
--------------------------------------

::

   frp_slow.lib: clk is the clock, with max clock tree path, min clock tree path, period, width
   frp_slow.lib: 236 inputs with setup and hold, 116 outputs with clock to output
   frp_slow.lib: no arcs, constant 0, driven by a tie cell: s_axi_bresp[1:0], s_axi_rresp[1:0]
   frp_slow.lib: no arcs, drives no cell (unread): s_axi_araddr[1:0], s_axi_arprot[2:0], s_axi_awaddr[1:0],
     s_axi_awprot[2:0], s_axi_wdata[31:4], s_axi_wstrb[3:1]
   frp_slow.lib: no arcs, held at 0 by case analysis in the func constraints: scan_en
   macro clock pins at slow: 22, 221.8 to 250.1 ps, largest difference from the file 0.05 ps
   macro clock pins at fast: 22, 136.4 to 167.6 ps, largest difference from the file 0.04 ps

The fast model gives the same ports. Each port without an arc was traced in the netlist to its reason. The
arrivals of ``macro_clock_arrivals.tsv`` come from the clock report on the final DEF with the functional
constraints, and were compared with the arrivals of the same pins in the session on the hand-off netlist, SPEF
and SDC. The clock report gave the insertion delays of the integration notes::

   slow    core_clk     8975          22     213.9    250.1    36.2
   slow    axi_clk        58           0     215.3    222.1     6.8
   fast    core_clk     8975          22     132.8    167.6    34.8
   fast    axi_clk        58           0     136.5    142.3     5.7

LEF abstract
------------

The abstract was read into an empty floorplan with the kit's technology LEF and one unmirrored instance of the
block. Its 399 signal pins lie on the edges and layers that the pin settings and the pin script give (west 110
and east 151 on M4, south 138 on M5), none faces the notch, and no supply pin lies on it.

The first check failed on the obstructions::

   FAIL obstructions cover the notch on 20 layers: Active, Gate, LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9,
     Pad, RVTN, RVTP, SLVTN, SLVTP, nwell, pwell
   FAIL obstructions on 20 layers reach outside the outline, such as Active from 0.000 -0.023 to 234.090 234.113

The final stage wrote the abstract with every occupied layer bloated to the bounding box, which covers the
notch, and the bloat added 0.023 um at the south and north edges. The final stage now cuts each obstruction to
the two rectangles of the L and to the outline, and the layout files it writes stayed byte for byte the same
(DEF, netlist and GDS by SHA-256)::

   frp.lef: BLOCK 234.09 x 234.09 um, notch x 0 to 78.03, y 156.06 to 234.09 um
   frp.lef: signal pin shapes by edge: east 151, south 138, west 110; layers by edge in pins.tcl: east M4, south M5, west M4
   LEF abstract: PASS

Failing cases
-------------

``tests/test_check_views.py`` runs the check on a two-flop case in ``tests/cases``. It passes on the good files
and fails on an SDC that sources the sign-off procedures, one with an unmatched port, one without output delays, a model
with an output that has no arc, an arrival 44 ps off, a pin moved into the notch and an obstruction over the
notch.

Not checked
-----------

- The TT corner, for which no timing model is written.
- The GDS, which sign-off's DRC and LVS read in the recorded whole run.
- The timing models against flat timing of the block, and the models' clock-tree-path arcs against the clock
  report.
- The supply pins beyond the notch. The abstract gives them only where straps meet the outline, on M1, M2 and
  M5 to M8, and shows none of the M9 straps that meet the bumps.
- A timer other than OpenSTA.

The GDS and Liberty rules wrote their logs into a folder that only the layout stages make, so views built in a
fresh build folder stopped at the GDS. They now make it, and the Liberty step makes its reports folder.
