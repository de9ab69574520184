Releases
========

Each release is a signed-off layout of Lenticular-FRP with its views, constraints and integration notes. Release
1.0 is the first hand-off. Release 1.1 adds the replay threshold as an engineering change on the routed layout of
release 1.0, which stays frozen. Release 1.2 adds the 1 GHz grade, a second layout of the function of release
1.1 at a 1.0 ns core clock. Release 1.3 is a new layout of the 800 MHz block of release 1.1 with clock gates on
its register banks. Release 1.4 builds the gated block anew with spare cells in its base layers, and makes a
functional change on them by metal alone. Release 1.5 adds a derivative with the footprint slots in two larger
macros, in a smaller L. Release 1.6 mends the close filter in release 1.4's change, the derivative and the grade,
and withdraws releases 1.0, 1.1 and 1.3. Release 1.7 mends the registered core reset in the same three levels.
``make signoff`` in one checkout rebuilds and signs off every level that is delivered, in three sequences side by
side, with the sign-off command itself running for one level at a time: the block with spares and its metal-only
change, the derivative and the grade.

Release 1.7
-----------

Release 1.7 mends the clocking unit's registered core reset in every level that is still delivered (run record
*Core reset mend on three levels*). After a joint reset whose two inputs were both sampled low at one edge only,
the registered core reset rose at the release edge R instead of R+3, so ``retire_ready`` and ``snoop_ready`` were
high in the cycle after R, and a record and a snoop accepted then were lost when the hold of the joint reset
pulled the registered reset low again. The register is now also held low while the joint reset lasts, and every
joint reset follows the table of *Interface and behaviour*, *Clocks and resets*. The registered AXI reset already
did so and is unchanged. The mend is a change of its own, ``eco/eco4``, whose patches apply after those of
release 1.6's mend (``eco/eco3``):

- ``frp_eco2``, release 1.4's change, takes the mend by metal alone on the routed layout of the block with spare
  cells: a NAND2 and an inverter on island 10 rewired on M1 to M5 and V1 to V4, beside the ten spares of release
  1.4's term and release 1.6's mend, with no cell added, moved or resized and 33 nets routed again.
- ``frp_m14``, the derivative, and ``frp_1g``, the 1 GHz grade, are built anew from synthesis to GDS from the
  mended sources with their flow settings unchanged.

``frp_sp`` stays in the build as the frozen layout of ``frp_eco2``, and the withdrawn levels stay as release 1.6
left them.

The release commit is 4dc9bc2, which carries the annotated tag ``v1.7``. ``make signoff`` in a clean checkout of
that commit gave **SIGNOFF PASS** with ``--release`` for all four levels, with every own check and every views
check passing and every final DEF as recorded, in 1 h 16 min 23 s (run record *Release 1.7 from a clean
checkout*).

Sign-off
~~~~~~~~

All three levels gave **SIGNOFF PASS** in their ``--record`` runs and again with ``--release`` in the clean
checkout, with every own check and every views check passing on each. Their limits are unchanged. ``signoff/pending`` no longer lists the views check of
``frp_eco2``, which passes on this layout (below).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``frp_eco2``
     - ``frp_1g``
     - ``frp_m14``
   * - Power over the workload
     - 83.5 mW, goal 82.7 mW; grade none; derivative 83.5 mW, goal 70.0 mW
     - 82.49 mW
     - 113.48 mW
     - 62.37 mW
   * - Setup at SS, hold at FF (worst of modes)
     - slack >= 0
     - +58.6 ps, +8.7 ps
     - +74.4 ps, +4.5 ps
     - +123.0 ps, +9.5 ps
   * - Skew and insertion delay, core_clk at SS
     - 80 ps, 350 ps
     - 45.6 ps, 284.0 ps
     - 42.6 ps, 252.8 ps
     - 39.1 ps, 272.0 ps
   * - Static IR drop, VDD and VSS
     - 2%
     - 0.91%, 1.48%
     - 1.30%, 1.90%
     - 0.97%, 1.46%
   * - Cells placed, cell area, final utilization of the L
     - about 50,000; 52%
     - 51,401; 6,897 um2; 53.8%
     - 61,133; 7,550 um2; 55.1%
     - 48,240; 6,629 um2; 56.7%
   * - Change to the frozen layout
     - 0 cells added, moved, resized; the 33 nets of the three terms
     - 0, 0, 0; 33 nets; layers that differ M2 to M5 and V1 to V4 (``make eco2-mask-compare``)
     - new layout
     - new layout
   * - Spare reach
     - 28 um from every logic cell to each kind
     - 20.8 um at most, as release 1.4
     - no spares
     - 20.33 um at most, 86 islands

The bench of each level gains four joint resets of one edge in ``+test=reset_joint``, which fail on the sources
of release 1.6 and pass with the mend. Coverage stays at 100% of lines and branches, and every drawn mutant is
caught on each level.

Hand-off files
~~~~~~~~~~~~~~

The lists of files are those of release 1.5. ``make eco2-views``, ``make m14-views`` and ``make grade-views`` write
them, and the views checks read them as an integrator does: the derivative within 0.5 ps of sign-off's setup and
0.4 ps of its hold, the grade within 0.6 ps and 0.5 ps with sign-off's parasitics and 1.2 ps below sign-off's
setup with the router's, and the 800 MHz block within 0.2 ps and 0.4 ps with sign-off's parasitics and 28.1 ps
below sign-off's setup with the router's. In shift mode at SS the 800 MHz block's hand-off SDC and sign-off now
read the same worst setup within 0.1 ps with sign-off's parasitics: sign-off's own pick of the reference register
moved to ``u_retire_queue.buffer[192]``, whose arrival lies close to that of the hand-off SDC's
``u_retire_queue.buffer[72]``. The rule that picks the two references is unchanged, so a later layout can set them
apart again. The integration notes state what differs for an integrator in the section on each level.

