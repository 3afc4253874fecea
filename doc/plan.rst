Precoder weight generator specification
=======================================

The precoder weight generator (``pwg``) keeps a running 8x8 beam-domain
covariance for each of 48 contexts and turns it, on request, into up to four
orthonormal layer vectors for the beamforming weight applicator. A context is a
UE and subband group. Snapshots and Type II vectors update the covariance, a
trigger freezes a copy of it, and the iteration engine runs four passes of
subspace iteration on that copy. Each pass multiplies the covariance by the
current vectors and orthonormalizes the product with a modified Gram-Schmidt QR.
The block is one flat ASAP7 level clocked at 983.04 MHz, and the chip carries
four instances of it, one per carrier.

This document is the reference for the RTL, the reference model and the
testbench. The ports, registers and port-level ordering rules are in the
interface specification. The Python model in ``model/`` implements every rule
below, bit for bit.

Number formats
--------------

We write sN for an N-bit two's complement integer and uN for an unsigned one.
A complex value has a real and an imaginary component of the same format.
Every arithmetic step below is defined on integers, so the model and the RTL
agree exactly.

Two operations recur. A rounding right shift by n rounds half up::

    rshift(x, n) = x                       if n = 0
                 = (x + 2^(n-1)) >> n      if n > 0     (>> is arithmetic)

and ``sat(x, N)`` clamps x into the range of sN. ``clip(x, a)`` clamps x into
[-a, a]. ``bitlen(x)`` of a non-negative x is the position of its highest one
plus one, and ``bitlen(0) = 0``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - Input component (snapshot h, Type II w)
     - s16
     - port p in bits [32p+15:32p] (real) and [32p+31:32p+16] (imaginary)
   * - Covariance component R
     - s32
     - SRAM word bits [31:0] real, [63:32] imaginary
   * - Outer product P
     - s33
     - exact
   * - Difference P - R
     - s34
     - exact
   * - Iteration entry Rq
     - s18, clipped to +-131,071
     - after the per-compute shift
   * - Vector component V, Q
     - s16, clipped to +-32,767
     - Q1.15, 32,768 is 1.0
   * - Lane accumulator
     - s44
     - saturates on write-back
   * - Product component W = Rq V
     - s36
     - saturated from the accumulator
   * - QR working vector u
     - s28
     - after column normalization
   * - Squared norm n2
     - u56
     -
   * - Reciprocal square root Y
     - u17
     - 65,536 is 1.0

Covariance update
-----------------

A context's covariance is Hermitian, so we store only the 36 entries (i, j)
with i <= j. Entry number e counts them row by row, so e = 0 is (0, 0), e = 7
is (0, 7), e = 8 is (1, 1) and e = 35 is (7, 7).

For an input vector x (a snapshot h or a Type II vector w), the outer product
entry is P = x_i conj(x_j), so::

    P.re = x_i.re * x_j.re + x_i.im * x_j.im      (s33)
    P.im = x_i.im * x_j.re - x_i.re * x_j.im      (s33)

A snapshot updates each entry with the context's shift k::

    D     = P - R                                  (s34, each component)
    R_new = sat(R + rshift(D, k), 32)

A Type II vector adds its outer product with the shift m::

    R_new = sat(R + rshift(P, m), 32)

The shifts k and m are 4-bit register fields (0 to 15), captured when the
updater job starts, so a register write changes only later jobs. Diagonal
entries stay real and non-negative, because P.im is zero there and each update
moves R.re towards a non-negative P.re or adds one.

Per-compute shift and iteration entries
---------------------------------------

The iteration uses the covariance rounded to 18 bits. When the updater writes a
shadow copy (see `Shadow slots`_), it also finds the largest diagonal component
``dmax`` (negative values count as zero) and stores the shift::

    s = max(0, bitlen(dmax) - 17)                  (0 to 14)

Each 32-bit component x of the copy reaches the lanes as::

    q(x) = clip(rshift(x, s), 131071)              (s18)

The clip comes before any conjugation, so a conjugated entry never overflows.
Entry (i, j) with i > j is read as the conjugate of the stored entry (j, i),
with its imaginary component negated.

Subspace iteration
------------------

