First placement
===============

``make place`` took the full RTL through synthesis, floorplan, timing-driven
global placement, scan stitching, repair and detailed placement on 8 threads,
with the core of 4,770 sites by 636 rows (see the first synthesis record).
Slack is read at SS in the functional mode with the committed SDC, from
placement parasitics and ideal clocks, with the scan flops, clock gates,
derates and uncertainty in. The SRAM model has typical timing only, so any
figure on an SRAM path is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, clk
     - -62.9 ps
   * - TNS
     - -3.07 ns
   * - Failing endpoints
     - 119, all in the QR normalizer
   * - Utilization (cells, taps and macros over the core)
     - 53.6%
   * - Standard-cell area
     - 18,086 um2
   * - Cells (taps left out)
     - 128,961
   * - SLVT share of the cells
     - 34.3%, against at most 35%
   * - Scan chains
     - 7 x 1,785 flops on clk, 75 on cfg_clk
   * - ``check-place`` (flow, func, shift), ``check-targets``
     - pass
   * - ``signoff run --early`` on ``3_place.odb``
     - PARTIAL, with lock, placement, exceptions, constrained and sdc passed

Every failing endpoint is inside ``u_qr``. They start at its column
counter ``position`` and end at the working-vector registers ``u_store_re``
(85 endpoints, worst -62.9 ps), ``u_store_im`` (24, -28.8 ps), ``u_op_re``
(8, -47.6 ps) and ``u_op_im`` (2, -15.4 ps). The worst path has 24 cells:
the counter's decode, a select onto the operand, the adder
``u_update_add_re``, further carry logic, and a write select with a fanout
of 9 in front of the register. The normalizer's RTL will have to split that
cycle. The other units keep their
margin at this stage. The worst slack of each unit that has any under
150 ps is below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Path
     - Cells
   * - ``u_qr``
     - -62.9
     - ``position[0]`` to ``u_store_re[3][19]``
     - 24
   * - ``u_updater``
     - 46.6
     - ``u_input`` read pointer to ``active_data[255]``
     - 10
   * - ``u_result``
     - 88.8
     - port ``weight_ready`` to ``ev_result``
     - 6
   * - ``u_input``
     - 102.6
     - read pointer to ``count_step``
     - 16
   * - ``u_sequencer``
     - 140.3
     - ``u_updater`` write valid to ``it_rd_valid``
     - 17

The MAC lanes, with the accumulate loop that the plan expects to set the
clock, have more than 150 ps of slack before the clock tree exists.

The SLVT share is 0.7 points under its limit before any timing repair, since
ABC maps for delay over all three flavours. Repair after the tree will add
more, so the next runs need a check on it at every stage or a lower SLVT
preference in synthesis.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min:s)
   * - Yosys synthesis
     - 4:52
   * - Floorplan (with its timing repair), macros, taps, grid
     - 2:05
   * - Global placement, timing driven, with scan stitching
     - 18:14
   * - Repair
     - 3:11
   * - Detailed placement
     - 4:05
   * - Whole ``make place``, with the checks and report
     - 36:41

Not checked here: hold (it needs the tree), routing, and power and drop.