What was not checked, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.4 to 1.6 holds for their levels, except the views miss of ``frp_eco2``, which no
longer occurs. Besides that:

- Hold at FF in the grade is +4.5 ps in shift mode, on the input path from ``s_axi_wstrb[0]`` to
  ``u_axi_regs.held_strobe``, and +8.5 ps in ``func``.
- The mend is checked by the bench's directed cases and by sign-off's equivalence and gate-level runs on each
  level. The proof of the clocking unit (``make proof``) covers the divider and the registered AXI reset, not
  the registered core reset's timing after a joint reset.
- The grade's VSS drop of 1.90% leaves 0.10 points of the 2% to the levels above it.

Release 1.6
-----------

Release 1.6 mends the capture unit's close filter in every level that is still delivered (run record *Close
filter mend on three levels*). A close was judged on a filter entry in the cycle in which another region's close
result took that entry, after replacing the close's region at its index, and while a snoop clear requested the
store port. The close was then skipped, and its region's footprint was lost until a later close of the region
read the store. Such a close now reads the store (*Interface and behaviour*, *Close filter*). The mend is a
change of its own, ``eco/eco3``, whose patches apply last to the sources of each level:

- ``frp_eco2``, release 1.4's change, takes the mend by metal alone on the routed layout of the block with spare
  cells: six more spares on islands 100 and 19 rewired on M1 to M5 and V1 to V4, beside the four of release 1.4's
  term, with no cell added, moved or resized and 28 nets routed again.
- ``frp_m14``, the derivative, and ``frp_1g``, the 1 GHz grade, are built anew from synthesis to GDS from the
  mended sources. The grade's power straps stop 1.5 um from the macros along their length, where the flow's
  2 um left the outer rail of a row below the slot macros without straps (plan, *Power grid*).

Releases 1.0 (``frp``), 1.1 (``frp_eco1``) and 1.3 (``frp_cg``) carry the fault and are withdrawn in favour of
release 1.6's 800 MHz block, ``frp_eco2``, which has their function with the register clock gates, the spare
cells, the rebuild of release 1.4 and the mend. The block with spare cells, ``frp_sp``, is no longer a hand-off
either. It stays in the build and is signed off as the frozen layout from which ``frp_eco2`` is made. The
withdrawn levels' configurations and scripts, release 1.1's layout change ``flow/eco1.tcl`` among them, stay in
the tree outside ``make signoff`` and CI, and run at commit 1e698f1 (tag ``v1.5``).

The release commit is a7cecff, which carries the annotated tag ``v1.6``. ``make signoff`` in a clean checkout of
that commit gave **SIGNOFF PASS** with ``--release`` for all four levels, with every own check passing and every
final DEF as recorded, in 1 h 7 min 38 s (run record *Release 1.6 from a clean checkout*). The views check of
``frp_eco2`` failed in shift mode, as below, and the run ended with ``failed: eco2``.

Sign-off
~~~~~~~~

All three levels gave **SIGNOFF PASS** in their ``--record`` runs and again with ``--release`` in the clean
checkout, with every own check passing on each. The views check of ``frp_m14`` and ``frp_1g`` passed; that of ``frp_eco2``
failed in shift mode (listed in ``signoff/pending`` until release 1.7, and *What was not checked*). Their
limits are unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``frp_eco2``
     - ``frp_1g``
     - ``frp_m14``
   * - Power over the workload
     - 83.5 mW, goal 82.7 mW; grade none; derivative 83.5 mW, goal 70.0 mW
     - 82.49 mW
     - 113.22 mW
     - 62.56 mW
   * - Setup at SS, hold at FF (worst of modes)
     - slack >= 0
     - +58.9 ps, +9.2 ps
     - +66.1 ps, +4.7 ps
     - +85.5 ps, +8.5 ps
   * - Skew and insertion delay, core_clk at SS
     - 80 ps, 350 ps
     - 45.6 ps, 284.0 ps
     - 27.2 ps, 240.6 ps
     - 41.8 ps, 281.2 ps
   * - Static IR drop, VDD and VSS
     - 2%
     - 0.91%, 1.48%
     - 1.18%, 1.89%
     - 0.99%, 1.43%
   * - Cells placed, cell area, final utilization of the L
     - about 50,000; 52%
     - 51,401; 6,897 um2; 53.8%
     - 61,140; 7,511 um2; 55.0%
     - 48,200; 6,604 um2; 56.6%
   * - Change to the frozen layout
     - 0 cells added, moved, resized; the 28 nets of the two terms
     - 0, 0, 0; 28 nets; layers that differ M2 to M5 and V1 to V4 (``make eco2-mask-compare``)
     - new layout
     - new layout
   * - Spare reach
     - 28 um from every logic cell to each kind
     - 20.8 um at most, as release 1.4
     - no spares
     - 20.68 um at most, 88 islands

The bench of each level gains the mend's cases, which fail on the sources as released and pass with the mend.
Coverage stays at 100% of lines and branches, and every drawn mutant is caught on each level.

Hand-off files
~~~~~~~~~~~~~~

