Third route
===========

The third route starts from the input stage fix (0fcd480) and changes three
things ahead of routing, each aimed at a cause found in the second route.

.. image:: place.png
   :width: 480

The picture is the third route's placement, written by ``make
place-picture``.

Constants carried through gates
-------------------------------

Hierarchical synthesis keeps module boundaries, so constants that enter a
module are not propagated inside it. The second route still had 645 pins over
the Liberty slew limit after global route, all on constant nets, for example
an AND3 with a tied-low input driving 74 loads. ``flow/scripts/constants.tcl``
now evaluates each single-output gate's Liberty function with its constant
inputs and replaces every gate whose output is fixed by a tie cell, then
removes gates left without a load. It runs at the start of the floorplan
stage and again before global routing::

    Constant gates replaced by tie cells: 12068
    Gates without a load removed: 331

Before global routing the second pass found nothing left. The flow's
global-route report now shows no slew, capacitance or fanout violation
(``max_slew`` count 0, against 645 in the second route).

Scan chains by clock gate
-------------------------

In the second route 5,372 of the 9,625 hold buffers fed scan inputs, because
the chains, ordered by place alone, hopped between gated and ungated branches
of the tree. The stitch now keeps the flops of one clock gate together within
each chain's stripe. Chain lengths are unchanged (7 x 1,746 and 75).

Global-route layer adjustments
------------------------------

The second route's global route used M2 to 40.8% but M5 to M7 under 9%, and
its first detailed-routing iteration left 35,619 violations, 12,312 of them M2
end-of-line keep-out. Before global routing the adjustments are now 0.60 on
M2, 0.45 on M3, 0.25 on M4 and 0.15 on M5 to M7, in place of the platform's
0.25 on every layer. A trial on the second route's clock-tree database moved
M2 demand from 363,877 to 227,695 with no overflow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second route
     - Third route
   * - Cells after placement
     - 110,226
     - 105,240
   * - Setup after placement (SS, ideal clocks)
     - -6.4 ps
     - -2.4 ps (1 endpoint)
   * - Hold buffers from the clock-tree stage
     - 9,625
     - 3,575
   * - Cells after global route
     - 129,329
     - 117,632
   * - Standard-cell area after global route
     - 17,058 um2
     - 15,504 um2
   * - Utilization after global route (cells, taps and macros)
     - 57.3%
     - 52.9%
   * - Setup and hold after global route (repair margins 10 and 12 ps)
     - +10.03 ps, +12.0 ps
     - +10.46 ps, +11.2 ps
   * - SLVT share after global route
     - 30.9%
     - 30.3%
   * - Slew violations after global route
     - 645
     - 0
   * - Global-route overflow
     - 0
     - 0
   * - M2 usage at global route
     - 40.8%
     - 49.3% of a smaller resource (216,612 demand)
   * - Detailed-route violations after iterations 0, 1, 2 and 3
     - 35,619, then 12,053 at 80% of iteration 1
     - 28,034, 3,957, 2,759, 85, then 15 after iterations 4 and 5
   * - Time of iterations 0 to 3
     - 68 min, over 71 min
     - 57, 67, 41 and 32 min

Iteration 0 still left 8,838 M2 end-of-line keep-out markers and 5,234 M2
rechecks, but the router cleared nearly all of them in three iterations.

The last violations
-------------------

Iterations 4 and 5 took 8 minutes each and left 15 violations. Iteration 6,
the first on stubborn tiles, ran at about 40 minutes an iteration and had not
moved them at 40%. The report written after iteration 5
(``5_route_drc.rpt-5.rpt``) puts 11 of the 15 on clock nets, most of them
around (147.6, 105.0) um, where the root nets of copies of the W-column clock
gates of iterate rows 4 and 5 cross on M3 and M4::

    violation type: Short
    	srcs: net:clknet_0_u_iterate\/gen_row\[5\].gen_column\[1\].w_clk_copy1 net:VDD
    	bbox = (147.8600, 105.0240) - (147.9640, 105.0420) on Layer M4
    violation type: Lef58CutSpacingTable
    	srcs: net:clknet_0_u_iterate\/gen_row\[5\].gen_column\[1\].w_clk_copy1 net:clknet_0_u_iterate\/gen_row\[5\].gen_column\[3\].w_clk_copy1
    	bbox = (147.6360, 105.0480) - (147.6540, 105.0720) on Layer V3

Those root nets carry the tree's double-spacing rule, and the clock-gate
copies that ``cts_prepare.tcl`` makes by place sit close together there.
Before global routing, every net below a clock gate now takes the default
rule (476 nets on this run's clock-tree database), and only the 19 nets of
the trees above the gates keep theirs. The iteration limit is now 6, so that
the route ends with a database after about three and a half hours, and what
is left goes to an ECO on the routed database. Neither change has been
through a route yet.

Not done
--------

The run was still in iteration 6 when this record was written, with a limit
of 20 and too little of the machine's time limit left to finish, so there is
no routed database, GDS, final netlist or SPEF from it, and no sign-off run
on it. The figures above are the flow's own, with global-route parasitics.
