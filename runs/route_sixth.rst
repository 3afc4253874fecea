Sixth route
===========

The sixth route is the first clean ``make signoff`` with every fix for the
fourth route's open checks. It ran from an empty build folder at 7a15f87 in
one invocation, ``make signoff SIGNOFF_ARGS=--record JOBS=12``, on 12
threads. A first start at 6266414 was stopped in synthesis, once the fifth
route's netlist showed that the scan-enable tree's buffers shared their
nets' names (run record "Fifth route").

The commits that landed while it ran (up to cf60774) changed no input of a
flow stage, as ``git diff`` over the stage inputs of ``flow/Makefile.flow``
shows. They changed records and documents, the CI placement check, the
target check's SRAM name, two make includes and the pending list, which was
emptied before the sign-off command started. The sign-off command and the
project's checks read those files as they stood at cf60774.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 9 min
     - 114,719 cells, 20,557 um2
   * - floorplan
     - 4 min
     - ``constants.tcl`` replaced 12,080 constant gates by tie cells
   * - placement
     - 43 min
     - -91.3 ps with ideal clocks (TNS -115.2 ns, mostly port paths before
       the tree); the stitch removed 438 buffers of global placement on
       ``scan_en`` and built 8 trunks, 72 branches and 520 leaves, with 10
       loads left on the root
   * - clock tree
     - 11 min
     - setup +12.1 ps, hold +12.0 ps, 3,548 hold buffers
   * - global route
     - 24 min
     - no overflow (M2 49.4%, M3 43.3%), setup +11.7 ps, 431 more hold
       buffers
   * - detailed route
     - 85 min, peak 39.0 GB
     - 25,522 violations after the first pass, 1 after the iteration limit
       (an M3 spacing to VSS in lane 1)
   * - ECO
     - 53 min, of which most in one detailed route over the block
     - before: 1 router violation, extracted setup +19.9 ps and hold +1.7 ps
       with no endpoint failing, 32 load pins of one net over the slew limit;
       after: 0 violations, setup +19.4 ps, hold +2.5 ps, no slew miss, with
       one new buffer
   * - finish
     - 14 min
     - GDS; the final report reads setup +19.4 ps and hold +1.5 ps,
       standard-cell area 15,549 um2 and utilization 53.1%

The sign-off command then ran with every group in both modes (42 minutes at
``-j 12``), with the views written beside it, and the project's checks after
it (10 minutes). The whole run took 4 h 57 min and ended::

    SIGNOFF PASS pwg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff exit-0: SIGNOFF PASS pwg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    views PASS
    scan-sim PASS
    reset-sim PASS
    report-loops PASS
    check-signoff-targets PASS
    check-final-targets PASS

``--record`` wrote the run's figures to ``runs/signoff.csv``.

.. image:: route.png
   :alt: routed pwg block, sixth route
   :width: 480

The picture is the routed block from the flow's final report, written by
``make route-picture``.

Against the fourth route
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth route, third sign-off run
     - Sixth route
   * - Verdict
     - SIGNOFF OPEN, rtl and electrical open
     - SIGNOFF PASS, every project check passing
   * - rtl
     - 2,802 of 12,325 registers differ, about 1,000 unpaired on each side
     - PASS, 300 of 300 outputs proved equal
   * - Worst slew at SS
     - 0.343 ns on 34 scan-enable pins, limit 0.32
     - 0.3165 ns at a clock gate's enable
   * - Scan ports without a buffer
     - 6
     - 0
   * - Setup at SS, functional mode
     - +12.7 ps
     - +19.4 ps
   * - Hold, worst over SS and FF
     - +6.0 ps at FF
     - +2.5 ps at FF, on a scan path
   * - ``scan_en`` in the shift mode
     - held at 1, not timed
     - timed: setup +7,273.5 ps at SS, hold on the same scan paths
   * - Standard-cell area, utilization
     - 15,335 um2, 52.9%
     - 15,382 um2 (sign-off), 53.1%
   * - SLVT share
     - 30.3%
     - 32.2%
   * - ``clk`` insertion from the pin
     - 211.6 to 284.7 ps
     - 202.8 to 285.1 ps
   * - Static IR drop, worst rail
     - 1.69%
     - 1.64% (VDD, 10.3 mV)
   * - Power, workload run
     - 76.5 mW
     - 76.9 mW (46.4 mW in the SRAMs)

