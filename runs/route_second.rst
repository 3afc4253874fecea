Second route
============

The flow was run again from the floorplan with the north SRAM row on the M4
tracks and the tie cells split before global routing (commit 894dc94's flow,
with the insertion report of c6cf93f). Figures are at SS in the functional
mode, from the flow's own parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - Placement WNS, ideal clocks (ps)
     - -12.0
     - -6.4 (2 endpoints)
   * - Hold buffers at the tree
     - 10,323
     - 9,625
   * - WNS after global route (ps)
     - +10.25
     - +10.03
   * - Hold after global route (ps)
     - +12.0
     - +12.0
   * - Global-route overflow
     - 0
     - 0
   * - Cells, area without taps (um2)
     - 123,827, 16,835
     - 129,329, 17,058
   * - Utilization with taps and macros
     - 57%
     - 57.3%
   * - SLVT share
     - 32.38%
     - 30.90%
   * - clk insertion from the pin (ps)
     - up to 338.8 with the outside driver
     - 208.4 to 324.1, and 35.9 outside
   * - Loop slack, lanes 0 and 1 (ps)
     - 384.4, 331.4
     - 352.2, 330.6
   * - Slew misses on Liberty's 320 ps
     - 2,657
     - 645

The 10,417 tie cells that now drive one load each account for the growth in
cell count, and the slew misses on tie nets are gone::

    [INFO RSZ-0042] Inserted 9239 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 1178 tie TIEHIx1_ASAP7_75t_L instances.

Constant nets
-------------

The 645 slew misses left are almost all in the iterate register file, up to
1,096 ps, on nets whose value is constant::

    u_iterate/_19323_/A2                  320.00 1096.61 -776.61 (VIOLATED)

Hierarchical synthesis keeps module boundaries, so a constant reaches logic
inside a module and is not propagated. An inverter whose input is a tie cell
drove 148 loads, and an AND3 with a tied-low input drove 74. No timing path
runs through such a net, so ``repair_design`` never touches it, not even with
a design-wide maximum transition or a maximum fanout of 24 in a scratch
session. The flow now replaces inverters and buffers of constants by tie
cells before global routing (19 of them on a copy of this database, which
left 468 misses). The remaining ones sit behind other gates and need the
constants propagated, which is open.

Detailed route
--------------

The first iteration of detailed routing took 68 minutes at 8 threads and
36.3 GB, and left 35,619 violations, most of them on M2::

    [INFO DRT-0199]   Number of violations = 35619.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    281      0    200      0     15      0      6      0
    EOL                  0   2216      0    302      0    164      0     14      0      3      0      1
    Metal Spacing      232    890      0   1829      0    511      0    191      0     28      0      3
    Recheck             22   5761      0   3540      0    723      0     92      0      7      0      0
    Short                0   3037     91    680     28    317     33    100      5     23      0      0
    eolKeepOut           0  12312      0   1115      0    772      0     57      0     15      0      3

The second iteration ran at about 8 minutes for each tenth, and its running
count fell from 35,619 to 12,053 by 80% of the way (after 71 minutes), so
detailed routing needs several hours at this density. It was stopped by the
machine's time limit while still running, so no routed database came out of
it. M2 carried 41% of its global routing capacity, and every standard cell
reaches its pins there, so the next run should give M2 more room at global
route (a larger M2 adjustment) and should not add a tie cell for every
constant load, which put 10,417 tie cells into the rows. Whether the router
converges at all was not known when this record was written.
