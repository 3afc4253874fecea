Precoder weight generator interface
===================================

The block has three streaming ports on the core clock ``clk``, a register port
on the configuration clock ``cfg_clk``, and the clock, reset and scan pins. The
streaming ports use valid/ready. A transfer happens on a rising ``clk`` edge
with both high, and valid, once raised, stays high with its data stable until
the transfer. Every data bus carries eight complex components. Component p
(beam port 0 to 7) sits in bits [32p+15:32p] (real) and [32p+31:32p+16]
(imaginary), both s16. The arithmetic is defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - north
     - core reset, synchronous, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - register port clock, 245.76 MHz, asynchronous to clk
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - north
     - register port reset, synchronous, active low
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - north
     - scan chains 0 to 6 on clk, chain 7 on cfg_clk
   * - ``snapshot_valid``, ``snapshot_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - snapshot handshake
   * - ``snapshot_data``
     - in
     - 256
     - clk
     - west
     - beam-domain snapshot h
   * - ``snapshot_context``
     - in
     - 6
     - clk
     - west
     - context 0 to 47, while 48 to 63 are dropped
   * - ``type2_valid``, ``type2_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - Type II handshake
   * - ``type2_data``
     - in
     - 256
     - clk
     - west
     - reconstructed Type II vector w
   * - ``type2_context``, ``type2_layer``
     - in
     - 6, 2
     - clk
     - west
     - context, and the layer that w belongs to
   * - ``weight_valid``, ``weight_ready``
     - out, in
     - 1, 1
     - clk
     - east
     - weight handshake
   * - ``weight_data``
     - out
     - 256
     - clk
     - east
     - one layer vector, s16 components, Q1.15
   * - ``weight_context``, ``weight_layer``
     - out
     - 6, 2
     - clk
     - east
     - context and layer of the vector
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - cfg_clk
     - north
     - register request and write enable
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 12, 32
     - cfg_clk
     - north
     - word address and write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - cfg_clk
     - north
     - acknowledge and read data

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. The fabric raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable. The block
raises ``cfg_ack`` with ``cfg_rdata`` valid (zero for a write), the fabric
drops ``cfg_req``, and the block then drops ``cfg_ack``. The fabric may start
a new request only while ``cfg_ack`` is low. Every request reaches the core
domain through a request level and an acknowledge level, each passed through a
two-stage synchronizer, with the address, data and read data held stable in
registers while their level is high. A write is acknowledged when it has
taken effect, so a read that follows a write always sees it.

Counted from the ``cfg_clk`` edge that raises ``cfg_req`` to the edge that
raises ``cfg_ack``, a register read or write takes 4 or 5 ``cfg_clk`` cycles
(about 20 core cycles), and a covariance read up to 7 while both input ports
run at full rate. A request other than a ``COMMAND`` write that waits for the
queue takes at most 8 ``cfg_clk`` cycles. A request raised at the first or
second ``cfg_clk`` edge that samples ``cfg_rst_n`` high takes up to 7.

Register map
------------

Addresses are word addresses. Reads of unmapped addresses return zero and
writes to them do nothing. Writes to a read-only register do nothing, and
``COMMAND`` reads as zero. Fields not listed read as zero. Bits of a written
word outside the register's fields are ignored, so the ``RANK`` value is bits
[2:0].

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000 to 0xD7F
     - ``COVARIANCE``
     - read
     - word 72c + 2e + part holds entry e of context c, part 0 real and 1
       imaginary, as s32
     - 0 after the clear
   * - 0xE00
     - ``CONTROL``
     - read, write
     - [0] ``ENABLE``, [7:4] ``K``, [11:8] ``M``, [23:16] ``TRIGGER_COUNT``
     - 0x0000_0040
   * - 0xE01
     - ``COMMAND``
     - write
     - [5:0] context, [9:8] operation: 1 compute, 2 clear
     -
   * - 0xE02
     - ``STATUS``
     - read
     - [0] ``READY`` (post-reset clear done. It always reads as 1, because
       every request waits for the clear), [1] ``BUSY`` (a context is
       queued or computing, the updater is running a job, or a command is
       waiting. A finished context whose layers wait on the weight port does
       not count), [3:2] shadow slots in use
     - 0
   * - 0xE03
     - ``FLAGS``
     - read, write 1 to clear
     - [0] ``DROPPED`` input for context 48 to 63, [1] ``BAD_COMMAND``,
       [2] ``BAD_RANK``, [11:8] ``FLOOR`` per layer
     - 0
   * - 0xE04
     - ``SNAPSHOTS``
     - read
     - snapshots applied, modulo 2^32
     - 0
   * - 0xE05
     - ``TYPE2S``
     - read
     - Type II vectors applied, modulo 2^32
     - 0
   * - 0xE06
     - ``DROPPED``
     - read
     - inputs dropped for contexts 48 to 63, modulo 2^32
     - 0
   * - 0xE07
     - ``RESULTS``
     - read
     - contexts whose last layer has left, modulo 2^32
     - 0
   * - 0xE40 + c
     - ``RANK[c]``
     - read, write
     - [2:0] rank of context c, 1 to 4
     - 4
   * - 0xE80 + c
     - ``COUNT[c]``
     - read, write
     - [7:0] snapshot count of context c
     - 0

