Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added cases R1 to R6. Each row gives the failing case, its severity, the
fix that went into the specification, and the test or run that covers it.
Bench runs are named by their plusargs (``test=workload`` and so on), unit
tests by their file under ``tests/unit``, and model tests by
``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Locking a context from trigger to last read stalls the snapshot port.
       With snapshots to contexts in turn the port takes about one snapshot
       per 1,200 cycles instead of one per 36.
     - high
     - No locks. The triggering job writes a frozen shadow copy into one of
       three shadow slots, and the iteration reads only the copy.
     - ``test=workload`` (``snapshot_interval``)
   * - 2
     - A lock taken after the trigger either deadlocks or lets a later input of
       the same context be half seen by pass 1.
     - high
     - The shadow copy is written by the triggering job itself, so the cut is
       exactly that input.
     - ``test=order``
   * - 3
     - A zero, weak or rank-deficient covariance drives the reciprocal square
       root to zero or gives parallel layers.
     - high
     - Per-compute shift from the largest diagonal entry before rounding to
       18 bits, column normalization in the QR, a floor on the squared norm
       with a per-layer flag, and a second round of projections in pass 4,
       so that a nearly dependent column is floored or leaves orthogonal.
     - ``test=extremes``, the bench's orthonormality check on every result,
       ``tests/unit/pwg_qr_tb.sv``, ``model/test_model.py``
   * - 4
     - Rounding at the top of a format overflows: 2^31-1 rounds to +131,072 in
       18 bits, conjugating -131,072 wraps, Q of +1.0 rounds to 32,768, and
       hh^H - R needs 34 bits.
     - high
     - Clip to +-131,071 after the 18-bit rounding and before conjugation, clip
       Q to +-32,767, form P - R at 34 bits.
     - ``test=extremes``, ``tests/unit/pwg_bank_arbiter_tb.sv``
   * - 5
     - A clear command walking a context while a snapshot for it is in its
       read-modify-write leaves a mix of both.
     - medium
     - The clear is an updater job of its own, and so is the compute command's
       copy.
     - ``test=registers`` (a clear against one snapshot, and a clear against
       a stream of ten inputs checked against every cut)
   * - 6
     - Commands for contexts 48 to 63 alias other contexts' words.
     - medium
     - Such commands and rank writes do nothing and set an error flag.
     - ``test=illegal``
   * - 7
     - The updater's read and write-back collide in one bank when jobs are not
       back to back.
     - medium
     - Entry order and a write latency of five cycles chosen so that the read
       and both writes of a cycle never share a bank for any gap.
     - ``model/test_model.py`` (gaps 0 to 40), ``tests/unit/pwg_updater_tb.sv``
   * - 8
     - Type II vectors take updater slots, so snapshots cannot keep one per 36
       cycles when both ports are busy.
     - high
     - The specification counts every Type II vector and command as one
       updater job of 36 cycles, the time of one snapshot. The snapshot rate
       is measured with snapshots alone and reported beside the mixed rate.
     - ``test=workload`` (both figures)
   * - 9
     - Choosing the lane count by cell count alone can pick one lane, which
       doubles the rank-4 time.
     - medium
     - The lane count is the one nearest 50,000 cells among those that meet
       1,400 cycles.
     - run records "First synthesis" and "Lane count in the sequencer's unit
       test"
   * - 10
     - The cycle budget counted too few lost reads.
     - low
     - Budget recomputed with lost reads, 1,095 cycles from the start of the
       triggering job to the last layer, or 1,326 with restarts in every
       pass.
     - ``test=workload`` (``context_cycles``)
   * - 11
     - The first outline was off the site and row grid and missed 54%.
     - low
     - Outline on the grid, set from the netlist at RTL freeze.
     - run record RTL freeze (``make outline``), and the target check
       (``make check-targets``)
   * - R1
     - All contexts share one trigger count and start at zero, so all trigger
       in one round and the port stalls for tens of thousands of cycles. A
       measurement window before that round still passes.
     - high
     - The snapshot count of every context is writable, the workload spreads
       the starting counts over the trigger period, and the snapshot interval
       is measured over one whole period.
     - ``test=workload``
   * - R2
     - A held triggering input is overtaken by a later input of the same
       context on the other port, so the shadow copy and the home copy follow
       neither order.
     - high
     - Inputs of one context are applied in acceptance order. While a head
       input waits for a slot, an input of the same context on the other port
       waits too.
     - ``test=order`` (the hold rule with zero data, then case ``hold`` with
       data in every input, bit-exact against the model, with a check that
       its triggering vector waited), ``tests/unit/pwg_input_tb.sv``
   * - R3
     - A column that falls below the floor in pass 1 stays zero, so a strong
       user orthogonal to column 0 of V0 gets a zero layer.
     - high
     - In passes 1 to 3 such a column restarts once from the unit vector of the
       largest-diagonal port not yet used, orthogonalized against the earlier
       columns.
     - ``test=extremes`` (single beam in port 5), ``model/test_model.py``
   * - R4
     - A 32-bit product W saturates for ordinary strong covariances, so every
       component saturates alike and the layer points the wrong way while
       still passing a model of the same widths.
     - high
     - W is kept at 36 bits, which holds every legal value, and the QR
       normalizes each column by a power of two before working on it.
     - ``test=extremes`` (the (1, ..., 1, 0.5) case), ``model/test_model.py``
   * - R5
     - Resetting one clock domain alone returns an old request's read data for
       a new request, or repeats a command.
     - high
     - Minimum reset lengths are specified. A core reset keeps an acknowledge
       whose request level is still high, with its read data, and every other
       request waits and is served after the post-reset clear. A write whose
       level has stayed high since the core reset is handed back, and the
       register port raises it again only while the fabric still holds it, so
       a level left by the power-up state is never executed. The register
       port starts a request only while the acknowledge level is low, and the
       core abandons a request whose level falls before it completes.
     - ``test=resets_core``, ``test=resets_config``, ``test=resets_both``,
       ``tests/unit/pwg_registers_tb.sv``
   * - R6
     - Rank, k or m written in the middle of a job or computation gives results
       that match no order.
     - medium
     - k and m are captured when a job starts, and the rank is stored with the
       shadow slot. Register writes affect only later jobs and triggers.
     - ``test=captures`` (case ``captures``, bit-exact against the model,
       then ``RANK`` writes met in every cycle by a triggering Type II vector
       and by a snapshot that triggers by count, ``K`` and ``M`` writes met
       in every cycle by the start of a job, and ``RANK`` written at ten
       points through a computation)
