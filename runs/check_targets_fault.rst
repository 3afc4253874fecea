Target check on a turned bank
=============================

``check-targets`` must fail on a layout that breaks the floorplan. We copied
the placed database of the first placement, turned bank 0
(``u_arbiter/gen_bank[0].u_sram/u_macro``) from MY to R0 in place, so that its
pins face away from the channel, and ran the check on the copy::

    PWG_DATABASE=build/flow/scratch/turned_bank.odb make check-targets

It failed as it should, and make stopped with an error::

    NOTE utilization 53.6%, held to 54% +- 1 from RTL freeze
    FAIL bank 0 is R0, expected MY
    NOTE chains of 1785, 1785, 1785, 1785, 1785, 1785, 1785, 75 flops
    FAIL 1 targets missed
    make: *** [flow/Makefile.flow:82: check-targets] Error 1

On the unchanged database the same check passes. The copy was made in a
scratch session with ``setPlacementStatus PLACED``, ``setOrient R0``, the old
origin and ``setPlacementStatus FIRM``, and is not kept.

Frozen outline
--------------

At RTL freeze the check held the placed utilization to 54% +- 1. Once the
floorplan stage carries constants through the gates that hierarchical
synthesis left inside module boundaries, several thousand cells leave the
netlist before placement, and the placed figure no longer tells whether the
outline is the frozen one. The check now holds the core to the frozen outline
in sites and rows, and reports the utilization as a note. On the third
placement's database it passes, and with ``PWG_CORE_SITES`` set to 4500 in a
copy of the configuration it fails::

    NOTE utilization 53.3%
    FAIL core is 4530 sites by 604 rows, not the frozen outline of 4500 by 604
    NOTE chains of 1746, 1746, 1746, 1746, 1746, 1746, 1746, 75 flops
    FAIL 1 targets missed