A context of rank r (1 to 4, taken from the rank table when it is triggered)
runs four passes over the iterate V, an 8 x r matrix of s16 components. Pass 1
starts from V0, columns 0 to r-1 of the Sylvester Hadamard matrix scaled to
11,585 (about 1/sqrt(8)), with zero imaginary parts::

    V0[i][c] = 11585 * (-1)^popcount(i & c)

Each pass computes, for every row i and every column c < r::

    acc      = sum over j of Rq[i][j] * V[j][c]   (complex, s44 saturating)
    W[i][c]  = sat(acc, 36)

Each term is a full complex product of an s18 entry and an s16 component, and
the sum runs in the order j = 0 to 7. The accumulator saturates at s44, which
no legal input reaches. Then the QR below turns W into Q. After passes 1 to 3,
V takes Q. After pass 4, columns 0 to r-1 of Q are the layer vectors.

Column c only ever uses column c of V, so the result does not depend on the
number of MAC lanes.

QR normalizer
-------------

The QR is a modified Gram-Schmidt on the r columns of W, in the order c = 0 to
r-1, with the already finished columns q_0 to q_(c-1).

Column load
  Each component of column c is reduced to a magnitude count, ``x`` for x >= 0
  and ``~x`` (that is -x-1) for x < 0. The column's count is
  ``L = bitlen(OR of all 16 magnitude counts)`` and its shift is
  ``t = L - 22``. The working vector is ``u_i = rshift(W[i][c], t)`` for
  t > 0 and ``u_i = W[i][c] << -t`` otherwise. Scaling a column by a power of
  two does not change its direction, so this keeps the full precision of weak
  covariances and bounds strong ones.

Projection
  For d = 0 to c-1, in order, with u updated after each step::

      rho    = rshift(sum over i of conj(q_d[i]) * u_i, 15)     (complex)
      u_i    = u_i - rshift(q_d[i] * rho, 15)                   (complex, each i)

  The products are full complex products. conj(q) u has real part
  q.re u.re + q.im u.im and imaginary part q.re u.im - q.im u.re.

  In pass 4 the steps d = 0 to c-1 run twice. The second round starts from
  the u that the first one left and computes a new rho at every step.

Norm and floor
  ``n2 = sum over i of (u_i.re^2 + u_i.im^2)``. A column with
  ``n2 < 2^26`` is below the floor. In passes 1 to 3 such a column is restarted
  once, as below. In pass 4, or when a restarted column is again below the
  floor, q_c becomes zero and, in pass 4 only, layer c's floor flag is set.
  Pass 4 never restarts, so every layer that leaves comes from the covariance.

Restart
  The restart vector is ``u = 2^21 e_p`` (real part of component p only),
  where p is the port with the largest diagonal entry ``Rq[p][p].re`` among the
  ports not yet used for a restart in this QR. Ties go to the lower port. The
  port is then marked used, the projections run again on u, and the norm and
  floor are tested again.

Reciprocal square root
  With ``b = bitlen(n2)`` and ``e = floor((b - 31) / 2)``, the mantissa
  ``x = n2 >> 2e`` (``n2 << -2e`` for negative e) lies in [2^30, 2^32). The
  seed is ``Y0 = T[x >> 26]`` from a 48-entry table over indices 16 to 63::

      T[n] = round(2^18 / sqrt(n + 0.5))          (round half up)

  Two Newton steps follow, each on integers with truncating shifts::

      xq = x >> 14
      a  = (Y * Y) >> 16
      g  = (a * xq) >> 16
      Y  = (Y * (3 * 2^16 - g)) >> 17

  The model checks that Y stays below 2^17 and that 3 * 2^16 - g stays
  positive, which holds for every table entry.

Scaling
  ``q_c[i] = clip(rshift(u_i * Y, 16 + e), 32767)``, on each component. The
  shift 16 + e lies between 13 and 28 for every n2 above the floor.

The widths in the format table hold every intermediate value exactly. The
largest row norm of Rq is 4 x 131,071 and a column of V has norm at most
32,768 x 1.0001, so each W component stays within s36 and neither the s44
accumulator nor the s36 write-back ever saturates. The normalized u has
components of at most 2^22 and norm of at most 2^24, and projections never
increase the norm by more than the rounding, so u stays within s28 and rho
within s28. The model asserts every one of these widths.

