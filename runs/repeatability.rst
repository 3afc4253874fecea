Repeatability of the flow
=========================

A clean rebuild of release 1.0 (a fresh clone of main at 5293076, every flow
input as at f818b64, ``make signoff JOBS=12`` from an empty build folder on
another machine of the same kind) ended ``SIGNOFF FAIL pwg: 26 passed;
failed: electrical, record`` (the README gives its figures). This record finds
where two builds of one commit part, and why.

Two builds of one commit
------------------------

Two builds of 5293076 ran side by side on one machine at the pinned 12
threads, each pinned to seven cores: one in the main checkout, one in a
second clone at another path, each with a build folder of its own. Their
outputs were compared with the sixth route's build folder (flow at 7a15f87,
the same flow inputs), stage by stage, with ``flow/scripts/stage_checksums.py``
and with each database written out as DEF and Verilog.

.. list-table::
   :header-rows: 1

   * - Output
     - Main checkout
     - Second clone
     - Sixth route
   * - ``1_2_yosys.v``
     - b3686116b743
     - 1976dea83894
     - b3686116b743
   * - ``1_2_yosys.v`` without source locations
     - ebc157c9501b
     - ebc157c9501b
     - ebc157c9501b
   * - ``1_synth.odb``
     - 92a8cb56496e
     - 92a8cb56496e
     - 92a8cb56496e
   * - ``2_1_floorplan.odb``
     - ffcf30bc0b6d
     - 645f7685f415
     - ebe0f582890c
   * - ``2_1_floorplan.odb`` written as DEF
     - 94ddbfc34620
     - 94ddbfc34620
     - 94ddbfc34620
   * - ``2_floorplan.odb`` written as DEF
     - cb604bf5d8be
     - cb604bf5d8be
     - cb604bf5d8be
   * - first residual of initial placement
     - 0.00381181
     - 0.00344047
     - 0.00350129

Synthesis repeats. Its netlist differs only in the source locations, which
hold the checkout's path (``(* src = "../../../work/main/rtl/pwg.sv:1.8" *)``);
the rebuild's netlist checksum (4a304a1a299ccc7c) differs for that reason
alone as far as this comparison can tell, since its netlist was not at hand.
The stage checksums leave the source locations out.

The floorplan's databases differ in every run, while their DEF is the same.
The hierarchical Verilog written from them differs only in the order of
declarations (the three files agree once their lines are sorted). The
difference is in the order of objects inside the database, which the flat
DEF does not show. Global placement then starts from the same cells at the
same places (the same first HPWL, 518,580,116) and its first conjugate-gradient
step already differs, so every later stage differs too. The two builds were
stopped during global placement.

Cause
-----

Two of the flow's own hooks sorted database handles. A handle's text is the
object's address (for example ``_00fb441da5550000_p_odb__dbNet``), so
``lsort -unique`` on a list of handles orders the objects by where they lie
in memory, which address-space randomization changes from run to run:

- ``flow/scripts/constants.tcl`` (floorplan) removed the inputs of each
  replaced constant gate, and the tie cells and nets left without a reader,
  in that order;
- ``flow/scripts/scan_stitch.tcl`` (placement) removed the nets emptied by
  taking out the scan-enable buffers of global placement in that order.

The order of removal decides which freed entries the database reuses for the
objects made next, and so the order of objects that every later step walks.
Both now keep the order in which the objects were found.

The floorplan step was run twice from the sixth route's ``1_synth.odb``
with the database written after each hook, before and after the change:

.. list-table::
   :header-rows: 1

   * - Database written
     - Before, run 1
     - Before, run 2
     - After, run 1
     - After, run 2
   * - on loading
     - 92a8cb56496e
     - 92a8cb56496e
     - 92a8cb56496e
     - 92a8cb56496e
   * - after ``constants.tcl``
     - bdd5000d02c0
     - b2d4874ca5bc
     - 4530c6869484
     - 4530c6869484
   * - before ``scan_swap.tcl``
     - 190596fcef9a
     - e95d8f440604
     - cb387d67ad98
     - cb387d67ad98
   * - ``2_1_floorplan.odb``
     - 291ceed8fb27
     - 7875a772cf69
     - a653d2343e08
     - a653d2343e08