The worst hold path at FF is a scan path, ``u_updater/s1_info[2]`` into the
scan input of ``u_input/count[45][1]``. The ECO stage read the worst hold at
+1.7 ps, and it repairs only endpoints that fail, so it added nothing for
hold. The worst setup
and hold paths at SS and FF are in the run record "Worst paths of the
sign-off run", written by ``make path-excerpt``.

Loop and insertion report
-------------------------

``make report-loops`` on the final database with the flow's extracted SS
parasitics printed::

    Accumulate loops and clk insertion delay, functional mode at SS
      database /work/main/build/flow/results/asap7/pwg/base/6_final.odb
      parasitics extracted, from 6_final.spef
      clocks propagated, 2764 repeaters in the clk tree
      constraints pwg_func.sdc with its derates (5% on cells and nets, 10% on the SRAM)
    
    Worst setup slack into the accumulators of each lane
      gen_lane[0].u_lane/
        accumulate loop, acc into acc   +323.2 ps  from acc[46]$_DFF_P_/QN to acc[82]$_DFF_P_/D
        product stage, cs into acc      +147.1 ps  from cs_first$_DFF_P_/QN to acc[83]$_DFF_P_/D
      gen_lane[1].u_lane/
        accumulate loop, acc into acc   +412.3 ps  from acc[14]$_DFF_P_/QN to acc[43]$_DFF_P_/D
        product stage, cs into acc      +289.3 ps  from cs_first$_DFF_P_/QN to acc[82]$_DFF_P_/D
    
    Insertion delay of clk from the clk pin, latest rising arrival at the sink, late derate
      sinks 12219: 12211 flops and 8 SRAM clock pins (74 cfg_clk flops not counted)
      min 202.8 ps at u_arbiter/gen_bank[2].u_sram/u_macro/clk
      max 285.1 ps at u_iterate/gen_row[4].gen_column[2].w_im_q[29]$_DFF_P_/CLK
      limit 350 ps
    
    Outside the clk pin, as the constraints set it
      source latency 0.0 ps early, 0.0 ps late
      driving cell ahead of the pin, to the pin's nearest load 28.6 ps
      port budgets count from the mean register arrival, 267.0 ps from the driving cell's input, 238.5 ps from the pin
      report_clock_latency from the driving cell's input: 200.1 ps early at the earliest sink, 313.6 ps late at the latest
    
    LOOPS PASS

The accumulate loops have 323 ps or more to spare, and the product stage
into the accumulator of lane 0 has 147.1 ps. The block's worst setup path
(+19.4 ps) lies in the QR normalizer, outside the lanes. The minimum
insertion delay is at an SRAM clock pin, whose timing rests on the SRAM's
typical-only model, so it is an estimate.

Hand-off views
--------------