The floor is relative to the column's own scale, because the column load brings
every nonzero column to a largest component near 2^22. A column is therefore
cut when its part outside the earlier columns is below about 2^-9 of its
magnitude. That catches an exactly dependent column, such as R V0 for a single
beam orthogonal to column 0, or every column of a zero covariance. A weak but
independent direction, for example the rounding noise of a rank-2 covariance
computed at rank 4, still leaves as a unit vector without a flag.

A nearly dependent column is the reason for the second round in pass 4. One
round can leave a remainder just above the floor that still holds the Q1.15
rounding of q_0 to q_(c-1) and of the projections, and that rounding is then of
the same order as the remainder. For example, the single snapshot
h = (11212, 3) (11207, 3) (11210, 1) (11205, -1) (11205, 3) (11212, 1)
(11205, 1) (11206, -1) with k = 0, computed at rank 4, leaves column 3 above
the floor after one round but nearly parallel to q_0. The second round removes
that part, and column 3 falls below the floor.

Every two layers that are not floored have an inner product of magnitude at
most 0.01, and each such layer has a squared norm within 0.01 of 1. Both are
taken on the Q1.15 components, so 2^30 is 1.0.

Shadow slots
------------

Words 240 to 254 of every bank hold three shadow slots of five words. Entry e
of slot n lives in bank (e + 4) mod 8 at word 240 + 5n + floor(e / 8). The
home word of entry e of context c is bank e mod 8, word 5c + floor(e / 8).

A triggering job takes a free slot when it starts, writes every updated entry
to its home word and to the slot in the same cycle, and computes the per-compute
shift. The slot then joins the compute queue with its context, its rank (read
from the rank table when the job starts) and its shift. The iteration reads only
the slot, so later inputs to the same context never disturb a computation. A
slot is freed after the last read of its fourth pass.

Updater
-------

The updater runs jobs of 36 entries, one entry per cycle, so back-to-back jobs
sustain one input every 36 cycles. It reads the home word of each entry, and
writes the home word, the shadow word, or both, exactly five cycles after the
read request. The entries go in this order, which gives each entry's number e:

.. code-block:: text

   position  0- 8:   0  4  8 12 16  1  5  9 13
   position  9-17:  17 20 24 28 32  2 21 25 29
   position 18-26:  33  3  6 10  7 11 14 15 19
   position 27-35:  18 22 23 26 30 27 31 34 35

With this order and the latency of five, the read in any cycle and the two
writes in the same cycle never use the same bank, for back-to-back jobs and for
any gap between jobs. A unit test enumerates the gaps from 0 to 40 cycles. The
table was found by a search whose rule is stated here: entries are grouped by
their bank modulo 4, the read and the writes of one cycle must fall in
different groups, and within a group the entries go in increasing order.

.. list-table::
   :header-rows: 1

   * - Job
     - Reads home
     - Writes home
     - Writes shadow
     - Source
   * - Snapshot update
     - yes
     - yes
     - if triggering
     - snapshot port
   * - Type II update
     - yes
     - yes
     - if triggering
     - Type II port
   * - Copy
     - yes
     - no
     - yes
     - compute command
   * - Clear
     - no
     - zero
     - no
     - clear command

Triggers and order
------------------

A context is triggered by the snapshot that brings its snapshot count to the
trigger count, by the Type II vector whose layer equals its rank minus one, and
by the compute command. The snapshot count of each context counts applied
snapshots. When a snapshot job starts with a nonzero trigger count T, the
count goes to count + 1, and if that reaches T or more, the job triggers and
the count returns to zero. A count of 255 therefore triggers at the next
snapshot for any nonzero T. With T = 0 snapshots never trigger and the counts
do not move. Only snapshots move the counts, so Type II triggers and commands
leave them alone. The count of
every context is readable and writable, so software can spread the triggers of
many contexts over a trigger period (see `Cycle budget`_).

Inputs are applied in the order in which the ports accepted them. A snapshot
accepted in the same cycle as a Type II vector goes first. An input that would
trigger while no shadow slot is free waits at the head of its port. The other
port keeps flowing, except that its head input also waits while any older input
of the same context is still buffered on the waiting port, whether that input
is the waiting head or queued behind it. Inputs of one context are therefore
always applied in acceptance order. Commands come from the other clock, so
their place in the order against inputs is free. Contexts are computed in the
order of their triggers, one at a time, and their layers leave in that order,
layer 0 first.