The lists of files are those of release 1.5. ``make eco2-views``, ``make m14-views`` and ``make grade-views`` write
them, and the views checks read them as an integrator does (the derivative within 3.0 ps of sign-off's setup in
``func`` and 0.6 ps of its hold, the grade within 0.9 ps and 1.1 ps with sign-off's parasitics and 10.5 ps below
sign-off's setup with the router's, and the 800 MHz block within 0.3 ps in ``func`` with sign-off's parasitics and
27.3 ps below with the router's). The integration notes state what differs for an integrator in the section on each
level.

What was not checked, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.4 and 1.5 holds for their levels. Besides that:

- The bench of release 1.4's change fails seven seeds of ``+test=random_rebuild`` between 1 and 60 that no sign-off
  or own check runs, each from the bench: an expected replay target that a matching drained way still shadows, a
  record still offered when a round stops its traffic, and a seed that replays only live branches. None was
  mended.
- That bench's model of the close filter stops counting ``FP_WRITES`` exactly when operations in flight could
  decide a close either way, so its random runs could not catch the windows that the mend closes. The directed
  cases do.
- The snoop rule is conservative: any clear that requests the store port makes every close built then read the
  store. *Interface and behaviour* does not say whether a record whose close the filter will skip needs room in
  the store-operation queue, nor when a decrement that leaves the footprint valid stops being in flight.
- Hold at FF in the grade is +4.7 ps, on an input path from ``retire_valid``, against +8.6 ps in release 1.2.
- The views check of ``frp_eco2`` fails in shift mode at SS. Its hand-off SDC counts the shift budgets from
  ``u_retire_queue.buffer[72]``, the register nearest the mean clock arrival on the router's parasitics, and
  sign-off picks ``u_capture.filter_used[15]`` on its own extraction. With sign-off's parasitics the hand-off SDC
  reads the worst shift setup slack 2.5 ps below sign-off's +5388.2 ps, over the check's 2 ps.

Release 1.5
-----------

Release 1.5 adds a derivative for a later chip, level ``frp_m14`` (plan, *Derivative with two slot macros*). Its
function is that of release 1.4's change, and its footprint slots sit in two ``fakeram7_256x256`` macros instead
of eight ``fakeram7_64x256``, 14 macros in all. The slot word of index i is row i[7:0] of slot macro i[8]
(*Interface and behaviour*). The L keeps its 78.03 um notch and shrinks to a 199.26 um box, 39,705 um2 against
54,798 um2. The derivative runs release 1.4's change bench unchanged with a 256x256 macro model of its own, its
bank table was measured again with the same gate choices, and its spare islands were derived again for the new
outline. Releases 1.0 to 1.4 are unchanged.

The release commit is 1e698f1, which carries the annotated tag ``v1.5``. ``make signoff`` in a clean checkout
of that commit signed off all seven levels, every level after release 1.0 with ``--release``, and passed the own
checks and the views check of each, in 3 h 1 min 56 s with two sequences of levels side by side (run record
*Release 1.5 from a clean checkout*). Every final DEF came out byte-identical to the one signed off before,
releases 1.0 to 1.4 as released.

Sign-off
~~~~~~~~

The derivative gave **SIGNOFF PASS**, with every own check and the views check passing on its layout (run
record *Derivative: closure and sign-off*). Its limits are release 1.4's at 800 MHz, with an outline of at most
41,000 um2, a power bound of 83.5 mW and 3.0 mW for each 256x256 macro in the drop analysis. Its configuration
holds the plan's expected power, at most 70.0 mW, as a goal.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``frp_m14``
   * - Power over the workload
     - under 83.5 mW, goal 70.0 mW
     - 62.55 mW, of which 56.80 mW macros (estimate), leakage 1.86 mW
   * - Setup at SS, hold (worst of modes and corners)
     - slack >= 0
     - +123.5 ps, +10.0 ps
   * - Skew and insertion delay, core_clk at SS
     - 80 ps, 350 ps
     - 47.9 ps, 292.2 ps
   * - Static IR drop, VDD and VSS
     - 2%
     - 1.11%, 1.47%
   * - Outline, utilization of the L at the floorplan and final
     - 41,000 um2; 52%
     - 39,705 um2; 51.9%, 56.7%
   * - Cells placed, cell area
     - about 50,000
     - 48,787; 6,646 um2
   * - Spare reach
     - 28 um from every logic cell to each kind
     - 20.87 um at most, 88 islands
   * - Gating, scan shift, four-state, proof, bench runs
     - as release 1.4
     - 16 chains of 569 to 570 flops; none of 125 gates unknown; proved; the four runs pass

Coverage and mutants reach 100% with the change's bench, and no mutant survived. The design review of the
derivative (rows D1 to D8) came after its first layout had been built, and so did the commit of its power goal.
Both are recorded in *Design review*.

Hand-off files
~~~~~~~~~~~~~~

``make m14-views`` writes release 1.0's list of files with one SPEF a corner (``frp_slow.spef``,
``frp_fast.spef``) in place of ``frp.spef``, extracted with one layer of surroundings each way, and writes the
timing models and the macro clock arrivals from them. ``make m14-check-views`` reads them within 0.8 ps of
sign-off's setup and 0.4 ps of its hold at both corners. The cause of release 1.4's gap of 28 ps is the router's
default extraction, which reads 7.4% more wire capacitance than sign-off's. The integration notes, section
*Derivative with two slot macros (release 1.5)*, state what differs.

What was not checked, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.4 holds, except the views' gap, which the derivative's SPEFs close. Besides that:

- The fakeram views give a 64x256 and a 256x256 macro the same energy per clock edge and the same access time.
  Most of the derivative's saving at the macros therefore comes from having six fewer macros in the views, not
  from a measured property of larger SRAMs, which cost more per access. The macro power, 56.80 mW, is an
  estimate, and so is every power figure that includes it.
