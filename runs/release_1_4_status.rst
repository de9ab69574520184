Release 1.4 status
==================

Both new levels are signed off with ``--release``; the run of all six levels from a clean checkout was not made.
This record lists what was run for the release and what was not.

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

Not run
-------

- ``make signoff`` of all six levels from a clean checkout of the release commit, and so no record of its time.
  The earlier levels were rebuilt to identical layouts, but their sign-off was not repeated on this commit.
- The annotated tag ``v1.4`` waits for that run.
