Long-echo equalizer specification
=================================

``echo_eq`` sits between the synchronizer and the FFT of a DVB-C2 cable measurement receiver working in 4K mode
with one 8 MHz data slice and a guard interval of 1/128. Echoes longer than the guard interval leave intersymbol
interference in the first samples of each symbol. The block estimates that interference from the previous symbol's
remodulated decisions with a 320-tap complex tail filter, subtracts it from the head of the symbol before the FFT,
adapts the taps once per symbol by block LMS, and equalizes each carrier after the FFT with one complex tap computed
from the channel estimate that arrives with it.

The block is built in IHP SG13G2 as one flat level with nine SRAMs. Ports, registers and resets are specified in the
interface document; this document specifies the arithmetic, the schedule, the floorplan and the clocking. Where a
format is stated, the reference model (``model/echo_model.py``) and the RTL agree bit for bit.

Notation
--------

``sat_N(v)`` clips ``v`` to the N-bit two's complement range ``[-2^(N-1), 2^(N-1)-1]``. ``v >>> s`` is an arithmetic
shift right, which rounds towards minus infinity. Complex values are pairs of integers with independent real (I) and
imaginary (Q) parts, and every operation below applies to both parts unless a formula says otherwise.

Symbols and samples
-------------------

A symbol is 4,128 samples: 32 guard samples and 4,096 useful samples ``y[k]``, ``k`` = 0 to 4,095. At the line rate
of 64/7 MHz a sample arrives every 12 cycles of the 768/7 MHz core clock, and a symbol every 49,536 cycles.

Tap ``j`` (0 to 319) models an echo delay of ``33 + j`` samples. For a delay of ``33 + j``, the echo of useful sample
``k`` of the current symbol comes from the previous symbol when ``k <= j``, and the sample it comes from is that
symbol's useful sample ``4095 + k - j``. Let ``x[m]`` be the previous symbol's remodulated useful samples and define
``x[m] = 0`` for ``m > 4095``. Only ``x[3776]`` to ``x[4095]``, the last 320 samples, are ever used, and they are
called the history.

Tail canceller
--------------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits (I and Q each)
     - Scale
   * - samples ``y``, ``c``, remodulated ``r``, history ``x``
     - 12, signed
     - integer
   * - taps ``w``
     - 24, signed
     - ``2^22`` is a gain of one
   * - errors ``e``
     - 13, signed
     - integer
   * - lane accumulators
     - 36, signed
     - see below
   * - tail estimate ``t``
     - 13, signed
     - integer

Each lane multiplies a 24-bit complex operand ``a`` by a 12-bit complex history sample ``x``. With the four real
products ``P1 = a_I x_I``, ``P2 = a_Q x_Q``, ``P3 = a_I x_Q`` and ``P4 = a_Q x_I`` the lane forms

- in filter mode (``a = w``, the product ``w x``): ``s_I = P1 - P2``, ``s_Q = P3 + P4``;
- in gradient mode (``a = e * 2^11``, the product ``a conj(x)``): ``s_I = P1 + P2``, ``s_Q = P4 - P3``;

and adds the term ``s >>> 9`` to its accumulator. In gradient mode the error occupies bits 23 to 11 of the operand,
so the term is exactly ``4 e conj(x)``.

Filter
~~~~~~

For head sample ``k`` (0 to 319):

- accumulator ``A[k] = sum over j = k .. 319 of ((w[j] x[4095 + k - j]) >>> 9)``, with the shift applied to each
  term as above;
- tail estimate ``t[k] = sat_13((A[k] + 2^12) >>> 13)``, which rounds half up;
- corrected sample ``c[k] = sat_12(y[k] - t[k])``.

Samples 320 to 4,095 pass unchanged (``c[k] = y[k]``). Products with ``j < k`` are zero by the definition of ``x``
and are not issued. Clipping ``t`` to 13 bits changes no ``c``, because ``|y| <= 2^11`` and every ``t`` beyond the
13-bit range already drives ``c`` into saturation.

No overflow: each of ``P1`` to ``P4`` has a magnitude of at most ``2^23 * 2^11 = 2^34``, so ``|s| <= 2^35`` and
each term has a magnitude of at most ``2^26``. A filter sum has at most 320 terms, ``320 * 2^26 < 2^34.33``, which
lies inside the 36-bit range ``±2^35``.

Errors
~~~~~~

