Metal-only change on the block with spare cells
================================================

Release 1.4's change (``eco/eco2``, design review E6) lets a close rebuild its own region's footprint when that
footprint's confidence lies below the replay threshold. It is made on the routed database of the block with
spare cells (``build/sp/flow/11_final``, commit e602907), by rewiring spares on M1 to M5 and V1 to V4 alone
(plan, section *Spare cells and metal-only changes*).

Runs
----

* ``make eco2-signoff-level`` on commit 307adcc: the mapping, the scratch routing of the touched nets, the splice
  and the final stage in about 2.5 minutes, then sign-off with ``--release``, the own checks and the views check.
* ``signoff run signoff/frp_eco2.toml --record --out build/signoff/eco2_record`` on the same layout, whose
  figures are committed in ``runs/signoff.csv``, rows ``frp_eco2``.

The term
--------

The valid bit that the close sees becomes ``valid & !(close & below)``, where ``below`` is the AND of the two
terms from which the replay unit forms ``confidence >= threshold``. ``scripts/eco_map.py`` finds the nets by name
and by simulating the netlist's logic, and builds the term on the nearest island to each end:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Inputs
     - Output
   * - ``spare_61_nand2_0``
     - ``NAND2x1_ASAP7_75t_L``
     - (150.17, 84.24)
     - ``_41613_``, ``_41614_`` (the compare's two terms)
     - ``eco2_confident``
   * - ``spare_61_inv_0``
     - ``INVx2_ASAP7_75t_L``
     - (149.47, 84.24)
     - ``eco2_confident``
     - ``eco2_below``, the way across (about 66 um)
   * - ``spare_52_inv_0``
     - ``INVx2_ASAP7_75t_L``
     - (119.39, 120.69)
     - ``_18150_`` (the old valid bit)
     - ``eco2_match_n``
   * - ``spare_52_aoi21_0``
     - ``AOI21x1_ASAP7_75t_L``
     - (118.37, 120.69)
     - A1 ``_18127_`` (close), A2 ``eco2_below``, B ``eco2_match_n``
     - ``eco2_match``, which takes pin E of the tag check's ``_47981_`` from ``_18150_``

The ten nets rerouted are the four new ones, the four that the term taps or cuts (``_18127_``, ``_18150_``,
``_41613_``, ``_41614_``) and the tie nets of islands 52 and 61, against the goal's bound of 11. A first mapping,
a buffer across and two ``NOR2`` at the tag check, missed setup at SS by 16.4 ps in sign-off on this layout;
the ``AOI21`` saves one stage and the inverter is faster than the buffer, and the flow's estimate rose from
-1.6 to +30.4 ps.

The mapping step prints each rerouted net's half-perimeter over its cells' places, before and after the change
(``build/eco2/flow/logs/eco2_map.log``). It was printed by a rebuild of both layouts from the sources of
cecead1, whose final DEFs came out byte-identical to those signed off. The routed length is summed from the
change's final DEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Before (um)
     - After (um)
     - Routed (um)
   * - ``eco2_below``
     - 2
     - new
     - 67.55
     - 68.99
   * - ``eco2_match``
     - 2
     - new
     - 12.37
     - 12.59
   * - ``eco2_match_n``
     - 2
     - new
     - 1.03
     - 1.13
   * - ``eco2_confident``
     - 2
     - new
     - 0.70
     - 1.01
   * - ``_18127_`` (close)
     - 6
     - 21.11
     - 33.91
     - 37.43
   * - ``_18150_``
     - 2
     - 1.73
     - 11.88
     - 13.06
   * - ``_41613_``, ``_41614_``
     - 3
     - 0.43, 0.59
     - 13.45
     - 13.62, 13.98

The net across, ``eco2_below``, is longer than the 28 um reach of the spares, which bounds only the wires
between the cone and an island (plan, *Spare cells and metal-only changes*, and review row S7). The change's
timing at SS holds it.

Sign-off
--------

Excerpt of the ``--release`` run::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       12 of 12 items passed    (base layers, pins, outline, clock tree, layers V5 to M9: 0 changes)
    PASS  slack        36 of 36 items passed
    PASS  goals        11 of 11 items passed    (cells added, moved, resized 0; nets rerouted 10 of 11; 82.49 mW)
    ERROR record       0 of 1 items passed      (no rows yet; the --record run above made them)

Figures: setup at SS +58.6 ps (func), worst on the change's own path below; hold +8.8 ps; power 82.49 mW; the
cell area, cells and utilization of the block with spares, unchanged; wire length 694,545 um.

Worst path through the changed logic, setup at SS (sign-off's ``timing/func/SS/setup.rpt``)::

    u_axi_regs.ctrl_threshold[0]$_DFF_P_/QN      0.3762
    _71396_/Y (OAI22xp33, the compare)           0.6133
    spare_61_nand2_0/Y (NAND2x1)                 0.6556
    spare_61_inv_0/Y (INVx2, 12.4 fF across)     0.6950
    spare_52_aoi21_0/Y (AOI21x1)                 0.7436
    _47981_/Y (AND5x1, the tag check)            0.8111
    u_fp_store.slot_wdata[18]$_DFF_P_/D          1.3705   required 1.4291, slack +58.6 ps

No path through the spares is among the worst hold paths that sign-off lists at FF; the block's worst hold is
+8.8 ps, elsewhere.

Masks
-----

The own mask comparison (``make eco2-mask-compare``, ``scripts/gds_masks.py``) reads the merged GDS of the block
with spares and of the change layer by layer. Layers that differ, every one in the plan's list:

.. code-block:: text

   layer              gds  shapes before  shapes after  changed um2  changed texts  allowed
   M2                20/0         756337        756349       0.1973              0  yes
   V1                21/0        3062317       3062320       0.0152              0  yes
   V2                25/0         296949        296960       0.0204              0  yes
   M3                30/0         611545        611621       0.2862              0  yes
   V3                35/0         143916        143953       0.0177              0  yes
   M4                40/0         327213        327365       2.2381              0  yes
   V4                45/0         134726        134787       0.0374              0  yes
   M5                50/0         240433        240526       2.1067              0  yes
   mask compare: PASS    (49 layers with shapes; 1,155 s on 4 threads)

M1 holds three shapes more, with no changed area. Every other layer, from the wells to M9 and its vias, has the
same shapes. The comparison fails on a changed layer outside the list, as its tests show on a changed metal
layer outside their list, a changed base layer (``GATE``), a moved label and an unknown layer.

Picture
-------

``runs/images/eco2_wiring.png`` (``make eco2-wiring-picture``) draws the change's nets in red over the routed
layout, with a ring around each spare that it uses.
