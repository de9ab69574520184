Release 1.4 status
==================

Both new levels are signed off with ``--release``, and ``make signoff`` of all six levels from a clean checkout
of bcc5c99 passed (run record *Release 1.4 from a clean checkout*). This record lists every run made for the
release.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Result
   * - ``make sp-signoff-level`` from an empty ``build/sp``
     - e602907
     - sign-off: 29 checks pass, ``record`` fails (no rows yet); own checks PASS; hand-off views PASS
   * - ``signoff run signoff/frp_sp.toml --record``
     - e602907, rows in 0fb2e40
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/frp_sp.toml --release`` (``build/signoff/sp_release``)
     - the same layout, with the rows
     - SIGNOFF PASS, 30 checks, record among them
   * - ``make eco2-signoff-level``
     - 307adcc
     - sign-off: 30 checks pass, ``record`` fails (no rows yet); own checks PASS, mask compare among them;
       hand-off views PASS (setup at SS +30.6 ps with the router's extraction against sign-off's +58.6 ps)
   * - ``signoff run signoff/frp_eco2.toml --record``
     - 307adcc, rows in ee9db61
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/frp_eco2.toml --release`` (``build/signoff/eco2_release``)
     - the same layout, with the rows
     - SIGNOFF PASS, 31 checks, frozen, goals and record among them
   * - Releases 1.0 to 1.3 rebuilt to their final DEFs in a fresh clone of 307adcc, on 8 threads (``make final``,
       ``eco-final``, ``grade-final``, ``cg-final``)
     - 307adcc
     - every layout byte for byte as released: SHA-256 ``140600871c3c`` (1.0 DEF), ``1548c26e6c5d`` (1.0
       netlist), ``07c98a2c9809`` (1.1 DEF), ``0926ac7770d7`` (1.2 DEF), ``042f4187d587`` (1.3 DEF),
       ``4da8efee7d29`` (1.3 netlist), as in *Release 1.3 from a clean checkout*; not signed off again
   * - CI, ``.ci/run`` in a fresh clone with an empty ``HOME``
     - ee9db61
     - failed in the tests: a gated-unit test still edited the clock-gate model by its old text; fixed in 517ac88
   * - CI, ``.ci/run`` in a fresh clone with an empty ``HOME``
     - 517ac88
     - passed, exit status 0, in 37 min 48 s; a sign-off run of the change shared the machine for its first
       16 minutes, so the time alone was not measured
   * - CI, ``.ci/run`` in a fresh clone with an empty ``HOME``, in two groups side by side, alone on the machine
     - 202bb0e
     - passed, exit status 0, in 20 min 39 s, package installs included; 160 tests of the own checks, the
       model's tests, every flow step through placement and ``btb-data proof: PASS``

The release run
---------------

``make signoff`` in a fresh clone of bcc5c99 with an empty ``HOME`` signed off all six levels in 4 h 17 min 24 s
(*Release 1.4 from a clean checkout*). A first start of that run on b687857 was stopped in its second level, so
that the release commit could carry the closed review rows, the BTB write-data proof and the shorter CI.