For the first 90 samples of a corrected symbol, once its remodulated samples ``r[k]`` have arrived,
``e[k] = c[k] - r[k]``, ``k`` = 0 to 89. The difference of two 12-bit values always fits 13 bits.

Gradient and update
~~~~~~~~~~~~~~~~~~~

For tap ``j``:

- ``g[j] = sum over k = 0 .. min(j, 89) of 4 e[k] conj(x[4095 + k - j])``;
- ``w[j] <- sat_24(w[j] + (g[j] >>> MU))``, with ``MU`` (0 to 31) from ``CTRL``.

No overflow: ``|e_I x_I + e_Q x_Q| <= 2 * 2^12 * 2^11 = 2^24``, so a term is at most ``2^26`` and 90 terms at most
``2^32.5``, inside 36 bits. The update of one tap does not depend on another tap, so the order of the updates is free.

Carrier equalizer
-----------------

For carrier ``y`` (14-bit complex) with estimate ``h`` (14-bit complex, 4,096 a gain of one):

#. ``p = h_I^2 + h_Q^2``, unsigned, at most ``2^27`` (28 bits).
#. If ``p = 0``, then ``z = 0`` and ``csi = 0``.
#. ``n = floor(log2 p)`` (0 to 27), and the normalized value ``m = p * 2^(27 - n)``, so that bit 27 of ``m`` is set.
#. Seed: ``i = bits 26 to 21 of m`` and ``R0 = S[i]``, with the 64-entry table
   ``S[i] = floor(2^23 / (129 + 2 i) + 1/2)`` (16 bits, the reciprocal of the interval's midpoint).
#. Newton step: ``M = m >>> 12`` (16 bits), ``T = M R0``, ``E = 2^32 - T``, ``R1 = (R0 (E >>> 15)) >>> 16``.
   ``R1 / 2^16`` approximates ``2^27 / m``.
#. ``q_I = y_I h_I + y_Q h_Q`` and ``q_Q = y_Q h_I - y_I h_Q`` (29 bits each).
#. ``z = sat_14((q R1 + 2^(n + 3)) >>> (n + 4))`` for each part, which is ``q 2^12 / p`` rounded half up.
#. ``csi = min(255, p >>> 17)``, so a gain of one gives 128.

Latency is 12 cycles or less from the edge at which ``car_`` transfers to the first edge at which the result is
offered on ``dem_``, with ``dem_ready`` high. Throughput is one carrier a cycle.

Lane schedule
-------------

``LANES`` (3 to 6) lanes work side by side. A filter group covers head samples ``k0`` to ``k0 + LANES - 1`` and runs
taps ``j = k0`` to 319, one tap a cycle, all lanes taking the same tap. Lane ``l`` then needs history sample
``4095 + k0 + l - j``, which lane ``l - 1`` used one cycle earlier. A gradient group covers taps ``j0`` to
``j0 + LANES - 1`` and runs errors ``k = 0`` to ``min(j0 + LANES, 90) - 1``, one error a cycle. Lane ``l`` then needs
``x[4095 + k - j0 - l]``, again the sample that lane ``l - 1`` used one cycle earlier. In both phases the history
window is therefore a shift register of ``LANES`` samples that takes one new sample a cycle. Lanes whose sample or
tap lies beyond 319 in the last group are masked: they get a zero operand and write nothing. Products whose history
index exceeds 4,095 are zero and are issued with a zero history sample, so a group keeps its cycle count.

.. list-table:: Lane-phase cycles, groups back to back
   :header-rows: 1

   * - ``LANES``
     - filter
     - gradient
     - both
     - outside loop budget
   * - 3
     - 17,227
     - 8,325
     - 25,552
     - 23,640
   * - 4
     - 12,960
     - 6,232
     - 19,192
     - 30,000
   * - 5
     - 10,400
     - 4,995
     - 15,395
     - 33,797
   * - 6
     - 8,694
     - 4,230
     - 12,924
     - 36,268

The budget is ``49,536 - both - 344``. The 344 cycles cover the error pass (90 tap-memory accesses), the pipeline
fill and drain of each phase, the last tap updates before the filter reads every cycle, and margin.

Symbol schedule
---------------

For each symbol ``n``, in order:

#. Its samples fill one of two slots of the symbol buffer. The guard is dropped.
#. Once the history of ``n - 1`` is complete (and the gradient phase of ``n - 1`` has run, if it runs) and sample
   319 of ``n`` has arrived, the filter phase for ``n`` computes ``t[0..319]`` and writes ``c[0..319]`` back into the
   slot. This happens only if ``n`` has history.
#. When ``n`` is complete and its filter phase has finished (or ``n`` has no history), ``n`` is burst to the FFT.
   During a corrected burst, ``c[0..89]`` is written to the error rows of the tap memory.
#. The FFT, demapper and remodulator return the remodulated samples of ``n``. The last 320 become the history for
   ``n + 1``; the first 90 are kept for the error pass.
#. If the last remodulated sample arrives within ``BUDGET`` cycles of the burst start of ``n`` (the burst start
   counted as cycle 0, so the last sample is accepted no later than cycle ``BUDGET - 1``), the history of ``n`` is
   complete. If ``n`` was corrected and ``ADAPT`` is set, the error pass forms ``e[0..89]``, and the gradient phase
   updates the taps.