``ENABLE`` lets both input ports accept. ``K`` and ``M`` are the snapshot and
Type II shifts, and ``TRIGGER_COUNT`` is the snapshot count at which a context
triggers, zero for never. A command with operation 0 or 3, or with a context
from 48 to 63, does nothing and sets ``BAD_COMMAND``. A write of ``RANK[c]``
with a value outside 1 to 4, or with c from 48 to 63, does nothing and sets
``BAD_RANK``. A write of ``COUNT[c]`` for c from 48 to 63 does nothing.
``RANK[c]`` and ``COUNT[c]`` read as zero for c from 48 to 63. The
``FLOOR`` flag of layer l is set when layer l of some context left as zero
because its column fell below the QR floor in the fourth pass. The flag of a
context's last layer is set in the same cycle as ``RESULTS`` counts the
context.

A command waits in a one-entry queue until the updater takes it. A write of
``COMMAND`` is acknowledged once the command is in the queue, so a second
command waits at the register port until the first has started. A command
that does nothing is acknowledged at once, even while the queue is full.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Snapshot and Type II accepted in the same cycle
     - The snapshot is applied first.
   * - An input that would trigger while all three shadow slots are taken
     - It waits at the head of its port. The other port keeps flowing, but
       its head waits too while an older input of the same context is still
       buffered behind or at the waiting head. Results follow acceptance
       order.
   * - Compute or clear command against inputs of the same context
     - The order is free. The command is applied between two inputs, never in
       the middle of one, so a clear leaves zero or the covariance after some
       accepted prefix of the inputs.
   * - Compute command while all shadow slots are taken
     - The command waits in its queue, and inputs keep flowing.
   * - Register read of a covariance word during an update of that context
     - The read returns the value before or after that entry's update.
   * - Write of ``K``, ``M``, ``TRIGGER_COUNT`` or ``RANK[c]`` during a job
     - It affects only jobs that start later. The rank of a triggered context
       is the one read when its triggering job started.
   * - Write of ``COUNT[c]`` in the cycle of a snapshot job for context c
     - The write wins, and that snapshot's count step is lost.
   * - ``weight_ready`` low
     - The current layer stays on the port. The next context may compute into
       the iterate registers but does not move to the result registers until
       every layer of the current one has left. Inputs keep flowing until the
       shadow slots fill.
   * - A write of ``FLAGS`` and a flag event in the same cycle
     - The event is kept. A write of one clears only flags that were already
       set before the write took effect.

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be held low for at
least 4 ``clk`` cycles and ``cfg_rst_n`` for at least 2 ``cfg_clk`` cycles,
each with its clock running. Each reset is registered once at its pin and then
applied to its domain, so a pulse of either length reaches every register of
the domain on at least one edge. The lengths also cover the handshake. A
``cfg_rst_n`` pulse of 2 ``cfg_clk`` cycles keeps the request level low for at
least 8 ``clk`` cycles, which the core synchronizer always sees.

At power-up both resets are applied. ``cfg_clk`` may start after ``rst_n`` has
been released, and it may stop between or during requests. The fabric raises
no request before ``cfg_rst_n`` has been applied with ``cfg_clk`` running, nor
before ``rst_n`` has first gone low, and until then no register changes
through the register port.

A core reset alone (``rst_n``) clears every covariance, register, queue,
shadow slot and result. The input ports may still accept at the second
``clk`` edge that samples ``rst_n`` low, and that input is cleared with the
rest of the state. From the third edge they accept nothing until the clear has
ended. When ``rst_n`` rises, the block writes zero to all 240 home words of
every bank. This post-reset clear ends 240 ``clk`` cycles after the first edge
that samples ``rst_n`` high, and only then do ``snapshot_ready`` and
``type2_ready`` rise (with ``ENABLE`` set). ``weight_valid`` stays low from
reset until a new result is ready.

The register port keeps taking requests through a core reset, and the fabric
never has to retry one. The core has answered a request once it has raised its
acknowledge, that is, once a write has taken effect or the read data is held.

.. list-table::
   :header-rows: 1

   * - Register request
     - Outcome
   * - Answered by the core before the second ``clk`` edge that samples
       ``rst_n`` low
     - Completes with that answer. A read returns the value from before the
       reset, and the reset then clears the effect of a write like the rest
       of the state. The request is never repeated.
   * - Not yet answered at that edge, such as a ``COMMAND`` write waiting for
       the queue or a covariance read waiting for its bank
     - Waits, and is served after the clear with its effect, on the state
       that the reset left. A read of ``CONTROL`` returns 0x0000_0040, and a
       compute command finds an empty queue and a cleared covariance.
   * - Raised during the reset or the clear
     - Waits, and is served after the clear with its effect.

Which of the first two rows applies depends on the phase of the clocks. A
request whose ``cfg_ack`` would have come 4 or more ``cfg_clk`` cycles after
the second ``clk`` edge that samples ``rst_n`` low had not been answered. The
core starts a waiting request at the first ``clk`` edge after the clear has
ended, and it completes within 5 ``cfg_clk`` cycles of the end of the clear.
A write whose request level was already high when the reset ended is first
handed back to the register port and raised again, which adds one round trip
between the clocks, so it completes within 11 ``cfg_clk`` cycles of the end
of the clear. That round trip keeps a request level that the register port held
before ``cfg_rst_n`` ever acted on it from being executed as a write. No
request gets the read data of another.

A register port reset alone (``cfg_rst_n``) drops ``cfg_ack`` and the request
level. A request already taken by the core is either completed or abandoned by
the core, and a write in it has taken effect at most once. After the reset the
register port accepts a new request only when the core's acknowledge level is
low, so read data of an old request is never returned for a new one. The core
domain keeps its state and keeps streaming.

With both resets together, both take effect as above. A request in flight at
the register port reset is dropped, and one raised after ``cfg_rst_n`` waits
for the clear like any other.
