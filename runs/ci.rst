Continuous integration
======================

``make ci`` runs ``.ci/run``, which starts the model test, the function
checks and the flow side by side. The function checks are one sign-off run,
``signoff run signoff/pwg.toml --only lock,design,bench,coverage,mutants``.
The flow branch runs ``make place-gp``, which takes the checkout through
synthesis, the floorplan and the ORFS steps up to ``3_3_place_gp``, with the
scan stitch that ends global placement. Three checks then read
``3_3_place_gp.odb`` at the same time:

* ``signoff run signoff/pwg.toml --early`` on that database;
* ``make check-place-gp``, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply,
  in the flow, functional and shift modes;
* ``make check-targets-gp``, the floorplan and scan targets.

Until 84f3fb8 the shift mode held ``scan_en`` at 1, which passes no clock
edge through the clock gates in OpenSTA, so ``check_place.tcl`` skipped
``check_setup`` in that mode. With ``scan_en`` free there, the skip was
taken out, and ``make check-place-gp`` on the fifth route's global placement
then printed ``PASS flow``, ``PASS func`` and ``PASS shift``.

CI fails if any step fails. Each step writes its log, start and time to
``build/ci``, and the script ends with a table of them. Arguments of
``.ci/run`` go to make (``PWG_THREADS=4`` on a shared machine), and
``SIGNOFF_JOBS`` sets the cores of each sign-off run (4 by default).

Checks on the global placement
------------------------------

The cells of ``3_3_place_gp.odb`` are not on their sites yet, so the two
scripts are told so by ``PWG_PLACEMENT=global`` and judge what global
placement can already be held to:

* ``check_placement`` is left out. The macros are still checked for the core,
  both grids and a fixed status, and now also for overlaps with each other.
* The buffers that global placement adds get their supplies from the flow's
  own hook (``connect_supplies.tcl``) after detailed placement. The check
  applies that hook in its session before it counts supply pins on no net,
  and checks the grid with ``check_power_grid -floorplanning``, because the
  cells' pins are not on the rails yet.
* Global placement leaves cells in the macros' halos, and the legalizer keeps
  them out only because the rows stop short of the halos. The target check
  counts rows inside a halo in place of cells.

The first run of ``check-targets-gp`` on a global placement failed with::

    FAIL 480 cells inside a macro's halo

which led to the row count above. Both checks were then run on copies of the
same database with one fault each. With bank 1 moved onto bank 0 and the
global connection rules cleared, the placement check gave::

    FAIL macro u_arbiter/gen_bank\[1\].u_sram/u_macro overlaps u_arbiter/gen_bank\[0\].u_sram/u_macro
    FAIL 8614 supply pins on no net

and with bank 5 moved up by 2.7 um the target check gave
``FAIL 10 rows inside a macro's halo``. On a detailed placement both scripts
pass as before.

Trial run
---------

