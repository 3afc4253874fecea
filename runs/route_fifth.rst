Fifth route
===========

The fifth route is one ``make signoff SIGNOFF_ARGS=--record JOBS=12`` from a
new, empty build folder, started at 03:50 on commit ce374da with 12 flow
threads. It carries the fixes for the fourth route's misses: state encodings
and register arrays kept through synthesis for the rtl check, a buffer at
every scan port, a scan-enable tree built at the stitch, ``scan_en`` timed in
the shift mode, and the die area as a locked goal. An earlier start on
84f3fb8 stopped in global placement, because ORFS sources the stitch hook
inside a procedure and the hook's own procedures read a variable that was
not global (``can't read "port_buffer": no such variable``).

Synthesis and placement
-----------------------

Synthesis gave 114,719 cells and 20,557 um2 (fourth route: 115,158 and
20,553). ``constants.tcl`` still replaced 12,080 constant gates by tie cells
before the floorplan, so the constants that hierarchical synthesis leaves at
module boundaries remain (run record "Flat synthesis trial").

The stitch found only the cfg_clk chain's SE pins on the scan-enable root::

    [INFO FLW-0945] Scan-enable tree: 1 trunks, 2 branches, 2 leaves; 3 loads left on the root.

Timing-driven global placement had already buffered ``scan_en``, so the
other SE pins sat behind 423 of its repair buffers, as in the fourth route.
The stitch now removes those buffers first (d1020f5, after this run's
placement): on this run's global placement it removed 452 buffers and built
8 trunks, 72 branches and 520 leaves of at most 24 pins. For this run the
ECO stage gained a slew repair on extracted parasitics (a52f47b, committed
before the stage ran), which moves the loads over the limit to a new buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Notes
   * - detailed placement
     - -165.9
     - -
     - ``scan_en`` paths, which are timed until the tree is built
   * - clock tree and repair
     - +10.2
     - +12.0
     - 14 cells resized, 4,414 hold buffers
   * - global route and repair
     - +12.4
     - +12.0
     - overflow 0, 24 buffers for 13 slew and 1 capacitance miss, 141 hold buffers

Routing
-------

Global routing had no overflow, with M2 at 49.5% and M3 at 42.0% of their
capacity and 476 gated clock nets released from the tree's spacing rule, as
in the fourth route. Detailed routing ended clean after iteration 5, in 81.5
minutes on 12 threads (peak 37.9 GB):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 25,897
     - 3,571
     - 2,692
     - 112
     - 13
     - 0

ECO
---

The ECO stage read its first real work here. From the router's report and
the extracted parasitics it found::

    router violations before the ECO: 0, on 0 signal nets (0 between supply nets only)
    extracted slack before the ECO: setup 35.9 ps (0 endpoints failing), hold -3.8 ps (4 failing)
    extracted slew before the ECO: 0 load pins over the limit, on 0 nets, and 0 other pins

Its first attempt changed nothing (``timing repair: 0 new cells, 0 resized,
0 nets changed``). The stage re-estimated parasitics from global routing
before the repair, and those estimates read the four misses as met. The
repair now reads the extracted parasitics (c43d877), and the stage was run
again on the same routed database::

    timing repair: 286 new cells, 0 resized, 570 nets changed

The repair works to the flow's hold margin of 12 ps, so it also buffered
endpoints that met hold by less than that. The detailed route that follows
runs over the whole block and took 37 minutes: 398 violations after its
first iteration, then 59, 47, 1, 1 and 0. Read again from extracted
parasitics::

    router violations after the ECO: 0, on 0 signal nets (0 between supply nets only)
    extracted slack after the ECO: setup 35.9 ps (0 endpoints failing), hold 9.4 ps (0 failing)
    extracted slew after the ECO: 0 load pins over the limit, on 0 nets, and 0 other pins

No slew miss was left once extracted, with the scan enable still behind the
repair buffers of global placement.

To restart from the routed database, the stages up to routing were reused by
their content stamps. The read-through edits that had landed since (a
comment in the synthesis settings and in ``pins.tcl``) and the stitch fix
d1020f5 changed those stamps, so the three files were set back to ce374da in
the working tree for this run.

Final stage
-----------

The final stage wrote the GDS and the flow's own final report, with its
OpenRCX parasitics at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth route
     - Fourth route
   * - Setup, worst
     - +35.9 ps
     - +12.7 ps (sign-off)
   * - Hold, worst
     - +7.1 ps
     - +6.0 ps at FF (sign-off)
   * - Standard-cell area
     - 15,598 um2
     - 15,335 um2
   * - Utilization, cells and macros over the core
     - 53.2%
     - 52.9%

.. image:: route_fifth.png
   :alt: routed pwg block, fifth route
   :width: 480

Where the run stopped
---------------------

The machine's time limit came while the views and the sign-off run were
starting, so none of the fixes has a sign-off result yet. What the run did
show:

- The rtl check was not run on this run's netlist. A probe on a netlist
  synthesized with the same settings passed (run record "RTL comparison of
  the synthesized netlist").
- Once extracted, no net misses the slew limit, though this run's scan
  enable still hung on the repair buffers of global placement.
- The ECO's repair path works on a real database once it reads the extracted
  parasitics. It took hold from -3.8 to +9.4 ps, and its detailed route is
  the slow part.

Not checked: sign-off timing, electrical, drc, lvs, rtl on the final
netlist, the scan-port buffers in the final netlist, and the shift mode's
timing of ``scan_en``. The next run starts from an empty build folder at the
commit that holds the stitch fix (d1020f5) and the ECO fix (c43d877).

Checks on the final database after the stop
-------------------------------------------

With the machine back, we ran the project's checks and one full
``signoff run signoff/pwg.toml -j 3`` on the fifth route's final database,
in a separate checkout at 8ecbbaf whose build folder was this run's, with an
empty pending list. The scan and reset simulations, the loop report and five
of the sign-off checks stopped on the same fault::

    %Error: .../netlist.v:181274:21: Unsupported in C: Instance has the same name as variable: 'scan_en_branch_4_0'
    error run: yosys exited with 1: .../layout/final.v:181274: ERROR: Cannot add cell `\scan_en_branch_4_0' because a signal with the same name was already created
    fail SS: 5 of 112756 loaded nets have no or partial parasitics (unrouted or open?): scan_en_leaf_4_0, scan_en_trunk_4, ...
    FAIL 5 loaded drivers have no parasitics in the SPEF, first scan_en_branch_4_0/Y, ...

The stitch named each scan-enable tree buffer after the net that it drives.
OpenROAD accepts that, but a Verilog module holds instances and nets in one
name space, so Verilator, Icarus and Yosys refuse the written netlist, and
the SPEF's name map joins the net to the wrong object. The buffers are now
named with a ``_buffer`` suffix (7a15f87). In this run only the 5 buffers of
the small tree shared a name, because the full tree came with d1020f5. With
the 5 instances renamed in a copy of the written netlist, ``make scan-sim``
passed all 8 chains and ``make reset-sim`` passed.

The sign-off run ended SIGNOFF FAIL after 86 minutes. Apart from the checks
that could not read the netlist (gatesim, equiv, rtl, structure, crossings,
power, ir and parasitics) and the record, which holds the fourth route's
figures, every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth route, third sign-off run
     - Fifth route, this run
   * - electrical
     - OPEN, 34 scan-enable pins over the slew limit, 6 scan ports without
       a buffer
     - PASS, 13 of 13
   * - slack (both modes, SS and FF)
     - PASS, setup +12.7 ps, hold +6.0 ps
     - PASS, setup +33.9 ps, hold +9.4 ps
   * - routing, drc, lvs
     - PASS
     - PASS
   * - rtl, equiv, gatesim
     - OPEN (rtl), PASS
     - not run, netlist refused

``make check-final-targets`` passed on the database, and ``make
check-place-gp`` passed in all three modes on its global placement once the
shift mode's unconstrained-endpoint check was no longer skipped (run record
"Continuous integration").
