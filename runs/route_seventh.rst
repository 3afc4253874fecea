Seventh route
=============

The seventh route is the first clean ``make signoff`` of the flow that
repeats (run record "Repeatability of the flow"). It ran from an empty build
folder in one invocation, ``make signoff SIGNOFF_ARGS=--record JOBS=12``, on
12 threads, started at 18bd43c. One flow input changed while it ran, before
its stage began: ``flow/scripts/eco.tcl`` at 29ded11 (two drive steps for a
pin over the limit itself, and a report line for each upsizing or new
buffer). Every other stage input is the same at 18bd43c and 29ded11, so the
run is that of 29ded11. The commits that landed after it changed records and
documents only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 7 min
     - the same netlist as the sixth route's, 20,557 um2
   * - floorplan
     - 4 min
     - ``constants.tcl`` replaced 12,080 constant gates by tie cells
   * - placement
     - 34 min
     - -76.7 ps with ideal clocks (TNS -31.4 ns); resizing found 23 slew
       misses at 80% of the limit and inserted 41 buffers on 20 nets; the
       stitch removed 428 buffers of global placement on ``scan_en`` and
       built 8 trunks, 72 branches and 520 leaves
   * - clock tree
     - 9 min
     - setup +15.8 ps, hold +12.0 ps, 3,476 hold buffers, SLVT 32.33%
   * - global route
     - 25 min
     - no overflow (M2 49.4%, M3 43.3%), 436 more hold buffers, SLVT 32.21%
   * - detailed route
     - 71 min, peak 38.2 GB
     - 25,324 violations after the first pass, 2 after the iteration limit;
       688,810 um of wire
   * - ECO
     - 40 min, peak 40.4 GB, one round
     - before: 2 router violations, extracted setup +29.8 ps and hold -1.3 ps
       (one endpoint failing), slew at most 82.0% and capacitance at most
       66.5% of the limit; round 1 repaired hold at the 12 ps margin with
       133 new cells and routed the changed nets again; after: 0
       violations, setup +30.5 ps, hold +9.1 ps, slew and capacitance as
       before, ``ECO PASS after 1 rounds``
   * - finish
     - 11 min
     - GDS; the final report reads setup +30.5 ps, TNS 0

The sign-off command then ran with every group in both modes at ``-j 12``,
with the views written beside it, and the project's checks and the stage
checksums after it. The whole run took 4 h 05 min (14,716 s) and ended::

    SIGNOFF PASS pwg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff exit-0: SIGNOFF PASS pwg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    views PASS
    scan-sim PASS
    reset-sim PASS
    report-loops PASS
    check-signoff-targets PASS
    check-final-targets PASS
    checksums PASS

``--record`` wrote the run's figures to ``runs/signoff.csv``, and its stage
checksums are ``runs/checksums.txt``. The sixth route took 4 h 57 min on
another machine of the same kind, with synthesis at 9 min and detailed
routing at 85 min, against 7 and 71 here.

.. image:: route_seventh.png
   :alt: routed pwg block, seventh route
   :width: 480

The picture is the routed block from the flow's final report, written by
``make route-picture PWG_PICTURE=runs/route_seventh.png``.

Against the sixth route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run unless named)
     - Sixth route (release 1.0)
     - Seventh route
   * - Verdict
     - SIGNOFF PASS, every project check passing
     - SIGNOFF PASS, every project check passing
   * - Setup at SS, functional mode
     - +19.4 ps
     - +30.5 ps
   * - Hold, worst over SS and FF
     - +2.5 ps at FF, on a scan path
     - +9.1 ps at FF, into an SRAM's write data (estimate); +21.5 ps at SS
   * - Worst slew, SS
     - 0.3165 ns (98.9% of 0.32)
     - 0.2623 ns (82.0%), at a scan input in the QR normalizer
   * - Worst capacitance, FF
     - 21.08 fF (91.5% of 23.04)
     - 15.32 fF (66.5%)
   * - Standard-cell area, utilization
     - 15,382 um2, 53.1%
     - 15,413 um2, 53.1%
   * - SLVT share
     - 32.2%
     - 32.2%
   * - ``clk`` insertion from the pin
     - 202.8 to 285.1 ps
     - 197.7 to 285.4 ps
   * - Static IR drop, worst rail
     - 1.64% (VDD, 10.3 mV)
     - 1.64% (VDD, 10.3 mV)
   * - Power, workload run
     - 76.9 mW
     - 76.9 mW (46.4 mW in the SRAMs)
   * - Wire length
     - 691,403 um
     - 688,926 um
   * - Coverage, mutants
     - 99.35% and 99.18%; 27 of 30 and 15 of 20
     - the same