- The plan's expected power, 68.8 mW, left out the drop analysis's macro power that sign-off adds to the total,
  6.0 mW less for the derivative, so the measured figure lies 6.2 mW below it.
- The plan expected a 15% shorter clock tree, but the insertion delay came out 8.2 ps longer than release 1.4's.
- The extraction setting of the derivative's SPEFs was matched against sign-off's extraction on three layouts.
  Short nets still read 8 to 15% heavy, and the clock arrivals read about 3 ps early against sign-off's.
- No flat timing with the core and no derivative of the 1 GHz grade were run.

Release 1.4
-----------

Release 1.4 has two levels (plan, *Spare cells and metal-only changes*):

- ``frp_sp``, the gated block of release 1.3 built anew from synthesis to GDS in ``build/sp``, with the same RTL
  and gating patches, outline, macros, pins, grid and gate plan, and 118 islands of spare cells: 1,416 spares,
  2.8% of the placed cells, within 20.8 um of every logic cell for each kind against the plan's 28 um. Its
  118 spare flops hang on 15 spare clock gates, which the core reset and ``scan_en`` open.
- ``frp_eco2``, a metal-only change on the routed database of ``frp_sp`` that fixes review finding E6: a close
  that finds its own region's footprint below the replay threshold rebuilds it (*Interface and behaviour*,
  changes of release 1.4). It rewires four spares on M1 to M5 and V1 to V4 and adds, moves and resizes no cell.
  Its RTL, bench and model patches are in ``eco/eco2``.

The release commit is bcc5c99, which carries the annotated tag ``v1.4``. ``make signoff`` in a clean checkout of that
commit signed off all six levels, the last five with ``--release``, and passed the own checks and the views
check of each, in 4 h 17 min 24 s (run record *Release 1.4 from a clean checkout*). Every final DEF came out byte-identical
to the one signed off before, releases 1.0 to 1.3 as released. Release 1.4 adds two own checks: the spare check
reads the nets of every spare input, and ``make cg-btb-data-proof`` proves the gated BTB's write data.

Sign-off
~~~~~~~~