Tools
-----

Initial placement alone (``global_placement -skip_nesterov_place``, the
flow's density and padding), run from one placed-pins database twice at each
setting, repeated exactly at 12 threads, at 1 thread, and at 12 threads with
address-space randomization off (``setarch -R``). The runs at 1 and 12
threads differ from each other, so the thread count stays pinned in
``flow/Makefile.flow`` and is part of every stage's content stamp.

Not shown here: whether the timing-driven global placement, the clock tree,
global and detailed routing and the ECO repeat exactly on equal inputs. The
two clean builds of the next section answer that.

Clean builds at 18bd43c
-----------------------

Two builds of 18bd43c, which holds both changes, ran side by side from empty
build folders at the pinned 12 threads: the main checkout's
``make signoff SIGNOFF_ARGS=--record`` (the seventh route) and a second
clone's ``make grt``, each in a checkout and build folder at a path of its
own. Every output through the clock tree is byte-identical:

.. list-table::
   :header-rows: 1

   * - Output
     - Main checkout
     - Second clone
   * - ``1_synth.odb``
     - 92a8cb56496e
     - 92a8cb56496e
   * - ``2_1_floorplan.odb``
     - a653d2343e08
     - a653d2343e08
   * - ``2_floorplan.odb``
     - ce7ac9d2355f
     - ce7ac9d2355f
   * - ``3_3_place_gp.odb``
     - 57c0600e6f08
     - 57c0600e6f08
   * - ``scan_chains.txt``
     - 8d363ab2b55f
     - 8d363ab2b55f
   * - ``3_4_place_resized.odb``
     - 4859e3a90a59
     - 4859e3a90a59
   * - ``3_place.odb``
     - c5effe9ec1da
     - c5effe9ec1da
   * - ``4_1_cts.odb``
     - c91bc00c4a05
     - c91bc00c4a05
   * - ``route.guide``
     - b096500ea20d
     - b096500ea20d
   * - ``5_1_grt.odb``
     - c5b74da50eb9
     - 6fcc699ce1c7
   * - ``5_1_grt.odb`` written as DEF
     - 75326694a8a8
     - 75326694a8a8
   * - ``5_2_route.odb``
     - b5cb344248cd
     - b5cb344248cd

Global routing's database is the one output that differs. Its logs agree
line for line apart from run times, and the route guides, the DEF, the
Verilog and every pin's preferred access points (387,140, read one by one
through the database) are the same, in the same order. The two files agree
up to byte 59,010,745 of about 116.7 MB and differ in length by 68 bytes.
The global-route step runs the detailed router's pin access in 12 threads
before routing (``pin_access``, 10 minutes here) and keeps its results in
the database; the part that differs is that tool's stored data, in an order
that the threads decide, not anything our hooks write. Whether the detailed
router's result depends on it is not shown yet: the second clone stopped at
global routing, because the detailed router needs about 39 GB and the
machine has 47 GB, so two cannot run at once. A second clean build compared
through ``make compare-checksums`` answers it.

The main checkout's build, the seventh route, ended ``SIGNOFF PASS`` with
every project check passing, and its stage checksums are
``runs/checksums.txt`` (run record "Seventh route"). Its ECO stage ran with
``flow/scripts/eco.tcl`` as at 29ded11, committed before that stage began;
no other stage input changed. Once it had finished, the second clone's
detailed route was started on its own global-route database (at a lower
priority on five cores, then on all cores once the seventh route had
ended; its thread count stayed 12), to see whether the pin-access
difference reaches the routed database. It does not: the router's
violation counts agree at every iteration (25,324, 3,297, 2,336, 90, 5, 2,
2), its report of the two violations left is the same file, and
``5_2_route.odb`` is byte-identical in both builds (b5cb344248cd, 173,300,557
bytes). So the two builds agree from synthesis through detailed routing.

The stage checksums therefore hash global routing's database as the DEF
that OpenROAD writes from it. With that, ``stage_checksums.py compare`` of
the seventh route's table against the second build's reads ``same`` for all
28 stamps and outputs from synthesis through detailed routing, and names
the ECO stage's outputs, which the second build did not have yet, as
missing (exit status 1). ``runs/checksums.txt`` was written again from the
seventh route's build folder with that change; no other row changed.

