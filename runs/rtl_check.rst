RTL comparison of the synthesized netlist
=========================================

The fourth route's sign-off runs failed the rtl check, which compares the
final netlist with the RTL register by register. Its third run read::

    fail registers: 2802 of 12325 registers' next states differ from the RTL
    note: 1102 registers of the RTL have no partner ... u_input._14001_ ...

The final netlist was equivalent to the synthesized one, and the synthesized
netlist's content stamp matched the RTL, so the gap lay between the RTL and
synthesis. Each probe below is ``signoff run --only rtl`` on a synthesized
database (``1_synth.odb``) with a configuration that differs from
``signoff/pwg.toml`` only in its files, so it takes about 12 minutes instead
of an hour.

Cause
-----

``points.txt`` of the third run listed 13 registers that differ, 2,789 that
are unmatched and 207 that exist on one side only. All 13 that differ sit in
the input arbiter and the register file, next to ``u_input.job_source`` and
``u_registers.state``. Yosys's ``fsm`` pass recodes those two and the
register port's state as one-hot (``job_source`` had three flops for two RTL
bits), and the check could not pair them. The unmatched registers are not
faults of their own: the check reports that every difference comes through
the registers without a partner.

With the recoding stopped, two groups were left without a partner:

- Rows 5 to 7 of the QR normalizer's delay line (``q_delay_re`` and
  ``q_delay_im``, 96 flops). Yosys infers the unpacked array as a memory, and
  when it is mapped late in synthesis these rows come out named as bits 16 to
  63 of row 0.
- 11 bits that synthesis keeps no register for: the top four bits of
  ``u_updater.active_shadow_base`` (the shadow area starts at 240 and a job
  slot adds at most 15), bit 4 of the shadow address in each updater stage
  and in the arbiter, and bit 0 of lane 1's write column.

Fix
---

``flow/scripts/synth_prepare.tcl`` runs after the design is read
(``SYNTH_CANONICALIZE_TCL``). It marks every wire ``fsm_encoding = none`` and
maps the register arrays to flops before synthesis, so that each row keeps
its name. The 11 bits are listed under ``[[retimed]]`` in
``signoff/pwg.toml`` with that reason, so the registers they feed rest on the
check's random runs.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers that differ or are unmatched
     - Without a partner (RTL / netlist)
     - Verdict
   * - fourth route, third sign-off run (final netlist)
     - 2,802 of 12,325
     - 1,102 / 981
     - FAIL
   * - flat synthesis with ``-nofsm``
     - 2,523 of 12,310
     - 107 / 96
     - FAIL
   * - hierarchical, state encodings kept
     - 2,523 of 12,328
     - 107 / 96
     - FAIL
   * - hierarchical, state encodings kept, arrays mapped first
     - 2,455 of 12,422
     - 11 / 0
     - FAIL
   * - the same, with the 11 bits under ``[[retimed]]``
     - none
     - none
     - PASS, 2,479 of 37,918 compare points resting on 20,000 random cycles

The last row is a probe on the synthesized netlist, not the final one. The
fifth route stopped before its sign-off run, so the check has not yet run on
a final netlist.
