Lane count in the sequencer's unit test
=======================================

The plan sets ``LANES`` to the smallest count that meets 1,400 cycles from
trigger to last layer at rank 4, because every count lies above 50,000 cells.
We ran the sequencer's unit test (``bash tests/unit/run_pwg_sequencer.sh`` at
7a15f87) to measure each count. It builds the sequencer alone for one to three
lanes and write-back latencies of 5 and 9 cycles, with three seeds each, and
loses a quarter of the SRAM reads to refusals in its second case. Every run
ended ``UNIT PASS``. The lines for one lane read::

    CYCLES rank 4 lanes 1 write-back latency 5 lost reads 25%: fill to result load 1448, v0_load to result load 1446, 341 refused of 1365 requests
    CYCLES rank 4 lanes 1 write-back latency 5 lost reads 25%: fill to result load 1422, v0_load to result load 1420, 315 refused of 1339 requests
    CYCLES rank 4 lanes 1 write-back latency 5 lost reads 25%: fill to result load 1417, v0_load to result load 1415, 310 refused of 1334 requests

.. list-table::
   :header-rows: 1

   * - Lanes
     - Fill to result load, no lost reads
     - Fill to result load, 25% lost reads, seeds 1 to 3
   * - 1
     - 1,107
     - 1,448, 1,422, 1,417
   * - 2
     - 1,035
     - 1,049, 1,059, 1,051
   * - 3
     - 1,038
     - 1,126, 1,122, 1,110

One lane misses 1,400 cycles once reads are lost, and two lanes meet it with
about 340 cycles to spare, so ``LANES`` stays 2. A third lane gains nothing,
because the sweep count at rank 4 is the same as with two. The figures count
from the sequencer's fill to the result load only, so the top-level bench's
trigger-to-last-layer figure (1,173 cycles at two lanes) is larger by the
trigger job and the hand-off. With a write-back latency of 9 cycles, two lanes
read 1,053 to 1,062 cycles.
