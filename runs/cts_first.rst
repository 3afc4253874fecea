Clock tree trials
=================

The first two clock tree runs on the placed database of the frozen RTL were
stopped during their repair, and the tree was then tried in four short runs
that build it and time it without repair. Figures are at SS in the
functional mode with placement parasitics, clock wires estimated on M5.

First run: scan enable
----------------------

Once the port budgets follow the tree, ``scan_en`` arrives 500 ps after the
mean register clock, and every clock gate's ``SE`` and every scan flop's
``SE`` missed setup at the core clock::

    [INFO RSZ-0094] Found 5581 endpoints with setup violations.
         0* | ... | -408.056 | -22508.5 | -136359.5 | 5581 | u_cfg_port/hold_addr\[9\]$_DFF_P_/SE

``scan_en`` changes only in shift, which the shift mode times at 100 MHz,
and sign-off holds it at 0 in the functional mode. The flow's constraints
leave it free only so that shift paths get hold repair, so they now cut its
setup once the tree is built (``flow/constraints/pwg_flow.sdc``). The
branch is taken only after the tree, so the placed database was kept.

Second run: unbalanced gated tree and late SRAM clocks
------------------------------------------------------

Setup repair closed (+10.1 ps with the 10 ps margin), but hold repair did not
converge. It found 8,398 endpoints, added 8,937 buffers (+3.0% area) and
left TNS at -61 ns, with the worst endpoint unchanged::

    [INFO RSZ-0046] Found 8398 endpoints with hold violations.
         0 | ... | -182.789 | -118694.953 | u_arbiter/gen_bank[3].u_sram/u_macro/wd_in[20]
      7210 | ... | -163.193 |  -61019.391 | u_arbiter/gen_bank[3].u_sram/u_macro/wd_in[20]

The tree builder put the 113 clock gates on one tree and the 1,213 ungated
registers on another, and padded the ungated one with eight delay buffers to
match the deepest gated branch, the QR normalizer's gate with 1,724
registers. Registers then sat at about 400 to 490 ps. The SRAM clock pins
had been hung on the leaf of the nearest ungated register, 34 to 55 um away,
and the SRAM's clock pin load added 125.7 ps on that wire, so the SRAM was
clocked at 613 ps, about 200 ps after the registers that write it.

Tree-only trials
----------------

Each fix was tried by building the tree alone in a scratch folder (about
3.5 minutes each).

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Register clock pins (ps)
     - SRAM clock pins (ps)
     - Setup / hold WNS (ps)
   * - Second run
     - LVT BUFx12, x8, x4, no gate copies, SRAMs on the nearest ungated leaf
     - up to about 490
     - 613
     - -126.9 / -182.8
   * - Copies
     - gates copied by place in groups of 128 (42 copies), each SRAM on its
       own BUFx12 fed from the nearest clock gate's input
     - 152 to 423, median 395
     - 287 to 335
     - -128.7 / -61.1
   * - A
     - as Copies, with the gates' LVT twin and BUFx12 only
     - 128 to 405, median 370
     - 280 to 320
     - -87.1 / -53.2
   * - B
     - as A, with LVT BUFx16f and BUFx12f under a BUFx24 root
     - 163 to 389, median 359
     - 293 to 302
     - -85.9 / -55.5
   * - C
     - as B, groups of 64 (124 copies), BUFx12f root
     - 126 to 383, median 357
     -
     - -97.0 / -62.2
   * - D
     - as C, with SLVT BUFx16f and BUFx12f
     - 109 to 337, median 312
     -
     - -94.1 / -52.1

The slowest path of trial B still had seven stages from the port, at about
50 ps each, so only faster buffers could bring it under 350 ps. Trial D is
the tree of the flow now (``flow/config.mk``, ``flow/scripts/cts_prepare.tcl``
and ``flow/scripts/cts_finish.tcl``). The lowest figures are the ``cfg_clk``
registers, whose tree is separate.

SLVT share
----------

The SLVT tree took the SLVT share to 35.31% (39,966 of 113,191 cells) before
any repair. After each repair the flow now swaps SLVT cells with at least 50
ps of setup slack (30 ps after global route) back to their LVT twins, which
have the same footprint (``flow/scripts/slvt_recover.tcl``). On trial D it
swapped 2,613 cells to reach 33.00% in 21 s, and the worst setup slack did
not move.

Third run
---------

With trial D's tree, ``make cts`` took 12.6 minutes. Repair closed setup to
the 10 ps margin with 52 resized cells, and hold to the 12 ps margin with
10,323 buffers, most of them on scan paths between neighbouring flops::

    [INFO RSZ-0094] Found 460 endpoints with setup violations.
        final | ... |   10.033 | ... | 0 | u_updater/s4_diff_im\[32\]$_DFF_P_/D
    [INFO RSZ-0046] Found 7043 endpoints with hold violations.
        final | 0 | 10323 | 0 | +3.4% | 12.001 | 0.000 | ...
    SLVT recovery: 39995 of 123514 cells were SLVT, 0 swapped to LVT, share now 32.38%

Read again on ``4_cts.odb`` with placement parasitics, the 12,238 ``clk``
sinks lie between 232.7 and 336.7 ps (median 311.8), the SRAM clock pins
between 232.7 and 284.1 ps, and 1,987 data pins break the Liberty slew limit
of 320 ps, which the repair at global route takes up.

Fourth run, after the SRAM row moved
------------------------------------

The flow was run again from the floorplan once the north SRAM row had moved
onto the M4 tracks (see the first route). The third placement came out at
-6.4 ps with 2 failing endpoints, 53.3% utilization and 34.2% SLVT, and the
tree's repair met setup at +11.3 ps and hold at +12.0 ps with 9,625 hold
buffers, at 32.52% SLVT.

``make report-loops`` on ``4_cts.odb`` first read 351.3 ps at
``rst_n_q$_DFF_P_/CLK``. That figure counted the delay of the driving cell
that the constraints put outside the ``clk`` pin (35.7 ps) into the block's
insertion delay. The report now counts from the pin and prints the outside
delay beside it::

    Insertion delay of clk from the clk pin, latest rising arrival at the sink
      the outside driver adds 35.7 ps before the pin
      sinks 12230
      min 199.6 ps at u_arbiter/gen_bank[1].u_sram/u_macro/clk
      max 315.7 ps at rst_n_q$_DFF_P_/CLK

On a scratch copy with the 14 inner tree buffers swapped to BUFx2 it fails::

    max 562.5 ps at u_updater/s0_b_im[14]$_DFF_P_/CLK
    FAIL insertion delay 562.5 ps at u_updater/s0_b_im[14]$_DFF_P_/CLK is above 350 ps
