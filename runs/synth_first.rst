First synthesis
===============

The first synthesis of the full RTL ran on the flow's settings (SS Liberty
with LVT first and RVT and SLVT beside it, no adder map, ``-noabc`` in
Yosys's own script, ORFS's ABC pass for delay, hierarchy kept). The
hierarchical report before flattening gives the cells of each module below.
Counts add up the instances of a module, and a module's own count leaves out
its submodules.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - ``pwg_qr_compressor``
     - 13
     - 37,457
     - 0
     - 5,430.0
   * - ``pwg_iterate_rf``
     - 1
     - 15,266
     - 3,612
     - 2,070.0
   * - ``pwg_mac_lane``
     - 2
     - 14,974
     - 1,284
     - 1,967.8
   * - ``pwg_qr_partial_products``
     - 11
     - 14,471
     - 0
     - 1,648.7
   * - ``pwg_updater``
     - 1
     - 12,977
     - 1,217
     - 1,600.0
   * - ``pwg_qr``
     - 1
     - 10,525
     - 1,915
     - 1,350.0
   * - ``pwg_input``
     - 1
     - 7,549
     - 1,490
     - 994.3
   * - ``pwg_bank_arbiter``
     - 1
     - 6,263
     - 1,232
     - 837.5
   * - ``pwg_qr_square_rows``
     - 2
     - 3,366
     - 0
     - 261.5
   * - ``pwg_result_rf``
     - 1
     - 3,341
     - 1,037
     - 503.2
   * - ``pwg_registers``
     - 1
     - 2,480
     - 415
     - 306.7
   * - ``pwg_qr_rsqrt``
     - 1
     - 1,080
     - 152
     - 133.6
   * - ``pwg_sequencer``
     - 1
     - 1,015
     - 138
     - 120.3
   * - ``pwg_cfg_port``
     - 1
     - 299
     - 85
     - 42.4
   * - ``pwg_qr_seed_table``
     - 1
     - 195
     - 0
     - 20.7
   * - ``pwg_clock_gate``
     - 115
     - 115
     - 0
     - 30.1
   * - ``pwg`` (top level)
     - 1
     - 279
     - 1
     - 26.0
   * - ``pwg_synchronizer``
     - 2
     - 12
     - 4
     - 1.7
   * - ``pwg_sram``
     - 8
     - 8
     - 0
     - 5,503.8
   * - Total
     -
     - 131,672
     - 12,582
     - 22,848.3

``make synth-units`` prints this table from the synthesis report. The SRAM
area is the macros' (8 x 702.2 um2 in the LEF; the Liberty area is a little
smaller).

The netlist is 2.6 times the planned 50,000 cells and its 17,345 um2 of
standard cells are 2.2 times the planned 8,000 um2. The QR normalizer and its
arithmetic modules hold 81,000 of the cells, and the MAC lanes only 15,000.
About 13,000 of the cells are ABC's buffers, which timing-driven placement
removes again. At the planned core of 194.4 x 129.6 um the cells and
macros would fill 91% of the core before any scan swap or repair, so that
outline can't be placed.

We therefore sized the core from this netlist at the 54% target, counting the
scan flops that the flow swaps in (12,570 x 0.073 um2 more). That gives
4,770 sites by 636 rows, 257.58 x 171.72 um, with the die at 260.82 x
173.88 um, still exactly 1.5:1. The outline stands in one place in
``flow/config.mk`` and will be set again at RTL freeze. The QR normalizer's
RTL was still changing while this ran, so the table is a first figure only.

``LANES`` is 2, the RTL's default. The choice between 1 and 3 lanes by cell
count is moot while the QR normalizer alone is larger than the whole planned
block.