Both levels gave **SIGNOFF PASS** with ``--release``, with every own check and the views check passing on their
layouts (run records *Block with spare cells: closure and sign-off* and *Metal-only change on the block with
spare cells*). Their limits are release 1.3's at 800 MHz with a power bound of 83.5 mW, and each configuration
holds the plan's expected power, at most 82.7 mW, as a goal.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``frp_sp``
     - ``frp_eco2``
   * - Power over the workload
     - under 83.5 mW, goal 82.7 mW
     - 82.49 mW, leakage 2.64 mW
     - 82.49 mW
   * - Setup at SS, hold (worst of modes and corners)
     - slack >= 0
     - +96.5 ps, +9.1 ps
     - +58.6 ps (on the change's path), +8.8 ps
   * - Skew and insertion delay, core_clk at SS
     - 80 ps, 350 ps
     - 45.6 ps, 284.0 ps
     - the same tree
   * - Static IR drop, VDD and VSS
     - 2%
     - 0.91%, 1.48%
     - 0.91%, 1.48%
   * - Cells placed, cell area, utilization of the L
     - about 50,000; 52%
     - 51,401; 6,897 um2; 53.8%
     - unchanged
   * - Change to the frozen layout
     - 0 cells added, moved, resized; at most 11 nets
     -
     - 0, 0, 0; 10 nets; layers that differ M2 to M5 and V1 to V4 (``make eco2-mask-compare``)
   * - Spare reach
     - 28 um from every logic cell to each kind
     - 20.8 um at most
     - unchanged
   * - Gating, scan shift, four-state, proof
     - as release 1.3, and every spare flop on a spare gate
     - 16 chains of 572 to 573 flops; none of 125 gates unknown; proved
     - the same

The change's bench, a patch applied in the copy, adds directed runs for thresholds 2 and 3, a close that the
filter skips, a snoop clear and an epoch change against footprints below the threshold and a threshold write
with the store port busy, and random runs at thresholds 0 to 3 that fail unless replays and rebuilds happen. It
passes every run of the release 1.1 bench, and coverage and mutants reach the 1.0 bars with the new logic among
the mutated code. Its case RB-D fails on the sweep-row survivor of release 1.3. The BTB write data's survivor
is an equivalent mutant: ``make cg-btb-data-proof``, an own check of the gated block since release 1.4, proves
that the update data at each write grant equals that of the cycle before, and that the mutated BTB writes the
same words.

Hand-off files
~~~~~~~~~~~~~~

``make sp-views`` and ``make eco2-views`` write release 1.0's list of files for each level into its build
folder, and ``make sp-check-views`` and ``make eco2-check-views`` read them as an integrator does: every port
constrained in both modes. With the router's extraction the worst setup slack at SS reads 10.5 ps below
sign-off's on the block with spares and 28.0 ps below on the changed block (+30.6 against +58.6 ps, on the
change's path); hold is within 0.4 and 0.7 ps. The
integration notes, section *Block with spare cells (release 1.4)*, state what differs.

What was not checked, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.3 holds. Besides that:

- Review rows S5 and S6 stay open (*Design review*). A change that takes a spare flop, on either clock, was
  planned but not made or signed off, and no hold repair from spares was run.
- The change's net between its two islands is 67.6 um, beyond the spares' 28 um reach, and is held only by the
  change's timing at SS (review row S7).


Release 1.3
-----------

Release 1.3 gives the register banks of the 800 MHz block functional clock gates, for power (plan, *Clock
gating*). Its function is that of release 1.1, replay threshold included, with the same 20 macros,
``REPLAY_ENTRIES`` of 32, outline, pins, grid and constraints. It is a new implementation from synthesis to GDS
and views, built in ``build/cg`` from the 1.1 sources with the gating patches of ``gating/``, and signed off by
``signoff/frp_cg.toml``, which includes the locked limits of the gated block. The RTL changed after freeze for
this item of the specification: 109 instances of ``frp_clock_gate``, one for each bank that the gate rule
selects, each with ``scan_en`` as its test enable and, where the bank has a reset, the registered reset in its
enable. The testbench is that of release 1.1, unchanged, and passes on the gated RTL and netlists. The flow
changed in two places that release 1.0 does not reach: the chains link the flops behind one gate in a row, and
the macros join only leaves that no gate can stop. Clock gates are kept off RVT. The 1 GHz grade of release 1.2
is not gated.

The release commit is 9d9b1eb, which carries the annotated tag ``v1.3``. ``make signoff`` in a clean checkout of
that commit signed off release 1.0, release 1.1, the grade and the gated block, the last three with
``--release``, and passed the own checks and the views check of each, in 94 min 23 s (run record *Release 1.3
from a clean checkout*). Releases 1.0, 1.1 and 1.2 come out of the same checkout unchanged, and the gated block's
final DEF is that of its closure in the working tree.

Sign-off
~~~~~~~~

The gated block gave **SIGNOFF PASS** with ``--release``, 30 checks passed, and its own checks and the check of
its views passed (run record *Gated block: closure and sign-off*). Its limits are those of release 1.0 with the locked
power bound of 91.0 mW, and the configuration adds the plan's expected power, at most 82.7 mW, as a goal.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Check
   * - Power over the workload
     - under 91.0 mW, goal 82.7 mW
     - 82.44 mW, of which 76.50 mW macros (estimate)
     - sign-off ``power``, ``goals``
   * - Setup at SS, 5% OCV, 38 ps uncertainty
     - slack >= 0
     - +59.7 ps (func), +5.33 ns (shift)
     - sign-off ``slack``
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +8.2 ps at FF (func), +6.8 ps (shift), +25.6 ps at SS
     - sign-off ``slack``
   * - Skew at flops and SRAM clock pins, every sink behind a gate counted
     - 80 ps
     - ``core_clk`` 57.0 ps (SS), 37.3 ps (FF), ``axi_clk`` 9.6 ps, 4.9 ps
     - ``make cg-clock-report``
   * - Insertion delay at SS
     - 350 ps core, 420 ps AXI
     - 319.5 ps, 283.5 ps
     - ``make cg-clock-report``
   * - SLVT share of cells, hold buffers
     - 35%, under 10% of cell area
     - 2.2%, 2.88%
     - ``make cg-slvt-share``, ``make cg-hold-area``
   * - Static IR drop per rail
     - 2%
     - VDD 0.92%, VSS 1.49%
     - sign-off ``ir``
   * - Outline
     - 54,800 um2
     - 54,798 um2, utilization 53.4% over the L
     - sign-off ``goals``, ``make cg-utilization``
   * - Lookup and retire rate, lookup latency, region entry to slot 0
     - 100%, 100%, 4 cycles, 7 cycles
     - 100%, 100%, 4 cycles, 6 cycles
     - bench ``+test=workload``
   * - DRC, LVS, routing
     - no marker, clean
     - 0, clean, 0 router violations
     - sign-off ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90%; 85% and 70% caught
     - 100% lines and branches; every drawn mutant caught
     - sign-off ``coverage``, ``mutants``
   * - Gating, scan shift, four-state, proof
     - every selected bank gated, every chain, no unknown control output or gate
     - 8,051 of 9,035 flops behind 109 bank gates; 16 chains of 564 to 565 flops with every functional enable
       low; none of 110 gates unknown; proved
     - ``make cg-own-checks``

The gated block has 38,947 cells after synthesis and 50,166 in the final layout, 25.6% LVT, 72.2% RVT and 2.2%
SLVT. Against release 1.1, the registers draw 2.50 mW instead of 9.26 mW and the clock network 2.50 mW instead
of 4.22 mW, and the register gates save 8.71 mW in all. The macros are not gated. By the views' clock energy,
gates on the macro clocks could have removed up to 30.75 mW more, an estimate that rests on the typical-only
views alone.

Hand-off files
~~~~~~~~~~~~~~

``make cg-views`` writes the files of release 1.0's list below into ``build/cg/flow/views/``, built from the
gated layout. ``make cg-check-views`` read them as an integrator does: every port is constrained in both modes,
and the worst slack is within 2.6 ps of sign-off's in setup and 1.1 ps in hold. The integration notes, section
*Gated block (release 1.3)*, state what differs for an integrator.

What was not checked, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.0 and 1.1 holds for the gated block, whose bench is that of release 1.1.
Besides that:

- Every power figure that includes the macros is an estimate, and so is the saving that gates on the macro
  clocks would give. The enable duties that chose the banks, and the expected power, come from the workload
  alone.
- Two high-duty banks, ``values[0]`` of the counters and ``last_region`` of the replay unit, lose about 7 uW
  together, because the tree gave their gates larger cells than the rule priced (finding C8 in *Design
  review*).
- Hold at FF is +6.8 ps in shift and +8.2 ps in ``func``, thinner than release 1.1's, and setup at SS is
  +59.7 ps against +149.6 ps in release 1.1.
- Review draws of mutants on the gated RTL (``--seed 2`` to ``--seed 5``) leave two survivors in new gate
  enables and eight in logic unchanged since release 1.1 (run record *Gated block: closure and sign-off*). The
  bench is frozen, so none got a better test. The sweep row's survivor stands in ``signoff/pending``. The BTB
  write data's was proved equivalent in release 1.4 (``make cg-btb-data-proof``).
- Each gate's place beside its bank is measured against the mean location of its flops (median 3.9 um,
  largest 29.1 um), with no limit of the specification to hold it to.