Inputs for contexts 48 to 63 are accepted, dropped and counted. They never
start a job. At most one input is dropped per cycle, and when both port heads
are to be dropped, the one accepted first goes first. A stream of dropped
inputs on one port therefore never stops the other port.

Iteration schedule
------------------

The iteration runs a row schedule. For each row i of Rq V, the read hub sends
Rq[i][0] to Rq[i][7] from the shadow slot on eight consecutive granted cycles,
and each lane multiplies every entry by component j of its own column of V.
One sweep of 64 reads serves one column per lane. With two lanes, a context of
rank 3 or 4 takes two sweeps a pass (columns 0 and 1, then 2 and 3) and a
context of rank 1 or 2 takes one.

The bank arbiter serves the updater first, register reads of the covariance
second and the iteration last. An iteration read that loses its bank is
retried in the next cycle, and the lanes hold until it is granted, so the
updater never waits.

The QR of columns 0 and 1 starts as soon as they are written back and runs
during the second sweep. The QR of columns 2 and 3 runs after it. Pass 4 ends
when Q is complete. Its columns then move to the result register file as
soon as the previous context's layers have left, and the next context starts.

Cycle budget
------------

The first sweep of a pass reads only columns 0 and 1 of the pass before, so it
runs during the QR of columns 2 and 3 of that pass. The path of a context
therefore holds the first sweep of pass 1, and then in every pass the second
sweep and the QR of columns 2 and 3. The figure counts from the start of the
triggering job to the transfer of the last layer, with no earlier context
computing or waiting to leave.

.. list-table::
   :header-rows: 1

   * - Step, rank 4 with two lanes
     - Cycles
   * - Triggering job and shadow copy
     - 44
   * - First sweep of pass 1
     - about 98
   * - Second sweep of each of the four passes
     - 4 x 98
   * - QR of columns 2 and 3 after the second sweep, passes 1 to 3
     - 3 x 125, or 3 x 202 when both columns restart
   * - QR of columns 2 and 3 after the second sweep, pass 4
     - 180
   * - Hand-off of four beats
     - 6
   * - Triggering job to last layer out
     - 1,095, or 1,326 with restarts, against 1,400

The updater keeps two or three of the eight banks busy in a cycle, and in the
worst case two of them are banks that the iteration wants, so an iteration read
is lost with a probability of about one in four. A sweep of 64 reads then takes
64 / 0.75 = 85 cycles, and the hub, lane and write-back latency and the start
of the next step add 13. The QR of column c takes 34 + 11c cycles in passes 1
to 3 and 34 + 22c in pass 4, a restart adds 11(c + 1), and the next column
starts two cycles after one ends. The workload run's ``context_cycles``
counts from the acceptance of the triggering snapshot, so it also holds the
wait of that job behind earlier ones.

The workload run offers a snapshot on every cycle to 12 contexts in turn, with
a trigger count of 40 and starting counts spread evenly over the trigger
period, and measures over one whole period of 480 snapshots. All 12 contexts
trigger once in that period, about one every 1,440 cycles, which is longer than
the 1,326 cycles that a context takes at most. If every context started at the
same count, all would trigger in the same round and the port would stall while
the shadow slots drain, so the spread starting counts are part of the workload,
and the register map makes them writable for the same reason.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``pwg``
     - top, registers ``rst_n`` once and connects the units
   * - ``pwg_input``
     - skid buffers of both input ports, acceptance order, context check,
       trigger detection and the hold rule, command service, snapshot counts
   * - ``pwg_updater``
     - 36-entry jobs on a pipelined 16x16 complex multiplier, update, round,
       saturate, home and shadow writes, per-compute shift
   * - ``pwg_bank_arbiter``
     - the eight banks, per-bank request select and registers beside each
       macro, bank read registers, the 8:1 read hub with the per-compute shift,
       rounding and clip, and the broadcast register
   * - ``pwg_mac_lane``
     - one per lane, 18x16 complex product in carry-save form over two stages,
       one-cycle 44-bit complex accumulate with clear and hold, saturating
       write-back
   * - ``pwg_iterate_rf``
     - V and W in flops, the column magnitude masks and the Rq diagonal
   * - ``pwg_qr``
     - the QR normalizer, one column per start
   * - ``pwg_result_rf``
     - the layers of one finished context, shifted out on the weight port
   * - ``pwg_sequencer``
     - post-reset clear walk, shadow slots and compute queue, pass and sweep
       schedule, QR control, result hand-off
   * - ``pwg_registers``, ``pwg_cfg_port``
     - register map in the core domain, and the ``cfg_clk`` front end
   * - ``pwg_sram``, ``pwg_clock_gate``, ``pwg_synchronizer``
     - the only modules that instantiate kit cells or macros, or that
       synchronize

