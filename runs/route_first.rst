First route
===========

Global route of the third clock tree run (``make grt``, 25.5 minutes) and
the detailed route that followed it. Figures are at SS in the functional
mode from global-route parasitics, unless marked otherwise.

Global route
------------

Global routing found no overflow, with M2 the busiest layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              891486        365533           41.00%             0 /  0 /  0
    M3             1215345        414838           34.13%             0 /  0 /  0
    M4              936679        180755           19.30%             0 /  0 /  0
    Total          5368937       1079845           20.11%             0 /  0 /  0

Repair then closed setup and hold to their margins, and the SLVT recovery had
nothing to swap::

    [INFO RSZ-0094] Found 207 endpoints with setup violations.
        final | ... |   10.827 | ... | 0 | u_qr/u_store_im\[0\]\[27\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 313 endpoints with hold violations.
        final | 0 | 293 | 0 | +0.1% | 12.003 | 0.000 | ...
    SLVT recovery: 40100 of 123827 cells were SLVT, 0 swapped to LVT, share now 32.38%
    worst slack max 10.25
    clk period_min = 1006.95 fmax = 993.10

The clock skew report's slowest ``clk`` sink was ``u_qr/state[0]`` at
338.8 ps.

Shared tie cells
----------------

The same report lists 2,657 pins over the Liberty slew limit of 320 ps, up
to 1,937 ps. All of them hang on ten tie cells, each with 160 to 261 loads::

    u_qr/u_multiplier/u_rows_im_im/_1824_/A  320.00 1937.11 -1617.11 (VIOLATED)

After synthesis every tie cell has one load (4,182 of them in
``2_floorplan.odb``). The shared ones first appear in ``3_3_place_gp.odb``,
so timing-driven global placement merged them, and repair never looks at a
tie net. The flow now gives each load its own tie cell again before global
routing (``flow/scripts/grt_prepare.tcl``). On a copy of ``5_1_grt.odb``
that left 10,417 tie cells with one load each, with no cell moved more than
1.6 um. The detailed route below was started before this fix, so its
database still has the shared tie cells, and the next run of the flow redoes
global routing.

Detailed route
--------------

Detailed routing stopped after 20 minutes (27.9 GB peak), in its first
iteration, on pins of the north SRAM row::

    [WARNING DRT-0418] Term u_arbiter/gen_bank\[3\].u_sram/u_macro/addr_in[5] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net u_arbiter/gen_bank\[2\].wdata\[14\] in worker of routeBox ( 143640 143640 ) ( 147630 147630 ).
    Error: detail_route.tcl, 54 DRT-0255

The warning came for all 139 signal pins of each of banks 0 to 3, and for
none of the south row. The SRAM's pins are on M4, whose tracks start at 12
and repeat every 48 database units (0.048 um). A pin of the south row lies
at y = 4,908, on a track, and one of the north row at y = 160,212, half a
track off. The row height of 0.27 um is 270 units, which is 30 modulo the
track pitch, so the north row, placed flush with the core's edge on the row
grid, landed between tracks.

``flow/scripts/macro_place.tcl`` now moves a row down by whole placement
rows until its pins lie on the M4 tracks, at most seven; the north row moves
four rows (1.08 um) and the south row stays. ``flow/scripts/check_targets.tcl``
checks every macro pin against the tracks and allows the north row up to
eight rows below the edge. On the old placed database it fails::

    FAIL bank 0 pin rd_out[0] is off the M4 tracks
    FAIL bank 1 pin rd_out[0] is off the M4 tracks
    FAIL bank 2 pin rd_out[0] is off the M4 tracks
    FAIL bank 3 pin rd_out[0] is off the M4 tracks
    FAIL 4 targets missed

The flow was started again from the floorplan with both fixes.