The trial ran the checkout at 17d769a with these changes, in a copy of the
repository with its own build folder and an empty home folder, while the main
flow and other jobs shared the machine. It was started as
``SIGNOFF_JOBS=3 bash .ci/run PWG_THREADS=4`` and passed in 58 minutes. The
run before it, on the same flow, had failed only on the halos (50 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Start (s)
     - Time (s)
     - Result
   * - model
     - 0
     - 3
     - pass
   * - function
     - 0
     - 2,081
     - pass (bench 1,410, coverage 1,424, mutants 2,077)
   * - place-gp
     - 0
     - 3,063
     - pass
   * - early
     - 3,063
     - 390
     - PARTIAL, nothing failed
   * - check-place
     - 3,063
     - 126
     - pass
   * - check-targets
     - 3,063
     - 25
     - pass
   * - Whole run
     -
     - 3,454
     -

The flow steps inside ``place-gp`` took:

.. list-table::
   :header-rows: 1

   * - ORFS step
     - Time (min:s)
   * - Synthesis (``1_1`` to ``1_synth``)
     - 11:10
   * - Floorplan, macros, taps and grid (``2_1`` to ``2_4``)
     - 5:58
   * - Placement without IOs and IO placement (``3_1``, ``3_2``)
     - 0:53
   * - Global placement and scan stitch (``3_3``)
     - 32:49

Against the old CI, repair and detailed placement are no longer run (5:29
and 6:59 in the main flow's last placement on 8 threads), and the three
checks now run side by side on one database.

Where the time goes
-------------------

Global placement is most of the flow branch. It runs with the project's
timing-driven and routability-driven settings, and almost all of its time is
spent there: the placement without them that ORFS runs first on the same
netlist (``3_1_place_gp_skip_io``) took 27 s. Synthesis and the floorplan
add 7.5 to 11 and 5 to 6 minutes, mostly on one core.

The function branch is set by three Verilator builds, for the bench, for
coverage and for mutants. Each model has one C++ function of 101 MB
(134 MB with line coverage), because Verilator unrolls the cut search of the
testbench's clear-against-stream test (11 cuts, 10 inputs, 36 entries) into
the test's coroutine and inlines the entry update at every copy. At 3 cores
the builds ran one after another (4, 9 and 5 minutes in the run before), and
the mutant runs took another 9.5 minutes. An earlier run of the same checks on 8 cores took
18 minutes. A copy of the bench in which that search loops up to the size of
a queue gave a model of 17 MB instead of 112 MB, built in 1.7 minutes on 2
cores, and still passed its registers and workload runs. The
coverage and mutant figures did not change (99.3% of lines, 99.2% of
branches, 90% of all mutants and 75% of control mutants).

Not run here
------------

The lock check found no locked files beside the trial copy and reported N/A.
CI does not run ``report-place`` any more, because its timing report needs a
legal placement. ``make place`` and ``make signoff`` still check the detailed
placement and the final database.

Faster bench and placement
--------------------------

Two changes followed the trial. The bench's cut search now loops up to the
size of the streamed queue, so Verilator no longer unrolls it. The same 11
cuts are searched and a trial still fails unless one cut matches all 36
entries. ``signoff run --only lock,design,bench`` on 2 cores then took 124 s
instead of 383 s, with the same 12 passing runs and figures:

.. list-table::
   :header-rows: 1

   * - Bench
     - Generated model
     - Largest C++ file
     - Build
   * - before
     - 112.5 MB
     - 105.5 MB
     - 355 s
   * - after
     - 17.4 MB
     - 5.8 MB
     - 94 s

The clear-against-stream check still fails on an RTL copy whose clear skips
its first entry, and on a bench copy with the search emptied (six trials fail
with "left a covariance that no cut of the stream gives").

CI's global placement now runs without the timing- and routability-driven
modes (``flow/Makefile.ci``). ``make place-gp`` then took 1,411 s instead of
3,063 s on 4 threads, of which 5:52 for step ``3_3``, and the placement
checks, the target check and the early sign-off checks all passed on it. The
stitch built the full scan-enable tree (8 trunks, 72 branches, 520 leaves).
Those modes now run only in ``make place`` and ``make signoff``.

A whole CI run with both changes, on the checkout at 64529ef in a copy with
an empty build folder and home, pinned to 4 cores beside the main flow
(``SIGNOFF_JOBS=3 taskset -c 11-14 bash .ci/run PWG_THREADS=4``), passed
every step in 1,509 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (s)
     - Time (s)
     - Result
   * - model
     - 0
     - 2
     - pass
   * - function (lock, design, bench, coverage, mutants)
     - 0
     - 825
     - pass, mutants 822 s, same eight survivors
   * - place-gp
     - 0
     - 1,159
     - pass, full scan-enable tree (8 trunks)
   * - early
     - 1,159
     - 344
     - PARTIAL, nothing failed
   * - check-place
     - 1,159
     - 145
     - pass
   * - check-targets
     - 1,159
     - 24
     - pass

Synthesis and the floorplan, mostly on one core, now set CI's time, which is
still above the aim of 20 minutes. The lock check reported N/A in the copy,
because no locked files lie beside it.

The CI that runs on every landing passed on the landing at 6266414 in
1,135 s (19 minutes), within the aim of 20 minutes. Its step times are not in
our records.