#. The filter phase for ``n + 1`` follows.

Symbol ``n`` has history when the symbol accepted just before it, with no discarded, dropped or realigned symbol in
between and no reset or enable change, had its remodulated samples complete within the budget. The first symbol
after enable or reset has none. A symbol without history is burst uncorrected, exactly as received, and is not
adapted.

Exceptional cases:

- Late loop: the last remodulated sample of ``n`` is not accepted by cycle ``BUDGET - 1``. ``n`` is not adapted,
  ``n + 1`` has no history, and ``CNT_LATE`` counts one.
- Slot still in use: a symbol starts (``smp_first``) while the slot that it would fill still holds a symbol whose
  burst has not finished. The arriving symbol is dropped whole, ``CNT_DROPPED`` counts one, and the symbol after it
  has no history. The burst in progress is never mixed with newer samples.
- Unexpected ``smp_first``: the partial symbol is discarded and its filter phase cancelled, ``CNT_REALIGN`` counts
  one, and the new symbol has no history.
- Tap start-up: after each core reset the taps are cleared to zero before any filter phase or tap access.

At four lanes the loop from the burst start of ``n`` to the end of the filter phase for ``n + 1`` is at most
``30,000 + 19,192 + 344 = 49,536`` cycles, so with the outside loop within its budget every symbol after the first is
corrected at the line rate.

Convergence
-----------

The reference model shows the canceller converging on a single echo at tap 319 (a delay of 352 samples). The level
of residual interference after convergence, which the testbench holds the RTL to, is stated here by the model's run.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The die holds the nine memories (1.404 mm²) and the standard cells at 52% utilization, in an outline 1.5 wide by
1 high. At ``LANES`` = 4, synthesis gives 0.697 mm² of cells, and the scan flops and placement repair bring this to
0.804 mm² after placement. The core is therefore (1.404 + 0.804) / 0.52 = 4.25 mm², and the die is 2,551.68 by
1,701.00 um: 5,268 sites of 0.48 um and 444 rows of 3.78 um inside margins of 24 sites (11.52 um) and 3 rows
(11.34 um). Another ``LANES`` or RTL size changes only these two counts.

Macros, the north, east and west pins and the lane band are placed by their distance from the north-west corner.
A reduced outline removes rows from the south edge and moves nothing else. No memory, memory halo, east pin or west
pin lies in the south strip, the lowest 6% of the base outline (102 um).

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Orientation
     - Place
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (symbol buffer)
     - 4
     - R0 (upper pair), MX (lower pair)
     - north-west corner, two rows of two
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (history banks)
     - 4
     - R0
     - one row below the symbol buffer, centred on the die
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (taps and errors)
     - 1
     - MX
     - below the centre of the lane band, its halo ending at the south strip

The memories have their pins on one long edge. The upper buffer pair faces south and the lower pair north, into one
channel that holds the buffer's registers, and the banks and the tap memory face the lane band between them.
Instances are taken by master and in name order, so ``buffer_macros[0]`` and ``[1]`` form the upper row and the
banks run west to east in bank order.

.. list-table:: Stack below the north edge of the die
   :header-rows: 1

   * - Item
     - Depth of north edge (um)
     - Height (um)
   * - upper buffer pair
     - 15.08
     - 336.46
   * - buffer channel
     - 351.54
     - 102.02
   * - lower buffer pair
     - 453.56
     - 336.46
   * - history banks
     - 833.78
     - 118.78
   * - lane band above the tap memory
     - 992.56
     - 333.46
   * - tap memory
     - 1,366.02
     - 191.34
   * - south strip
     - 1,598.94
     - 102.06