``make views`` wrote the views from the final database, one corner a
session, and read them back in a fresh session::

      openroad -no_splash -threads 12 -exit flow/scripts/views.tcl > /work/main/build/flow/views/logs/views_ss.log 2>&1
      openroad -no_splash -threads 12 -exit flow/scripts/views.tcl > /work/main/build/flow/views/logs/views_ff.log 2>&1
      PWG_MODE_SDC=flow/constraints/pwg_$mode.sdc PWG_OUTPUT=/work/main/build/flow/views/pwg_$mode.sdc \
      PWG_REFERENCE=/work/main/build/flow/views/logs/reference_$mode.sdc \
      PWG_SLOW_SPEF=/work/main/build/flow/views/pwg_ss.spef PWG_FAST_SPEF=/work/main/build/flow/views/pwg_ff.spef \
      PWG_SLOW_LIBS="$(make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/config.mk WORK_HOME=/work/main/build/flow NUM_CORES=12 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*" -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" PWG_FAST_LIBS="$(make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/config.mk WORK_HOME=/work/main/build/flow NUM_CORES=12 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*" -s print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 PWG_VIEWS=/work/main/build/flow/views PWG_VIEW_LOGS=/work/main/build/flow/views/logs PWG_DATABASE=/work/main/build/flow/results/asap7/pwg/base/6_final.odb PWG_CONSTRAINTS=/work/main/flow/constraints PWG_RCX_RULES=/opt/orfs/flow/platforms/asap7/rcx_patterns.rules \
        openroad -no_splash -threads 12 -exit flow/scripts/handoff_sdc.tcl > /work/main/build/flow/views/logs/sdc_$mode.log 2>&1 || exit 1; \
      PWG_VIEWS=/work/main/build/flow/views PWG_VIEW_LOGS=/work/main/build/flow/views/logs PWG_VIEW_MODES="func shift" \
      PWG_TECH_LEF="$(make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/config.mk WORK_HOME=/work/main/build/flow NUM_CORES=12 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*" -s print-TECH_LEF | sed 's/^TECH_LEF: //')" \
      PWG_CELL_LEFS="$(make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/config.mk WORK_HOME=/work/main/build/flow NUM_CORES=12 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*" -s print-SC_LEF | sed 's/^SC_LEF: //') $(make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/config.mk WORK_HOME=/work/main/build/flow NUM_CORES=12 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*" -s print-ADDITIONAL_LEFS | sed 's/^ADDITIONAL_LEFS: //')" \
      openroad -no_splash -threads 12 -exit flow/scripts/views_readback.tcl > /work/main/build/flow/views/logs/readback_session.log 2>&1 || true
    loaded technology and cell LEF: 0 warnings, 0 errors
    loaded kit Liberty at SS and FF: 28 warnings, 0 errors (kit: 28 x STA-1111)
    loaded pwg.lef (0.1 MB): 0 warnings, 0 errors
      macro pwg 247.86 x 165.24 um, 896 signal pins, supply pins VSS VDD
    loaded pwg.v (21.5 MB): 0 warnings, 0 errors
      112064 instances, 896 ports
      pwg.lef has the 896 ports of the netlist
    loaded pwg_ss.lib (0.7 MB): 0 warnings, 0 errors
      pwg_ss.lib without its supply pins has the 896 ports of the netlist
      573 setup and 573 hold arcs, clock to output up to 767.41022 ps, clock tree clk 192.34764 to 283.73694 ps, cfg_clk 87.35123 to 100.01666 ps
    loaded pwg_ff.lib (0.7 MB): 0 warnings, 0 errors
      pwg_ff.lib without its supply pins has the 896 ports of the netlist
      573 setup and 573 hold arcs, clock to output up to 433.60043 ps, clock tree clk 132.01868 to 205.79355 ps, cfg_clk 55.50728 to 64.34031 ps
    loaded pwg_func.sdc: 0 warnings, 0 errors
    loaded pwg_shift.sdc: 0 warnings, 0 errors
    loaded pwg_ss.spef (172.0 MB): 0 warnings, 0 errors
    loaded pwg_ff.spef (172.0 MB): 0 warnings, 0 errors
    loaded scene func_ss: 0 warnings, 0 errors
    loaded scene func_ff: 28 warnings, 0 errors (kit: 28 x STA-1111)
    loaded scene shift_ss: 0 warnings, 0 errors
    loaded scene shift_ff: 28 warnings, 0 errors (kit: 28 x STA-1111)
      pwg_ss.spef annotates every loaded net (1062 drivers without a load left out)
      pwg_ff.spef annotates every loaded net (1062 drivers without a load left out)
      pwg_func.sdc reads back the 2709 constraint lines that its source sets
      pwg_shift.sdc reads back the 2710 constraint lines that its source sets
      func_ss: worst setup slack 19.43 ps, hold 21.96 ps
      func_ff: worst setup slack 256.89 ps, hold 2.54 ps
      shift_ss: worst setup slack 7274.15 ps, hold 21.96 ps
      shift_ff: worst setup slack 7526.65 ps, hold 2.54 ps
    READBACK PASS

The hand-off SDC picks one reference pin for the port budgets that serves SS
and FF together, so its hold at SS (+21.96 ps) differs from sign-off's
(+21.46 ps) by half a picosecond.

Not checked
-----------

- The deck ran on 85 of the die's 425 windows, and 47,543 markers in 16
  rules that stock blocks also break were not judged.
- The kit has no antenna rules, and no LVS deck: LVS traced the GDS's metal
  and vias to the cells' pins without extracting devices.
- The SRAM has a typical-only timing model, no layout and only the power
  that its Liberty states, so every SRAM path figure, the SRAM power and the
  IR drop next to the SRAMs are estimates.
- The GDS in the views is copied, not read back.
- Activity for power comes from a run without cell delays, so glitch power
  is left out.
