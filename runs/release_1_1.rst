Release 1.1
===========

Release 1.1 of ``pwg`` is commit 56e337e, tagged ``release-1.1``. It holds
the RTL repairs after release 1.0 (run record "RTL repairs after release
1.0"), and its database, views and loop report come from the eighth route
(run record "Eighth route"): one ``make signoff SIGNOFF_ARGS=--record
JOBS=12`` in one invocation, from an empty build folder, with every flow
input as at c006235. That run rebuilt every stage from synthesis to GDS,
wrote and read back the hand-off views, ran the sign-off command with every
group in both modes and then the project's checks. It took 7,769 s (2 h 09
min) on 12 threads and ended::

    SIGNOFF PASS pwg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``views``, ``scan-sim``, ``reset-sim``, ``report-loops``,
``check-signoff-targets``, ``check-final-targets`` and ``checksums`` all
passing. No input of a flow stage changed between c006235 and 56e337e. The
commits between them hold run records, documents, the run's figures in
``runs/signoff.csv`` and its checksums, and one change to the top-level
bench that puts a repeated check of the covariance into one task; the bench
passed with it before the release run.

Release run
-----------

On 56e337e and that database we ran::

    signoff run signoff/pwg.toml --release -j 12 --out build/signoff/release

It judges the build and rebuilds nothing, and with ``--release`` nothing may
be open and the record check compares the figures with ``runs/signoff.csv``.
It took 1,285 s (21 minutes) and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pwg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the eighth route's run passed again, with the same figures,
and the record check found every figure within its bounds of the recorded
ones. The bench, coverage and mutant groups ran with the bench of 56e337e
and gave the eighth route's results: 16 of 16 bench items, lines 99.04% and
branches 98.79%, and 27 of 30 and 15 of 20 mutants caught, with the same
eight survivors.

What the release holds
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, constraints, flow and sign-off configuration
     - this commit
   * - Routed database, GDS, final netlist and SPEF
     - ``build/flow/results/asap7/pwg/base``, rebuilt by ``make signoff``
       (the project commits no layout, netlist or parasitics)
   * - Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist,
       SPEF at SS and FF, stand-alone SDC of each mode
     - ``build/flow/views``, written by ``make views`` and read back with no
       error or unmatched object (run record "Eighth route")
   * - Loop and insertion report
     - quoted in the run record "Eighth route", from ``make report-loops``
   * - Worst setup and hold paths at SS and FF
     - run record "Worst paths of the eighth route's sign-off run"
   * - Integration notes
     - ``doc/integration.rst``
