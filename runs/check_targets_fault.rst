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