Release 1.2
-----------

Release 1.2 is the 1 GHz grade of the block for the faster core bin (plan, *1 GHz grade*). Its function is that
of release 1.1, replay threshold included, with the same 20 macros, ``REPLAY_ENTRIES`` of 32 and the same
outline. It is a new implementation from synthesis to GDS and views, built in ``build/1g`` from the 1.1 sources
with the grade's constraints (``constraints/1g``) and configuration (``signoff/frp_1g.toml``), which includes
the grade's locked limits. The release commit is 222f593, which carries the annotated tag ``v1.2``. ``make
signoff`` in a clean checkout of that commit signed off release 1.0, release 1.1 with ``--release`` and the grade
with ``--release``, and passed the own checks and the views check of each, in 61 min 27 s (run record *Release
1.2 from a clean checkout*). Releases 1.0 and 1.1 come out of the same checkout unchanged: the rebuilt 1.0 final
DEF, netlist and synthesis netlist, and the 1.1 final DEF, have the SHA-256 of those released, and the grade's
final DEF is that of its closure in the working tree.

The RTL, the bench, the floorplan, the pins, the macro arrangement, the power grid and the clock tree are those
of release 1.1. The paths at 1.0 ns called for none of them to change (run record *1 GHz grade: first placed
paths*). One script changed: the ECO stage now also repairs slew with the scan enable free, which the grade
needed and release 1.0 does not reach.

Sign-off
~~~~~~~~

The grade gave **SIGNOFF PASS** with ``--release``, and its own checks and the check of its views passed (run
record *1 GHz grade: closure and sign-off*). The limits that differ from release 1.1 are the grade's: periods of
1.0 and 2.0 ns, port budgets at 0.8 times the 800 MHz ones and macro power for the drop at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Check
   * - Setup at SS, 5% OCV, 38 ps uncertainty
     - slack >= 0 at 1.0 ns
     - +40.1 ps (func), +5.37 ns (shift)
     - sign-off ``slack``
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +9.4 ps at FF (func), +8.6 ps (shift), +27.4 ps at SS
     - sign-off ``slack``
   * - Skew at flops and SRAM clock pins
     - 80 ps
     - ``core_clk`` 41.1 ps (SS), 33.1 ps (FF), ``axi_clk`` 10.6 ps, 7.0 ps
     - ``make grade-clock-report``
   * - Insertion delay at SS
     - 350 ps core, 420 ps AXI
     - 262.2 ps, 236.5 ps
     - ``make grade-clock-report``
   * - SLVT share of cells, hold buffers
     - 35%, under 10% of cell area
     - 10.4%, 2.24%
     - ``make grade-slvt-share``, ``make grade-hold-area``
   * - Static IR drop per rail
     - 2%, macros at 1.875 and 0.75 mW
     - VDD 1.17%, VSS 1.90%
     - sign-off ``ir``
   * - Outline
     - 54,800 um2
     - 54,798 um2, utilization 55.2% over the L
     - sign-off ``goals``, ``make grade-utilization``
   * - Lookup and retire rate, lookup latency, region entry to slot 0
     - 100%, 100%, 4 cycles, 7 cycles
     - 100%, 100%, 4 cycles, 6 cycles
     - bench ``+test=workload`` at 1.0 ns
   * - DRC, LVS, routing
     - no marker, clean
     - 0, clean, 0 router violations
     - sign-off ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90%; 85% and 70% caught
     - 100% lines and branches; 30 of 30 and 20 of 20
     - sign-off ``coverage``, ``mutants``
   * - Scan shift, four-state, proof
     - every chain, no unknown control output
     - 16 chains of 564 to 565 flops; none unknown; proved
     - ``make grade-own-checks``

The grade has 50,063 cells after synthesis and 61,244 in the final layout, 27.5% LVT, 62.1% RVT and 10.4% SLVT.
It draws 113.5 mW over the workload, against 91.2 mW at 800 MHz.

Hand-off files
~~~~~~~~~~~~~~

``make grade-views`` writes the files of release 1.0's list below into ``build/1g/flow/views/``, built from the
grade's layout. ``make grade-check-views`` read them as an integrator does: every port is constrained in both
modes, and the worst slack is within 0.5 ps of sign-off's in ``func`` and within 13.3 ps in shift setup. The
integration notes, section *1 GHz grade*, state what differs for an integrator of the grade.

What was not checked, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for releases 1.0 and 1.1 holds for the grade, whose RTL and bench are those of release 1.1.
Besides that:

- The VSS drop leaves 0.10 points of the 2% to the levels above. The south band below the lowest VSS bump row
  reads 9 to 13 mV. One attempt to widen the margin, M7 straps at twice the density, raised the drop to 2.13% on
  VSS and was not taken, so the grid of release 1.0 stays (run record *1 GHz grade: closure and sign-off*).
- The port budgets of the grade are requirements on the 1 GHz core. The worst ``retire_valid`` path has +42.4 ps
  at 552 ps on the router's parasitics, and with the retire wire's 690 ps of release 1.0 it would miss by about
  96 ps (finding G2 in *Design review*).
