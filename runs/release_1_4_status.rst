Release 1.4 status: block with spare cells and metal-only change
==================================================================

Both new levels were built and signed off with ``--release`` on commit 5e72cc0 (``make sp-signoff-level``, then
``make eco2-signoff-level``, each from an empty build folder). Neither is signed off yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``runs/cg_closure.rst``)
     - frp_sp
     - frp_eco2
   * - Power over the workload
     - 82.44 mW
     - 82.548 mW (goal 82.7 mW)
     - 82.548 mW
   * - Setup at SS, hold
     - +59.7 ps, +6.8 ps
     - +80.5 ps, +7.9 ps
     - +65.9 ps, +7.9 ps
   * - Cell area, wire length
     - 6,712 um2, 688,060 um
     - 6,914.8 um2, 694,530 um
     - 6,914.8 um2, 694,680 um
   * - Verdict
     - SIGNOFF PASS
     - FAIL: equiv, record; 28 passed
     - FAIL: equiv, record; 29 passed, frozen and goals among them

Sign-off excerpt of frp_sp::

    ERROR equiv        5 of 6 items passed, 95 s
            error registers: 30 of 9086 registers' next states are undecided: spare_103_flop_0, ...
    PASS  power        3 of 3 items passed, 282 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

The first layout with spares (commit fb283ec, every spare flop on the free-running clock) drew 82.79 mW, over
the goal, and passed equiv. With each spare flop on the nearest bank gate's clock the power fell to 82.548 mW,
but the proof leaves 30 spare flops undecided. The own checks fail on the two unstitched flops of the cover
islands and on the spare flops behind bank gates (gating check). The open items are in ``signoff/pending``.