The slew and capacitance margins come from the repair at 80% of the limits
before routing: the ECO found nothing over 95% of a limit. The hold floor
took the worst hold from -1.3 ps (one endpoint) to +9.1 ps with 133 buffers.
The worst setup and hold paths at SS and FF are in the run record "Worst
paths of the seventh route's sign-off run" (``runs/paths_seventh.rst``,
written by ``make path-excerpt``).

Loop and insertion report
-------------------------

``make report-loops`` on the final database with the flow's extracted SS
parasitics printed::

    Worst setup slack into the accumulators of each lane
      gen_lane[0].u_lane/
        accumulate loop, acc into acc   +335.8 ps  from acc[46]$_DFF_P_/QN to acc[82]$_DFF_P_/D
        product stage, cs into acc      +192.5 ps  from cs_first$_DFF_P_/QN to acc[40]$_DFF_P_/D
      gen_lane[1].u_lane/
        accumulate loop, acc into acc   +439.3 ps  from acc[53]$_DFF_P_/QN to acc[83]$_DFF_P_/D
        product stage, cs into acc      +233.0 ps  from cs_first$_DFF_P_/QN to acc[77]$_DFF_P_/D

    Insertion delay of clk from the clk pin, latest rising arrival at the sink, late derate
      sinks 12219: 12211 flops and 8 SRAM clock pins (74 cfg_clk flops not counted)
      min 197.7 ps at u_arbiter/gen_bank[4].u_sram/u_macro/clk
      max 285.4 ps at u_qr/norm_a$_SDFF_PN0_/CLK
      limit 350 ps

    Outside the clk pin, as the constraints set it
      driving cell ahead of the pin, to the pin's nearest load 28.7 ps
      port budgets count from the mean register arrival, 267.8 ps from the driving cell's input, 239.1 ps from the pin

    LOOPS PASS

Hand-off views
--------------

``make views`` wrote the views from the final database, one corner a
session, and read them back in a fresh session (``READBACK PASS``): 112,257
instances and 896 ports, both SPEF annotating every loaded net, both SDC
reading back every constraint line of their source, and

::

      func_ss: worst setup slack 30.47 ps, hold 20.45 ps
      func_ff: worst setup slack 226.02 ps, hold 9.05 ps
      shift_ss: worst setup slack 7234.46 ps, hold 20.45 ps
      shift_ff: worst setup slack 7510.93 ps, hold 9.05 ps

The hand-off SDC picks one reference pin for the port budgets that serves SS
and FF together, so its hold at SS (+20.45 ps) differs from sign-off's
(+21.50 ps) by about a picosecond.

Not checked
-----------

- The deck ran on 85 of the die's 425 windows, and 49,050 markers in 16
  rules that stock blocks also break were not judged. The kit has no
  antenna rules and no LVS deck, so antennas are not checked and LVS traces
  metal and vias to the cells' pins without extracting devices (0 shorts, 0
  of 112,296 nets open).
- A second build of the same flow, made stage by stage, gave the same stage
  stamps and outputs through the final GDS (41 of 41 rows), but its views,
  sign-off run and project checks have not run (run record "Repeatability
  of the flow").
- The four-state reset simulation leaves out the output bits that are
  unknown after reset by design, as before (``weight_data`` 256,
  ``weight_context`` 6, ``scan_out`` 6).
