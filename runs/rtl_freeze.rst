RTL freeze
==========

The RTL was frozen at commit af3af12, the RTL of the second placement. Later
RTL changes need a reason from a report, a review finding or a failing test.

The outline was computed from the frozen netlist by ``make outline``
(``flow/scripts/outline.tcl`` on ``1_synth.odb``), counting standard cells
and macros over the core at 54%, with each flop at the area of the scan flop
that replaces it at floorplan::

    Standard cells 15918.2 um2, with 12309 flops at scan flop area
    Macros 5617.9 um2
    Core 4530 sites x 604 rows, 244.62 x 163.08 um, utilization 53.99%

That is the outline the second placement already used, so the placed
database of that run stands. The core is 1.5:1 with west and east as the
short edges, and the die is 247.86 x 165.24 um with a margin of 30 sites by
4 rows. ``flow/config.mk`` holds the figures, and ``PWG_RTL_FROZEN = 1``
made the target check hold the placed utilization to 54% +- 1. The check
now holds the core to this outline in sites and rows and reports the
utilization as a note (run record "Target check on a turned bank").

The placement slack of -12.0 ps (15 endpoints, all in the QR normalizer) did
not call for an RTL change: repair after the clock tree closed it (see the
clock tree records).

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The input stage copies a job's rank in the cycle that it chooses the
       job, not one cycle later (``rtl/pwg_input.sv``)
     - Failing test: the rank race in ``test=type2`` showed a Type II vector
       that triggered at the old rank and computed four layers at the new
       one (run record "Second mutant run")

The outline stays at 4,530 sites by 604 rows.
