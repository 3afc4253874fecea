First mutant run
================

``signoff run signoff/pwg.toml --only lock,design,bench,mutants -j 8`` on
commit af3af12 passed the mutant check in 279 s. The bench caught 26 or more
of the 30 mutants drawn over all modules and 14 or more of the 20 in control
logic, as the bars ask, but ten mutants survived. Each survivor needs a better
test, which is the next work on the bench. The tool's own lines::

    PASS  mutants      2 of 2 items passed, 279 s
    survivor 3 (all): rtl/pwg_registers.sv:192: u_registers.access_context[0] stuck at 1 in 'access_context == 6'(c)', in the logic of u_registers.rank
    survivor 5 (all): rtl/pwg_bank_arbiter.sv:148: u_arbiter.gen_bank[2].read_out stuck at 1
    survivor 17 (all): rtl/pwg_qr_norm.sv:57: bit 48 of 'next_sum + next_carry' inverted, in the logic of u_qr.u_norm.norm
    survivor 31 (all): rtl/pwg_sequencer.sv:379: bit 4 of 'sweeps_written + 5'd1' stuck at 0, in the logic of u_sequencer.sweeps_written
    survivor 92 (control): rtl/pwg_iterate_rf.sv:78: 'wb_col[l] == 2'(c)' stuck at 1, in the logic of u_iterate.gen_mask[2].u_mask_gate.enable
    survivor 99 (control): rtl/pwg_iterate_rf.sv:171: 'bc_valid & pass_first' stuck at 1, in the logic of u_iterate.gen_diag[3].diag_write
    survivor 100 (control): rtl/pwg_registers.sv:445: u_registers.xfer_ack stuck at 0 as the condition of 'if (!rst_n) begin', in the logic of u_registers.resp_data
    survivor 101 (control): rtl/pwg_qr.sv:156: u_qr.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_qr.load_shift
    survivor 102 (control): rtl/pwg_iterate_rf.sv:123: 'column_row[c] == 3'(i)' stuck at 1, in the logic of u_iterate.gen_row[7].gen_column[2].w_write
    survivor 110 (control): rtl/pwg_registers.sv:260: bit 14 of 'results + 32'd1' stuck at 0, in the logic of u_registers.results

What each one shows, read from the mutant's place and not yet run as a test:

- 3: writes of ``RANK[c]`` are not checked for a context whose number differs
  from another's only in bit 0 after an earlier access, so a rank that lands
  on the wrong context goes unseen.
- 5, 92, 102: a write or read into a wrong W column or bank register is only
  seen when that column or bank is used later with a different value.
- 17: bit 48 of the squared norm is reached only by columns whose norm is
  above 2^48, which no case drives.
- 31, 110: the upper bits of ``sweeps_written`` and of the ``RESULTS``
  counter need more sweeps or results than the runs produce.
- 99: the diagonal is overwritten after pass 1, which changes a result only
  when a restart happens after pass 1.
- 100: the read data of a request answered just before a core reset.
- 101: the QR's column shift reloaded while a column runs.

These are listed as weaknesses of the bench; the design is unchanged.