The number of MAC lanes is the top-level parameter ``LANES``, 2 by default.
It is chosen after the first synthesis as the count, among those that keep the
rank-4 figure within 1,400 cycles, that brings the placed cell count nearest
50,000. The first synthesis gave about 132,000 cells with two lanes, so
every count lies above 50,000 and the nearest is the smallest count that meets
1,400 cycles. One lane does not meet it (1,417 to 1,448 cycles from fill to
result load in the sequencer's unit test with a quarter of the reads lost, run
record "Lane count in the sequencer's unit test"), so ``LANES`` is 2. The
1,400-cycle figure is for ``LANES`` = 2. With one lane a context takes up to
twice as long.

The SRAM read path is the longest structural path. A request is registered
beside its macro at the edge after the arbiter selects it, the macro samples it
one cycle later, and the read data lands in the bank read register one cycle
after that. The hub then selects, shifts, rounds and clips in one more cycle
into the broadcast register, which fans out to the lanes. An iteration read
granted in cycle n therefore reaches the lanes in cycle n+4.

The accumulate loop holds only a carry-save adder, the 44-bit adder and the
clear and hold select, because the product arrives as a sum and a carry from
two earlier stages.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``clk``
     - 983.04 MHz
     - 1,017.2 ps
     - everything but the register port front end
   * - ``cfg_clk``
     - 245.76 MHz
     - 4,069.0 ps
     - register port pins, its handshake registers and synchronizers

The clocks are asynchronous. The only paths between them are the request and
acknowledge levels, each into a two-stage synchronizer, and the held address,
write data and read data, which the receiving side loads only on a condition
derived from its synchronized level. Each of these paths is bounded to one core
period, 1,017.2 ps, without clock latency, so the held buses settle well before
the two synchronizer cycles that precede their use.

The functional mode ``func`` times both clocks at their periods with 30 ps of
setup and 8 ps of hold uncertainty and 5% derates. The scan shift mode
``shift`` runs both clocks at 100 MHz and times ``scan_en`` as an input that
switches between shift and capture. Every port
budget counts from the mean clock arrival at our registers, because the
neighbours are clocked at the same insertion delay. An input with a budget of
450 ps leaves 1,017.2 - 450 - 30 = 537 ps for the pin-to-register path, which
holds only a buffer and the wire, since every input port lands directly in a
register and every output leaves one.

The core clock tree must reach every flop and SRAM clock pin within 350 ps. The
root is the centre of the middle band, and the corners of the core lie about
122 um from it in x and 82 um in y, so the tree is built with strong SLVT
buffers (BUFx16f and BUFx12f) and clock wire RC taken from M5. A clock gate
with more than 64 registers is copied before the tree is built, and its
registers are split by place among the copies. Without that, the QR
normalizer's gate with 1,724 registers needs a deep branch, and the tree
builder delays every other branch to match it. The gates use the kit's LVT
clock gate.

The SRAM clock pins are taken off the clock net before the tree is built, so
that they do not get a separate macro tree. After the tree, each SRAM gets a
clock buffer beside its clock pin, fed from the ungated net at the input of the
nearest clock gate in its bank's pin channel. The SRAM is then clocked some 30
to 80 ps before the gated registers that write and read it, which adds to the
hold margin at its inputs and to the setup margin of its read path. The
insertion delay is counted from the block's ``clk`` pin to the clock pin of
each sink, at SS with the late derate. The driving cell that the constraints
put outside the pin adds 29 to 36 ps ahead of it in the routes so far, which
the chip's tree owns. The measured insertion delays are in the run records.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, with the short
edges west and east. The first estimate is a core of 194.4 x 129.6 um (3,600
sites of 0.054 um by 480 rows of 0.27 um, 25,194 um2). The eight macros take
8 x 16.72 x 42.0 = 5,618 um2, so 54% utilization leaves 7,987 um2 for about
50,000 standard cells, of which about 9,000 are scan flops. The outline is
fixed from the frozen netlist's cell area, on the site and row grid.

