Second placement
================

The QR normalizer was rebuilt around one shared complex multiplier
(``pwg_qr_multiplier``, ``pwg_qr_booth_rows``, ``pwg_qr_dot``,
``pwg_qr_norm``), which took the netlist from 131,672 to 114,765 cells with
12,309 flops. We set the core again from this netlist at 54%, counting the scan
flops, to 4,530 sites by 604 rows (244.62 x
163.08 um, die 247.86 x 165.24 um, 1.5:1), and ran ``make place`` with the
RTL of af3af12. Slack is read as in the first placement, at SS in the
functional mode from placement parasitics and ideal clocks, and SRAM paths
rest on the typical-only model.

.. image:: place_second.png

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - Cells after synthesis
     - 131,672
     - 114,765
   * - Core (um)
     - 257.58 x 171.72
     - 244.62 x 163.08
   * - WNS, clk (ps)
     - -62.9
     - -12.0
   * - TNS (ns)
     - -3.07
     - -0.13
   * - Failing endpoints
     - 119
     - 15
   * - Utilization
     - 53.6%
     - 53.3%
   * - Standard-cell area (um2)
     - 18,086
     - 15,629
   * - Placed cells (taps left out)
     - 128,961
     - 110,247
   * - SLVT share
     - 34.3%
     - 34.2%
   * - Scan chains on clk, cfg_clk
     - 7 x 1,785, 75
     - 7 x 1,746, 75
   * - ``make place``
     - 36:41
     - 31:54

``check-place`` passed in all three modes, ``check-targets`` passed, and the
early sign-off run on ``3_place.odb`` passed lock, placement, exceptions,
constrained and sdc.

All 15 failing endpoints are still in ``u_qr``. They start at its ``state``
register and end at the multiplier's operand registers
``multiplier_a_im`` (5 endpoints, worst -12.0 ps) and ``multiplier_b_re``
(2, -9.0 ps) and at ``u_store_im`` (8, -10.4 ps). The worst path has 19
cells: the state decode, the carry chain of the multiplier's final adder
``u_multiplier/u_add_re``, and a four-cell operand select in front of the
register. So the product's last addition and the choice of the next operand
share one cycle. The next worst units are below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Path
     - Cells
   * - ``u_qr``
     - -12.0
     - ``state[1]`` to ``multiplier_a_im[8]``
     - 19
   * - ``u_updater``
     - 34.0
     - ``u_arbiter/upd_select[6]`` to ``s4_diff_im[31]``
     - 23
   * - ``u_sequencer``
     - 93.9
     - ``u_updater/upd_wr_valid`` to ``it_rd_valid``
     - 17
   * - ``u_input``
     - 99.6
     - a context register to ``job_context[3]``
     - 18
   * - ``u_result``
     - 126.3
     - port ``weight_ready`` to ``ev_result``
     - 5
   * - ``u_registers``
     - 140.5
     - ``access_addr[1]`` to ``resp_data[2]``
     - 14

The MAC lanes, the bank arbiter and the iterate file keep more than 150 ps.
The updater's 34 ps, on a path from the arbiter's grant through the
subtraction of the update, is the one to watch once the clock tree and its
insertion delay are in.

Run times were 4:41 for Yosys, 2:20 for the floorplan steps, 15:24 for
global placement with the stitching, 2:52 for repair and 2:56 for detailed
placement. Hold, routing and the power grid's drop are not judged yet.