The second clone then ran ``make eco`` and ``make finish`` (at fc81944, whose
flow inputs are the seventh route's). Its ECO took the same one round (133
new cells) and wrote the same report, and ``stage_checksums.py compare
runs/checksums.txt`` against its table ended::

    PASS all 41 stamps and stage outputs agree

with exit status 0: every stage's stamp and every output from the
synthesized netlist to the final GDS, DEF, netlist and SPEF are the same in
both builds. The second build ran stage by stage (``make grt``, ``route``,
``eco``, ``finish``) rather than as one ``make signoff``, and its views,
sign-off run and project checks have not run; those read only the final
database, which is the same file in both.

Checks seen to fail
-------------------

The ECO stage's failure condition was run on the sixth route's routed
database before its ECO (``5_2_route.odb``, with the router's report), with
the stage's settings but ``PWG_ECO_ROUNDS=0``, so that it measured and
judged without mending. The fill step stopped with exit status 1 and
``Error: fillcell.tcl, 16 ECO: 4 items left after 0 rounds``, and the report
read::

    targets: setup and hold slack of at least 5 and 5 ps, slew and capacitance at most 95% of their limit; at most 0 rounds
    router violations before the ECO: 1, on 1 signal nets (0 between supply nets only)
    extracted slack before the ECO: setup 19.9 ps (0 endpoints failing), hold 1.7 ps (0 failing)
    extracted slew before the ECO: 50 pins over 95% of their limit, on 2 nets; worst u_qr/_13987_/A at 109.4%
    extracted capacitance before the ECO: 0 pins over 95% of their limit, on 0 nets; worst u_iterate/_17731_/Y at 91.5%
    left after 0 rounds: 1 router violations on 1 signal nets
    left after 0 rounds: hold slack 1.7 ps under the floor of 5 ps
    left after 0 rounds: slew over the target on net u_qr/net15468 at u_qr/_13987_/A, ... and 38 more
    left after 0 rounds: slew over the target on net bc_valid at gen_lane\[0\].u_lane/u_op_gate/u_icg/ENA, ... and 4 more
    ECO FAIL

``u_qr/_13987_/A`` is over the limit itself, at 109.4% of 320 ps. The same
run on the sixth route's database after its ECO (``5_route.odb``) failed on
the hold floor (+2.5 ps) and on ``bc_valid``, whose worst pin is the 0.3165 ns
of the release, 98.9% of the limit.

The checksum comparison was run on the sixth route's build folder against a
copy in which one bit of ``3_place.odb`` was flipped. It exited with status 1
and named the file::

    DIFFERS  place      3_place.odb                d3813657f9e4f7d8 7796fd26fad4516a
    FAIL 1 of 41 stamps and stage outputs differ or are missing; first in flow order: place 3_place.odb

and the folder against itself passed (``PASS all 41 stamps and stage outputs
agree``, exit status 0).

ECO rounds on the sixth route's routed database
-----------------------------------------------

The ECO stage of 18bd43c ran on the sixth route's ``5_2_route.odb`` at 8
threads, with the flow's settings. Before it: one router violation, setup
+19.9 ps, hold +1.7 ps, and 50 load pins over 95% of the slew limit on two
nets, the worst at 109.4%. Round 1 upsized both drivers by one step,
repaired hold at the 12 ps margin (144 new cells), and routed the changed
nets again in 43 minutes (pin access 8, routing 35). After it: no router violation, setup +19.2 ps,
hold +10.0 ps, capacitance at most 91.5%, and one net still over 95%, at
99.0%: ``u_qr/net15468``, whose driver one step had not made strong enough.
Round 2 upsized that driver again; its detailed route was stopped by the
kernel's out-of-memory killer in its second iteration, when the seventh
route's detailed router started beside it (47 GB in all), so round 2 has no
figures.

The stage now takes two steps for a net with a pin over the limit itself. A
run of the stage with the router stubbed out (to check the decisions only)
upsized ``u_qr/place15468`` from BUFx10 to BUFx16f (net at 109.4%) and
``u_arbiter/_05385_``, the driver of ``bc_valid``, from INVx1 to INVx2 (net at
98.9%).