- The bench is that of release 1.1, unchanged. Its weaknesses were not fixed for the grade.

Release 1.1
-----------

Release 1.1 adds the replay threshold in ``CTRL`` bits 3:2 (*Interface and behaviour*, *Changes in release 1.1*).
The release commit is 05b3555, which carries the annotated tag ``v1.1``. Its RTL, testbench and model changes are
the patches in ``eco/eco1``, and its layout is the script ``flow/eco1.tcl`` on the final database of release 1.0
(plan, *Engineering changes*). Every figure below comes from the sign-off of the change recorded in the release
commit (run record *Replay threshold: engineering change on the routed 1.0 layout*) and was repeated by ``make
signoff`` in a clean checkout of that commit (run record *Release 1.1 from a clean checkout*).

Sign-off
~~~~~~~~

The change's configuration, ``signoff/frp_eco1.toml``, includes the specification's locked limits unchanged,
holds the layout to the frozen release (pins, outline, placement and clock tree; the two new registers are the
only new clock sinks) and sets the change's goals. It gave **SIGNOFF PASS**, also with ``--release``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Check
   * - Cells moved, added, resized
     - 0, 28, 9 (goals of the change)
     - 0, 19, 0
     - sign-off ``frozen``, ``goals``
   * - Nets rerouted
     - 60 (goal of the change)
     - 42
     - sign-off ``frozen``, ``goals``
   * - Setup at SS, 5% OCV, 38 ps uncertainty
     - slack >= 0
     - +149.6 ps (func), +5.3 ns (shift)
     - sign-off ``slack``
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +8.8 ps at FF, +28.2 ps at SS
     - sign-off ``slack``
   * - Skew at flops and SRAM clock pins
     - 80 ps
     - ``core_clk`` 36.2 ps (SS), 34.8 ps (FF), ``axi_clk`` 6.8 ps, 5.7 ps
     - ``make eco-clock-report``
   * - Insertion delay at SS
     - 350 ps core, 420 ps AXI
     - 250.1 ps, 222.1 ps
     - ``make eco-clock-report``
   * - SLVT share of cells, hold buffers
     - 35%, under 10% of cell area
     - 7.8%, 1.87%
     - ``make eco-slvt-share``, ``make eco-hold-area``
   * - Static IR drop per rail
     - 2%
     - VDD 1.16%, VSS 1.59%
     - sign-off ``ir``
   * - Outline, utilization
     - 54,800 um2, outline unchanged
     - 54,798 um2, 55.0% over the L
     - sign-off ``goals``, ``make eco-utilization``
   * - Lookup and retire rate, lookup latency, region entry to slot 0
     - 100%, 100%, 4 cycles, 7 cycles
     - 100%, 100%, 4 cycles, 6 cycles
     - bench ``+test=workload``
   * - DRC, LVS, routing
     - no marker, clean
     - 0, clean, 0 router violations
     - sign-off ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90%; 26 of 30 and 14 of 20 caught
     - 100% lines and branches; 30 of 30 and 20 of 20
     - sign-off ``coverage``, ``mutants``
   * - Scan shift, four-state
     - every chain, no unknown control output
     - 16 chains of 564 to 565 flops; none unknown
     - ``make eco-scan-shift``, ``make eco-four-state``
   * - Equivalence
     - layout netlist equal to the patched RTL
     - proved against the patched RTL's own synthesis and against the RTL
     - sign-off ``equiv``, ``rtl``
   * - Hand-off views
     - read standalone by an integrator's timer
     - every port constrained in both modes
     - ``make eco-check-views``

