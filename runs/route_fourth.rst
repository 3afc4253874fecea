Fourth route
============

The fourth route is the first to reach GDS and a full sign-off run. It starts
from the third route's clock-tree database (same RTL, 0fcd480) and changes
two things ahead of detailed routing: every net below a clock gate takes the
default rule, and the router stops after iteration 6.

.. image:: route.png
   :width: 480

The picture is the routed block from the flow's final report, written by
``make route-picture``.

Routing
-------

Before global routing, 476 gated clock nets lost the tree's double-spacing
rule and 19 nets above the gates kept it::

    Gated clock nets released from the spacing rule: 476

Global route had no overflow, with M2 at 49.2% and M3 at 42.8%. Detailed
routing then converged in 95 minutes, against more than three and a half
hours for the third route, and left no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:23:32, elapsed time = 01:34:33, memory = 32282.52 (MB), peak = 35809.47 (MB)

.. list-table::
   :header-rows: 1

   * - Iteration
     - Third route
     - Fourth route
   * - 0
     - 28,034 (57 min)
     - 25,474 (30 min)
   * - 1
     - 3,957 (67 min)
     - 3,316 (35 min)
   * - 2
     - 2,759 (41 min)
     - 2,309 (19 min)
   * - 3
     - 85 (32 min)
     - 65 (9 min)
   * - 4 and 5
     - 15 and 15 (8 min each)
     - 1 and 1 (under 1 min)
   * - 6
     - stopped after 16 minutes
     - 0 (under 1 min)

The ECO stage (``make eco``) read no router violation and no timing miss at
either corner, so it passed the database on unchanged::

    router violations before the ECO: 0, on 0 signal nets (0 between supply nets only)
    extracted slack before the ECO: setup 12.7 ps (0 endpoints failing), hold 5.0 ps (0 failing)
    nothing to mend: the database goes through unchanged

Its repair path, which removes wires, repairs timing and routes again, has
not run on a real database yet.

First sign-off run
------------------

``make signoff`` at c660bb8 reused the cached stages through detailed
routing, ran the ECO stage, finish and GDS, and ran ``signoff run`` with
every group in both modes (72 minutes) and the project's own checks. The
command ended with ``SIGNOFF FAIL``. Twelve checks failed only because their
pending rows were stale: gatesim, equiv, crossings, macros, grid, antenna,
power, ir, corners, parasitics, slack and clocks all passed. The record check
failed because ``runs/signoff.csv`` did not exist yet. Open were rtl,
structure, routing, drc, lvs and electrical.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth route, first sign-off run
   * - Setup at SS, functional mode
     - +12.7 ps
   * - Hold, worst over SS, TT and FF
     - +6.0 ps (FF)
   * - Static IR drop
     - 1.69% (10.6 mV)
   * - Power over the workload
     - 76.5 mW, 46.4 mW of it in the SRAMs
   * - Clock skew, clock slew
     - 53.6 ps, 34.3 ps
   * - Placed cells, cell area, utilization
     - 111,895, 15,335 um2, 52.9%
   * - Wire length, vias
     - 662,687 um, 1,083,023
   * - Accumulate-loop slack, lanes 0 and 1
     - 323.0 ps and 308.1 ps
   * - ``clk`` insertion from the pin
     - 211.6 to 284.7 ps, with 29.2 ps outside
   * - SLVT share
     - 30.3%
   * - Scan shift and reset simulations
     - 8 chains pass, reset passes

Router patches lost in the ECO
------------------------------

The routing check read 27,890 M2 minimum-area markers and 7,979 corner
spacing markers, and the deck 30,036 V1 enclosure markers, with a note::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage had extracted parasitics in the fill step's own session, which
then wrote the database. The extraction now runs on a copy in a child
session (``flow/scripts/extract.tcl``). In a trial on the routed database,
the DEF written after that extraction held 194,754 patch rectangles, against
905 in the first run's final DEF.

Other misses
------------

- 19 M2 wire ends of the database are missing from the GDS. Each sits where
  the DEF ends a wire with a short segment of zero extension, for example
  ``VIA23 ( 146490 * ) ( 146493 * 0 )``, and the GDS writer warns "Joining
  path (or parts of it) because of short-edged begin or end segments" at the
  same 19 places. Reading the DEF as joined paths gave the same M2 shapes,
  so that option does not cure it.
- 34 scan-enable pins in the QR normalizer have 0.343 ns of slew at SS,
  against 0.32. Global-route estimates read 0.268 ns on the worst of them, so
  the flow's repair did not see it.
- 6 scan ports meet logic with no buffer. The chains are stitched after the
  port buffers are placed.
- The rtl check finds 2,802 of 12,325 registers whose next state differs
  from the RTL, and unmatched names such as ``u_arbiter.gen_bank[0].address[4]``.
  The final netlist is equivalent to the synthesized one, so the gap lies
  between the RTL and synthesis. It is not yet diagnosed.
- 12 bits of ``cfg_wdata`` are unread, because no register field lies in
  bits 12 to 15 or 24 to 31. They are now listed with that reason.

Second sign-off run
-------------------

A second ``make signoff`` at 010d528 redid the ECO stage, finish and GDS with
the extraction fix, and ran ``signoff run`` again with ``--record``. The
final DEF now holds 194,754 patch rectangles and the GDS step printed no
"Joining path" warning. Routing, drc and lvs passed, as did structure with
the unread inputs listed, so the wire ends missing from the GDS had the same
cause as the other markers. The deck ran on 85 of the die's 425 windows,
with 46,914 markers in 17 rules that stock blocks also break, which are not
judged. Slack, clocks, IR drop, power, gate-level simulation, equivalence,
crossings, coverage and mutants passed again with the same figures.

The command ended with::

    SIGNOFF FAIL pwg (not signed off): 23 passed; failed: routing, drc, lvs; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed again on this database: the views, the scan
shift and reset simulations, the loop report, the targets check and the
final floorplan and scan targets. The record check wrote 18 figures to
``runs/signoff.csv``.

That run read ``signoff/pending`` as it stood at its start, so the rows for
routing, drc and lvs were stale and those checks are marked failed for that
reason alone. The rows are now gone. The misses left are the 34 slew pins
and the 6 unbuffered scan ports (electrical), and the rtl register check.

Third sign-off run
------------------

With the pending list cut to the misses, ``signoff run`` on the same
database (at a87a6a0, 65 minutes) ended with::

    SIGNOFF OPEN pwg (not signed off): 27 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every check other than rtl and electrical passed, the record check
included. The rtl check read 2,802 of 12,325 registers differing, as in the
first run, against 5,469 of 11,290 in the second, so how it pairs registers
whose names synthesis lost varies from run to run.
