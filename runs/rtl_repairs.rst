RTL repairs after release 1.0
=============================

Four faults of release 1.0 were found at the block's ports, each with a case
played cycle by cycle against the RTL. All four needed RTL changes, so they
went into one set of changes and one new layout (run record "Eighth route").
Each fault got a test that fails on the old RTL, and the tests were written
from the rule that the fault breaks.

Layers that were not orthonormal
--------------------------------

A single snapshot with k = 0, computed at rank 4, gives the rank-1
covariance hh^H. Release 1.0 and the model agreed bit for bit on four layers
of which layer 2 was floored, layer 1 was 0.063 from orthogonal to layer 0,
and layer 3 was a sign-turned copy of layer 0 (inner product 0.998). Column 1
kept about 1/700 of its size after its projection on q_0, and the Q1.15
rounding of q_0 and of the projection, magnified by the normalization, left
q_1 off orthogonal. Column 3 then had a remainder above the floor that lay
almost entirely along q_0. One round of projections with a floor tested
afterwards does not catch a nearly dependent column.

Pass 4 now runs its projections twice. The second round starts from the u
that the first left and computes rho again, so the rounding left along the
earlier columns is removed. In the case above, column 3 then falls below the
floor, and the layers that leave are two orthonormal ones and two floored.
Passes 1 to 3 are unchanged, so only pass 4 pays the cost, 11 cycles a
projection, 55 cycles for columns 2 and 3 after the second sweep.

The model's self-test searches rank-1 to rank-3 covariances at every higher
rank (seed 13, 400 covariances, 811 computations) and a longer search of
four seeds by 2,500 covariances was run once outside it:

.. list-table::
   :header-rows: 1

   * - Search
     - QR
     - Over 0.01
     - Worst inner product
     - Worst squared-norm error
   * - Self-test, 811 computations
     - one round
     - 31
     - 0.0513
     - 8.4e-5
   * - Self-test, 811 computations
     - two rounds in pass 4
     - 0
     - 1.56e-4
     - 7.5e-5
   * - Four seeds, 19,823 computations
     - one round
     - 1,094
     - 0.669
     - 1.41e-4
   * - Four seeds, 19,823 computations
     - two rounds in pass 4
     - 0
     - 2.38e-4
     - 1.41e-4

The bench now checks the bound on every result of every run. On the old RTL
it reported::

    layers 0 and 1 of context 12 have an inner product of magnitude 0.0626
    layers 0 and 3 of context 12 have an inner product of magnitude 0.9981

and it also caught two existing cases, context 8 of ``extremes`` (0.0265)
and context 30 of ``order`` (0.0126). The QR normalizer's unit test fails on
the old RTL with the layers of the fault (``q[0][3] = (-12390, 1179),
expected (0, 0)``). On the new RTL the bench's worst figures are an inner
product of 6e-5 and a squared-norm error of 9e-5. The workload run's
``context_cycles`` went from 1,173 to 1,228, against 1,400.

Register requests met by a core reset
-------------------------------------

A core reset raised the core's acknowledge level and held the ACK state until
the post-reset clear ended. The register port took that level as the answer
to its waiting request and completed it with the read data that the reset had
zeroed, and it accepted new requests until the level had crossed. A read of
``CONTROL`` raised 4 ``clk`` cycles into a 5-cycle reset returned zero, and
writes of ``RANK``, ``CONTROL`` and a ``COMMAND`` waiting for the queue were
acknowledged and lost.

The core now keeps an acknowledge through its reset only while the request
level is still high, with its read data, and every other request waits for
the clear and is then served. The request synchronizer is no longer reset, so
that the reset sees the level. A write whose level has stayed high since the
reset may come from the register port's random power-up state, so the core
answers it with a retry word and no effect, and the register port raises it
again only while the fabric still holds ``cfg_req``. The registers' unit test
failed on every seed of the old RTL (312 to 320 errors), for example::

    read of 0xe00 raised 4 cycles into a reset of 5, 2 after cfg_clk: returned 0x00000000, expected 0x00000040
    write of 0xe45 raised 1 cycles into a reset of 8: acknowledged 9523 ps after the reset, before the clear ended
    COMMAND waiting on a full queue, reset of 4 after 0 cycles: command served after the clear taken 0 times

The two properties that the repair had to keep (an answered request is never
repeated or given another's data, and a power-up request level is never
executed as a write) already held in release 1.0, so their checks were seen
to fail on two deliberately broken copies of the new RTL, one serving a high
level after the clear and one dropping the acknowledge at the reset. The
top-level bench's reset runs failed on the old RTL with 75 errors, for
example ``read of RANK[7] with a core reset 0 cycles in was acknowledged
before the clear ended with 0x00000000, not its own data 0x00000002``.

FLOOR flags set before the layer left
-------------------------------------

The sequencer raised the floor event when the QR finished a floored column
in pass 4, which can be long before that layer leaves the weight port. A
``FLAGS`` write of one that took effect while the zero layer waited on the
port therefore cleared a flag that should have been set afterwards. The
floored columns now travel with the result load, each layer keeps its bit in
the result register file, and the event follows that layer's transfer. The
bench on the old RTL::

    read of FLAGS after FLOOR[0] was cleared while its zero layer waited on the port (0xe03) returned 0x00000000, expected 0x00000100
    read of FLAGS while a zero layer waits behind another context's layer (0xe03) returned 0x00000100, expected 0x00000000

Dropped inputs held behind a stream of drops
--------------------------------------------

The input stage gave its one drop per cycle to the snapshot head whenever
that head was to be dropped, so a stream of snapshots for contexts 48 to 63
held a dropped Type II head, and the valid Type II input behind it, for as
long as the stream lasted. The older of two dropped heads now goes first. The
input stage's unit test on the old RTL reported ``items 1803 and 1804 still
wait behind the dropped stream`` and a longest drop wait of 300 cycles (1 on
the new RTL), and the bench ``TYPE2S reads 0, 91 cycles after a Type II
vector behind a dropped one was accepted among dropped snapshots, expected 1``.

What was not checked
--------------------

- The bench decides whether the core had answered a request before a reset
  from the time at which ``cfg_ack`` rose.
- The dropped-input order is checked in the bench as a time limit, and cycle
  by cycle only in the input stage's unit test, whose random traffic rarely
  puts an older dropped Type II head beside a dropped snapshot head.
- No run offers an input at the edge where a core reset acts, which the
  interface ("Resets") allows and the bench's protocol check accepts.
- The one-lane figure of the specification ("Units") comes from the
  sequencer's unit test, whose QR stub does not model the longer pass 4, so
  it understates one lane's time a little.
- The top-level mutant run left the same eight survivors as before (run
  record "Second mutant run"), 27 of 30 and 15 of 20 caught. Mutant 101
  lies in the QR's column load, which the second round leaves alone, and
  the other seven lie in logic that the repairs did not change, so their
  verdicts were not worked through again.
