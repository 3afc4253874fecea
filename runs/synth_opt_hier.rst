Constants across module boundaries
==================================

Every module keeps its boundary in synthesis, so a constant on a module's
port stops there, and ``constants.tcl`` replaced 12,080 gates with a constant
output by tie cells before the floorplan (sixth route's floorplan log). Flat
synthesis carried the constants through but lost 110 ps in the datapaths (run
record "Flat synthesis trial"). Yosys also has ``opt_hier``, which carries
constant, unused and tied-together signals across module boundaries while
the hierarchy stays, and ORFS runs it in synthesis with ``SYNTH_OPT_HIER =
1``. We tried that setting alone on the checkout at 64b0104, in a copy with
its own build folder, through the floorplan, and compared the synthesized
netlist with the one of the sixth route (same RTL and settings otherwise) in
OpenSTA at SS in the functional mode, with ideal clocks and no wire load.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area (um2)
     - Flops
     - Gates replaced by ``constants.tcl``
     - Worst clk setup slack (ps)
     - clk endpoints under 120 ps
   * - sixth route, hierarchy only
     - 114,719
     - 20,557
     - 12,297
     - 12,080
     - +85.3 (``u_qr/multiplier_a_im[2]``)
     - 15, all in the QR normalizer
   * - with ``SYNTH_OPT_HIER = 1``
     - 103,959
     - 18,619
     - 12,267
     - 4,227
     - +172.4 (``u_qr/multiplier_a_im[8]``)
     - 0

The setting takes 9.4% of the area and two thirds of the constant gates out,
and the QR normalizer's worst path gains 87 ps, because its compressor tree
(1,467 um2 before) no longer carries constant partial products. The rtl check
passed on this netlist (``signoff run --only rtl`` with the block's
configuration pointed at it, 1,262 s), with 2,462 of 37,864 compare points
resting on random cycles, against 2,479 of 37,918 before. The three bits of
``u_qr.base_constant`` stay as registers, as they did with flat synthesis.

We then placed the netlist (``make place`` in the copy, 3 threads, beside
the sixth route's routing). Both placements put the same scan-enable tree
in (8 trunks, 72 branches, 520 leaves), and both read slack with ideal
clocks, so the port paths still miss before the tree is built:

.. list-table::
   :header-rows: 1

   * - Placement
     - Standard cells
     - Standard-cell area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Setup misses
   * - sixth route
     - 110,860
     - 14,664.5
     - 50.8%
     - -91.3
     - -115.2
     - 4,288
   * - with ``SYNTH_OPT_HIER = 1``
     - 101,089
     - 13,535.6
     - 48.0%
     - -70.3
     - -48.6
     - 3,372

``SYNTH_OPT_HIER = 1`` is not in the flow yet, because the sixth route's
clean sign-off run was already past synthesis when this trial ran. It goes in
with the next clean run, which must show the clock tree, routing and
sign-off figures. ``constants.tcl`` still has 4,227 gates of work, so it
stays. Not run: the clock tree, routing and sign-off of this netlist.