The first synthesis came out at about 2.2 times that cell area, mostly in the
QR normalizer, so the cells and macros would have filled 91% of that core
before scan and repair. The outline was therefore set at RTL freeze from the
frozen netlist by ``make outline`` (``flow/scripts/outline.tcl``). It counts
15,918 um2 of standard cells, with each of the 12,309 flops at the area of its
scan flop, and 5,618 um2 of macros. The smallest core on the grid that holds
them at 54% is 4,530 sites by 604 rows (244.62 x 163.08 um, 53.99%), inside a
die of 247.86 x 165.24 um. A 1.5:1 core on this grid needs 7.5 sites per row,
so the row count is even. The table gives the regions on this outline, in um
from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - West band
     - x 0 to 75.9
     - input skid buffers, input stage and updater, with the snapshot pins on
       the north half of the edge and the Type II pins on the south half
   * - North SRAM row
     - x 75.9 to 171.9, y 120.96 to 162.96, four rows below the highest row
       position, which puts its M4 pins on the M4 tracks
     - banks 0 to 3, as two pairs whose pin edges face a 10 um channel
   * - South SRAM row
     - the same x, y 1.08 to 43.08, flush with the south edge of the core
     - banks 4 to 7, mirrored so that the read data pins face the middle band
   * - Middle band
     - the 77.9 um between the rows
     - bank registers in the pair channels, read hub and broadcast register at
       the centre, MAC lanes just east of it
   * - East band
     - x 171.9 to 247.86
     - iterate register file, QR normalizer and result register file, with the
       weight pins
   * - North edge, west part
     - above the west band
     - register port pins, ``cfg_clk`` front end, sequencer

The west edge carries 530 pins and the east edge 266, alternating between M4
and M6. Each input port takes one half of the 165.24 um west edge, so its
pins sit about 0.3 um apart, and neighbours on one layer about 0.6 um apart,
some twelve M4 tracks. The north edge carries the 79 register port
pins and the clock, reset and scan pins on M5, with ``clk`` between the two
north SRAM pairs.

The broadcast starts from eight bank registers spread over about 95 um, so the
hub sits at the centre of the rows and the lanes within 20 um of it. Each pair
channel leaves room for about five hold buffers on every SRAM input, since the
macro's inputs want about 50 ps of hold at every corner.

Power grid
----------

The grid has M1 and M2 followpin rails, M5 and M6 straps, thin M7 straps that
carry the mesh down to M6, and an M8 and M9 mesh that carries power only, with
the block's supply pins on M9. Each SRAM's M4 rails are strapped by M5 over the
macro. Static IR drop must stay within 2.5% of the supply on each rail at the
slow corner, with 3 mW for each SRAM. The chip's own drop adds to the block's,
so the block keeps its share within that figure.

Scan
----

Every flop is a scan flop. The flow swaps each flop for its scan twin after the
floorplan and stitches eight chains by placement after global placement. Chains
0 to 6 run on ``clk`` and chain 7 on ``cfg_clk``, so no chain mixes clocks and
no lockup latch is needed. Each ``clk`` chain covers a vertical stripe of the
core, and within it the flops of one clock gate follow each other, because the
tree leaves gated and ungated branches further apart than a flop's
clock-to-output and every hop between them needs hold buffers. No chain ends on
a synchronizer's first stage. The clock gates take ``scan_en`` on their test
enable, so every gated register shifts. The scan ports are declared in the RTL,
with ``scan_out`` tied low there, so that the RTL and the block's views have
the same ports. At stitch each scan port gets a buffer beside its pin, and
``scan_en`` reaches the scan flops through a buffer tree that follows the
chains, with leaves of 24 pins and eight leaves on a branch.