The patched RTL gives 49,079 cells after synthesis (49,059 by sign-off's count), and the change's layout
60,097 standard cells. The testbench run ``+test=random +seed=2`` of release 1.0, which the change's sign-off
bench leaves out to make room for ``+test=threshold``, passes on the patched RTL (``make eco-bench-runs``).

Hand-off files
~~~~~~~~~~~~~~

``make eco-views`` writes the same files as release 1.0, built from the change's layout, into
``build/eco1/flow/views/``.

What was not checked, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.0 holds for release 1.1. Besides that:

- Sign-off's own mutant draw misses the compare and the threshold registers. Review draws with ``--seed 3``
  and ``--seed 5`` reached them, and the bench caught both. Eleven mutants of the new logic were also run by
  hand on a copy of the patched RTL, outside sign-off, and ten were caught; the one left, the pair counter
  loaded on the full pass condition instead of the tag check, changes no output.
- Review draws ``--seed 2`` to ``--seed 5`` leave eight survivors in logic unchanged since release 1.0: four
  change no output, three are out of reach of a short run, and one, an epoch change in the merge cycle of a
  close, is open because the specification gives no close latency to aim a write at that cycle (run record
  *Replay threshold: engineering change on the routed 1.0 layout*, *Mutants*). The 1.1 bench catches the other
  21 of the draws' 29 survivors, and the frozen 1.0 bench still misses them.
- The random runs check every prediction they see but do not require replays to happen. A design that never
  replays passes them, so the replay path rests on the directed runs.
- ``+test=threshold`` writes the threshold around a tag check only with the store port free.
- No random traffic runs with a threshold other than 0, and every region of the random runs has the same
  address bits 47:38.
- A footprint whose confidence is below the threshold is never replayed, so it stays in the store until a
  snoop, an epoch change or another region's close replaces it (finding E6 in *Design review*). The metal-only
  change of release 1.4 fixes it.

Release 1.0
-----------

Release 1.0 is the first hand-off of Lenticular-FRP to chip integration: the signed-off layout of the block at
full size, with its views, constraints and integration notes. The release commit is e205ebe, which carries the
annotated tag ``v1.0``. Every file of the release is built from it by ``make signoff``, and nothing generated is
committed. The three commits after it add only the record of its clean-checkout run, this commit's name and a
citation fix, and release 1.1 follows them.

The RTL was frozen at commit d196d97 (run record *RTL freeze*) and changed once after freeze, in the clocking
unit, so that the AXI clock divider has a known phase after a reset asserted from power-up (finding R1 in
*Design review*). The outline did not change: 52% utilization at the frozen netlist gave a 234.09 um x 234.09 um
bounding box (54,798 um2) with a 78.03 um notch, an L of 48,709 um2, derived in the plan's section *Outline*.

Sign-off
~~~~~~~~

``make signoff`` in a clean checkout of the release commit rebuilt every stage from synthesis to the merged
GDS and the hand-off views, ran the whole sign-off, the own checks and the check of the hand-off views, and gave
**SIGNOFF PASS** (run record *Release 1.0 from a clean checkout*). Its figures equal those of the recorded run
(run record *Reset phase change: rebuild and closure*).

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Result
     - Check
   * - Setup at SS, 5% OCV, 38 ps uncertainty
     - slack >= 0
     - +149.4 ps (func), +5.3 ns (shift)
     - sign-off ``slack``
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +8.6 ps at FF, +28.0 ps at SS
     - sign-off ``slack``
   * - Skew at flops and SRAM clock pins
     - 80 ps
     - ``core_clk`` 36.2 ps (SS), 34.8 ps (FF), ``axi_clk`` 6.8 ps, 5.7 ps
     - ``make clock-report``
   * - Insertion delay at SS
     - 350 ps core, 420 ps AXI
     - 250.1 ps, 222.1 ps
     - ``make clock-report``
   * - SLVT share of cells
     - 35%
     - 7.8%
     - ``make slvt-share``
   * - Hold buffers, share of cell area
     - under 10%
     - 1.87%
     - ``make hold-area``
   * - Static IR drop per rail
     - 2%
     - VDD 1.16%, VSS 1.59%
     - sign-off ``ir``
   * - Outline
     - 54,800 um2
     - 54,798 um2, L of 48,709 um2
     - sign-off ``goals``
   * - Lookup and retire rate, lookup latency, region entry to slot 0
     - 100%, 100%, 4 cycles, 7 cycles
     - 100%, 100%, 4 cycles, 6 cycles
     - bench ``+test=workload``
   * - DRC, LVS, routing
     - no marker, clean
     - 0, clean, 0 router violations
     - sign-off ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90%; 85% and 70% caught
     - 100% lines and branches; 30 of 30 and 20 of 20
     - sign-off ``coverage``, ``mutants``

The block has 49,589 cells after synthesis and 60,078 in the final layout, of which 7.8% are SLVT.

Hand-off files
~~~~~~~~~~~~~~

``make views`` writes them into ``build/flow/views/``. The integration notes, section *Hand-off views*, give
each file's use, the mode and corner it was written for and what it was checked with. ``make check-views``
reads them as an integrator does (run record *Hand-off views*).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``frp.gds``
     - Routed layout with the kit's cells merged. The macros are empty cells, since the kit ships no layout
       for them.
   * - ``frp.lef``
     - Abstract: outline, pins, obstructions cut to the L
   * - ``frp_slow.lib``, ``frp_fast.lib``
     - Timing models of the functional mode at SS and FF
   * - ``frp.v``
     - Routed netlist without taps and fill
   * - ``frp.spef``
     - Parasitics of the routed layout, the router's extraction
   * - ``func.sdc``, ``shift.sdc``
     - Standalone constraints of each mode, with the reason of every exception
   * - ``macro_clock_arrivals.tsv``
     - Clock arrival at each of the 22 macro clock pins at SS and FF

What was not checked, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM macros have typical-only timing views that state no internal clock delay. Every timing figure
  through a macro, the skew and macro clock arrivals, the timing models and the SDC's 10% derate on the macros
  rest on them and are estimates. Their power is the specification's estimate, spread evenly.
- The kit's DRC deck runs on a sample of the die, 116 of 576 windows of 10 um, so the widened M8 and M9 straps
  and the vias of the dense macro grid were checked only there (run record *Grid: static IR drop*).
- The own scan-shift and four-state simulations map the LVT and SLVT cells onto the kit's RVT models, which are
  the only functional models it ships, and the clock gate onto a model of the project's own.
- In shift mode an OpenSTA timer needs the kit's clock-gate Liberty without the condition on its clock arc,
  as sign-off reads it (integration notes, *Known weaknesses*).
- The hand-off SPEF is the router's extraction, not sign-off's. On the released layout the worst paths agree
  within 0.5 ps. On the layout before it, the worst setup path inside the block read 75.2 ps against
  sign-off's 91.0 ps, and hold read 1.0 ps better at FF (run record *Hand-off views*).
- No timing model is written for shift mode or for the typical corner.
- Flat timing with the core was not run. The block's hold margin is +8.6 ps at FF.
- Global routing leaves 22 gcell edges over the routing reserve, and detailed routing ends with no violation
  (run record *Reset phase change: rebuild and closure*).
- Layout repair moves most logic to RVT, 70.9% of the 60,078 cells, where the plan expected LVT first. No target is
  affected, and every flop and clock buffer is LVT or SLVT.
- M7 runs vertically only in the kit, so the clock trunk's horizontal runs lie on M6 (run record *Clock tree*).

Nothing is open: the pending list of the sign-off configuration is empty.