Every memory has a 40 um halo, held by a hard placement blockage, except on the two pin sides of the buffer
channel, where the halo is 10 um. The channel must hold the buffer's 1,279 registers (the buffer's own and the
memories' read registers), which take 0.081 mm² as scan flops. With 10 um halos it has 82 um of rows over 1,589 um
(0.130 mm²), and what does not fit is placed at its east mouth beside the ``fft_`` pins. A gap narrower than two
halos between two memories whose pins do not face it is blocked as well. Rows shorter than 80 um are removed, so
no supply rail is left without a strap.

The lane band is the area under the banks and down both sides of the tap memory. At ``LANES`` = 4 its cells fill
55% of its 0.81 mm² after placement.

Pins
~~~~

Ports are spread evenly over a stretch of their edge in the order listed, bus bits in ascending order, on the
routing tracks. North and south pins are on Metal4 and east and west pins on Metal3, 0.3 by 1.2 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
   * - ``smp_valid``, ``smp_ready``, ``smp_first``, ``smp_i``, ``smp_q``
     - west
     - 361.5 to 443.6 below the north edge, the mouth of the buffer channel
   * - ``fft_valid``, ``fft_ready``, ``fft_first``, ``fft_i``, ``fft_q``
     - north
     - 1,640.9 to 1,760.9 from the west edge, east of the symbol buffer
   * - ``car_valid``, ``car_ready``, ``car_first``, ``car_i``, ``car_q``, ``car_hi``, ``car_hq``
     - north
     - 1,800.9 to 2,491.7 from the west edge
   * - ``dem_valid``, ``dem_ready``, ``dem_first``, ``dem_csi``, ``dem_i``, ``dem_q``
     - east
     - 60.0 to 413.6 below the north edge
   * - ``rem_valid``, ``rem_ready``, ``rem_first``, ``rem_i``, ``rem_q``
     - east
     - 992.6 to 1,112.6 below the north edge, the top of the lane band
   * - ``rst_axi_n``, ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - south
     - 120.0 to 1,215.8 from the west edge
   * - ``clk_axi``, ``clk``
     - south
     - 1,263.8 and 1,287.8, either side of the middle of the edge
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - 1,335.8 to 1,515.8 from the west edge

Power grid
~~~~~~~~~~

Metal1 rails 0.44 um wide follow the rows. TopMetal1 straps 4 um wide run the full height, VDD and VSS alternating
every 30 um, and are the block's supply pins. Via stacks join them to the rails. Over each memory, Metal5 straps
3 um wide, VDD and VSS alternating every 12.5 um, cross its Metal4 supply columns and meet the TopMetal1 straps.
The shortest columns (``VDD!``, 38.8 um) are therefore crossed at least once. ``VDDARRAY!`` joins VDD. TopMetal2 is
left to the chip, and signals route on Metal2 to Metal5.

Static IR drop is judged with the block fed where the chip's TopMetal2 straps would cross the TopMetal1 straps.
They are taken as VDD and VSS straps alternating every 100 um from the north edge, VDD first, 100 um below it.

Clocking
~~~~~~~~

``clk`` and ``clk_axi`` enter at the middle of the south edge. The six clock gates (symbol buffer, history store,
lanes, tap store and carrier equalizer on ``clk``, register file on ``clk_axi``) are instances of the top, and are
placed near the clock pins so that the tree reaches every register behind them within the 2.7 ns insertion
budget. The constraints time the two clocks as synchronous, with their rising edges aligned at the pins. Port
delays count from the mean clock arrival at the registers: the constraints are read again once the tree is built,
and the delays then take a register at the mean arrival as their reference.

Scan
~~~~

After the floorplan every flop is swapped for its scan twin under its own name. After global placement the flops of
each clock domain are ordered along a serpentine over horizontal bands 20 um high and cut into chains of equal
length. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``clk_axi`` flops, and chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. No chain crosses between the clocks, and none ends on the first stage of a
reset synchronizer. Placement repair buffers ``scan_en``. At ``LANES`` = 4 the chains hold 777 or 778 flops on
``clk`` and 139 on ``clk_axi``.
