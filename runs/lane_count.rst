Lane count
==========

Synthesis of the RTL at commit 3447489 (``make synth LANES=N``, slow corner, every register kept) for each
accepted lane count. The sizing figure of the requirements is about 31,000 cells, an estimate.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - All cells
     - Logic cells
     - Flops
     - Standard-cell area (mm²)
   * - 3
     - 42,264
     - 39,590
     - 5,097
     - 0.609
   * - 4
     - 49,303
     - 45,625
     - 5,637
     - 0.702
   * - 5
     - 58,547
     - 54,343
     - 6,177
     - 0.812
   * - 6
     - 63,319
     - 58,588
     - 6,717
     - 0.879

Three lanes come nearest the sizing figure and were chosen. The first count, taken before the idle-power rework
of the port registers and the sequencer, read 42,184 cells at three lanes, so the rework cost 80 cells. The count
is 36% over the estimate. The carrier equalizer (about 11,700 cells alone, in a synthesis of that unit) and the
sum queue that holds the lanes' results (about 3,800) were not in the architecture's estimate at that size.
