Flow trials before the full RTL
===============================

Before the full RTL was there, the scripts ran on a throwaway netlist with the
block's ports, the eight banks behind the same wrappers, a clock gate, two
synchronizers and about 3,000 flops. It is not kept. Three faults came out of
it and the first early sign-off run, and each changed a script.

Power grid from M6 to M8
------------------------

The first grid joined the M6 straps straight to the M8 mesh. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (1.6200, 1.0710) - (196.0200, 130.6890) on M6 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

pdngen connects only neighbouring layers of a grid, so with no M7 straps the
whole core counted as a channel on M6. We added thin M7 straps (0.544 um,
21.6 um pitch, under the M8 and M9 mesh) with ``-cut_pitch 0.078`` to M6,
which keeps the cuts at the deck's spacing. M7 still carries signals, and M8 and M9
carry power only. The grid then built, and ``check_power_grid`` passed on
both nets once the cells were placed. The via spacing is unchecked until the
first DRC run.

Partial blockages in the pin channels
-------------------------------------

The pin channels had blockages with a maximum density of 50%. Global
placement kept to it, with about 90 um2 of cells in each 420 um2 channel, but
detailed placement failed::

    [WARNING DPL-0004] Placed in rows check failed (1248).
     PHY_EDGE_ROW_0_2_Left_1760
    ...
    [ERROR DPL-0033] detailed placement checks failed.

The legalizer treats a partial blockage as a full one. It had moved every
cell out of the four channels, and it then flagged the 1,248 taps at the ends
of the channel rows. ``release_channels.tcl`` now turns these blockages soft
just before detailed placement. With that, ``check_placement`` was clean and
about 500 cells stayed in each channel, where the bank registers and later the
hold buffers belong.

Reset budget of the register port
---------------------------------

The first early sign-off run failed one item::

    FAIL  sdc          20 of 21 items passed
            fail input_delay/func: cfg_rst_n: [0, 0.5] ns as written at SS (min at most 0, max at least 1.6)

``cfg_rst_n`` matches the specification's ``cfg_*`` budget of 1.6 ns before
its reset budget of 0.5 ns, and the first entry that matches binds. The
functional SDC now gives it the register port's 1.6 ns, and the same run on
the placed full design passes.
