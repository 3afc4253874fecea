Release 1.0
===========

Release 1.0 of ``pwg`` is commit f818b64. Its database, views and loop
report come from the sixth route (run record "Sixth route"): one
``make signoff SIGNOFF_ARGS=--record JOBS=12`` in one invocation, from an
empty build folder, with the flow at 7a15f87. That run rebuilt every stage
from synthesis to GDS, wrote and read back the hand-off views, ran the
sign-off command with every group in both modes and then the project's
checks. It took 17,796 s (4 h 57 min) on 12 threads and ended::

    SIGNOFF PASS pwg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``views``, ``scan-sim``, ``reset-sim``, ``report-loops``,
``check-signoff-targets`` and ``check-final-targets`` all passing. No input
of a flow stage changed between 7a15f87 and f818b64. The commits between
them hold records, documents, the CI placement check, the target check's
SRAM name, two make includes and the run's figures in ``runs/signoff.csv``.

Release run
-----------

On f818b64 and that database we ran::

    signoff run signoff/pwg.toml --release -j 12 --out build/signoff/release

It judges the build and rebuilds nothing, and with ``--release`` nothing may
be open and the record check compares the figures with ``runs/signoff.csv``.
It took 2,510 s (42 minutes) and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pwg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sixth route's run passed again, and the record check
found every figure within its bounds of the recorded ones.

A first start of the same command at 31fe74e, before the documents of the
release were committed, was stopped after two minutes and gave no verdict.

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
       error or unmatched object (run record "Sixth route")
   * - Loop and insertion report
     - quoted in the run record "Sixth route", from ``make report-loops``
   * - Worst setup and hold paths at SS and FF
     - run record "Worst paths of the sign-off run"
   * - Integration notes
     - ``doc/integration.rst``
