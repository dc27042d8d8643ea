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
#. ``z = sat_14((q R1 + 2^(n + 3)) >>> (n + 4))`` for each part, which is within one step of ``q 2^12 / p``
   rounded half up.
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

Sizing and RTL freeze
---------------------

``LANES`` is set to 3, the value in the accepted range whose cell count comes nearest the sizing figure of about
31,000 cells. Synthesis of the frozen RTL at the slow corner, with every register kept, gives the counts below
(macros included; logic cells leave out buffers and tie cells; the layout swaps each flop for its scan twin one
for one). Every count lies above the sizing figure, which is an estimate, and the function was neither padded nor
cut to meet it. The carrier equalizer alone takes about 11,700 cells, mostly in its two 29 by 17 bit products.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - All cells
     - Logic cells
     - Flops
     - Standard-cell area (mm²)
     - Outside loop budget (cycles)
   * - 3
     - 42,264
     - 39,590
     - 5,097
     - 0.609
     - 23,640
   * - 4
     - 49,303
     - 45,625
     - 5,637
     - 0.702
     - 30,000
   * - 5
     - 58,547
     - 54,343
     - 6,177
     - 0.812
     - 33,797
   * - 6
     - 63,319
     - 58,588
     - 6,717
     - 0.879
     - 36,268

The planned size is therefore about 42,300 cells at three lanes, in place of the estimate of about 31,000 cells.
The estimate left out most of the carrier equalizer (about 11,700 cells) and the lanes' sum queue (about 3,800).
The sign-off limits set the planned size to 62,000 cells. That figure is the ceiling that the size check scales
(it allows 1.5 times it, 93,000 synthesized cells), and not a size that the design aims at.

The RTL is frozen at commit 3447489. A later RTL change needs a reason from a report, a review or a failing test.

Symbol schedule
---------------

For each symbol ``n``, in order:

#. Its samples fill one of two slots of the symbol buffer, the slot after the one that the last complete symbol
   filled. If a burst holds that slot while ``ENABLE`` is clear, the next symbol fills the other slot. The guard is
   dropped.
#. Once the history of ``n - 1`` is complete (and the gradient phase of ``n - 1`` has run, if it runs) and sample
   319 of ``n`` has arrived, the filter phase for ``n`` computes ``t[0..319]`` and writes ``c[0..319]`` back into the
   slot. This happens only if ``n`` has history.
#. When ``n`` is complete and its filter phase has finished (or ``n`` has no history), ``n`` is burst to the FFT.
   During a corrected burst, ``c[0..89]`` is written to the error rows of the tap memory. A burst also waits while
   a lane phase or an error pass runs, and until the loop of the previous symbol is decided (its last remodulated
   sample accepted or its deadline passed). At the line rate neither wait delays a burst, and the error pass and
   the lane phases in turn wait until ``c[0..89]`` has been captured.
#. The FFT, demapper and remodulator return the remodulated samples of ``n``. The last 320 become the history for
   ``n + 1``; the first 90 are kept for the error pass.
#. If the last remodulated sample arrives within ``BUDGET`` cycles of the burst start of ``n`` (the burst start
   counted as cycle 0, so the last sample is accepted no later than cycle ``BUDGET - 1``), the history of ``n`` is
   complete. If ``n`` was corrected and ``ADAPT`` stays set until its error pass starts, the error pass forms
   ``e[0..89]``, and the gradient phase updates the taps.
#. The filter phase for ``n + 1`` follows.

Symbol ``n`` has history when the symbol accepted just before it, with no discarded, dropped or realigned symbol in
between and no reset or enable change, had its remodulated samples complete within the budget. The first symbol
after enable or reset has none. A symbol without history is burst uncorrected, exactly as received, and is not
adapted.

Exceptional cases:

- Late loop: the last remodulated sample of ``n`` is not accepted by cycle ``BUDGET - 1``. ``n`` is not adapted,
  ``n + 1`` has no history, and ``CNT_LATE`` counts one.
- Slot still in use: a symbol starts (``smp_first``) while neither slot is free, each holding a symbol whose burst
  has not finished. The arriving symbol is dropped whole, ``CNT_DROPPED`` counts one, and the symbol after it has no
  history. The burst in progress is never mixed with newer samples. A slot is free again from the edge at which the
  last sample of its burst transfers: a symbol whose ``smp_first`` transfers at that edge or later finds it free.
- Unexpected ``smp_first``: the partial symbol is discarded and its filter phase cancelled, ``CNT_REALIGN`` counts
  one, and the new symbol has no history.
- Tap start-up: after each core reset the taps are cleared to zero before any filter phase or tap access.

No memory is read and written in the same cycle, so the write-through mode of the memories is not used. A
symbol-buffer memory is read only while a burst or the write-back of ``c[0..319]`` is in progress.

At four lanes the loop from the burst start of ``n`` to the end of the filter phase for ``n + 1`` is at most
``30,000 + 19,192 + 344 = 49,536`` cycles, so with the outside loop within its budget every symbol after the first is
corrected at the line rate.

Convergence
-----------

On a single echo at tap 319 (a delay of 352 samples) and at the level of the test signals, the canceller adapts
from zero taps to a steady residual interference of -35.9 dB at ``MU`` = 6 and is within 1 dB of it after about
200 updates (90 to 97 ms). With the taps exactly at the echo the residual is -38.1 dB, the channel noise and the
rounding of the 12-bit samples, so the steady state lies 2.2 dB above what any tap setting can give. The residual
against the number of updates is tabulated under Verification.

Convergence has two phases. During acquisition the residual falls by 1.2 dB an update, to about -26 dB after 32
updates. This rate is set by the block structure. An update is formed from 90 errors against 320 taps, so it sees
only 90 of the 320 directions of the tap error and can on average remove at most 90/320 of the tap error's energy
(1.4 dB). An update reduces each error that it was formed from by a factor of about ``1 - 44 / 2^MU`` at an rms of
410, because error ``k`` is formed over ``320 - k`` taps. ``MU`` = 6 is the fastest stable step. In a
floating-point copy of the loop, fractional steps from 5.5 to 6.5 are no faster and 5.25 converges at only
0.47 dB an update, and ``MU`` = 5 diverges. No setting of ``MU`` speeds up acquisition.

The second phase, from about -26 dB to the steady state, takes about 170 more updates and is set by the signal. The
test signals occupy 3,409 of the 4,096 carriers. The part of the tap error at frequencies without carriers is
hardly excited by the history from which the gradient is formed, so the updates remove little of it, while the head
still sees it because head sample ``k`` uses only the taps ``j >= k``. After 48 updates it holds 88% of the tap
error energy. With every carrier occupied, the same loop reaches -35 dB after 42 updates instead of 223.

The number formats do not limit convergence. The floating-point copy of the loop, with the same scaling and no
rounding, truncation or saturation, converges at the same rate and ends 0.3 dB lower, which is the rounding of the
tail estimate. The echo level does not set the rate either: echoes with gains of 0.1 to 0.5 converge at 1.15 to
1.19 dB an update, and the steady value against the echo follows the noise floor. The loop gain follows the signal
power, so an input 6 dB lower converges as fast with ``MU`` = 4.

The recommended setting is ``MU`` = 6 (the reset value) for acquisition and ``MU`` = 7 once 120 symbols have been
corrected. It settles 0.7 dB lower, at -36.6 dB, reaches -35 dB about 50 updates sooner, and is within 1 dB of its
steady value after 230 to 245 updates. The point of the change is not critical: a change after 60 or 200 updates
ends within 0.1 dB of the same value. A fixed ``MU`` = 7 ends as low but needs about 340 updates.

The figures of this section are from runs of ``model/convergence.py`` on the bit-exact model, power means over eight
seeds of 800 symbols, listed in the run record Long-echo convergence (sections Steady state and Cause).

Floorplan and clocking
----------------------

Outline
~~~~~~~

The die holds the nine memories (1.404 mm²) and the standard cells at 52% utilization, in an outline 1.5 wide by
1 high. At ``LANES`` = 3, synthesis gives 0.607 mm² of cells, and the scan flops and placement repair bring this to
0.706 mm² after placement. The core is therefore (1.404 + 0.706) / 0.52 = 4.06 mm², and the die is 2,495.04 by
1,663.20 um: 5,150 sites of 0.48 um and 434 rows of 3.78 um inside margins of 24 sites (11.52 um) and 3 rows
(11.34 um). Another ``LANES`` or RTL size changes only these two counts. The clock tree and hold repair add about
0.06 mm² later, so the routed block stands at 53%.

Macros, the north, east and west pins and the lane band are placed by their distance from the north-west corner.
A reduced outline removes rows from the south edge and moves nothing else. No memory, memory halo, east pin or west
pin lies in the south strip, the lowest 6% of the base outline (99.8 um).

Reduced outline
~~~~~~~~~~~~~~~

The second revision gives up a full-width strip off the south edge, sized at RTL freeze for 55% utilization by the
same definition. The placed design at RTL freeze (port buffers included) holds 0.7128 mm² of standard cells and
1.4038 mm² of memories, 52.19% of the base core. 55% needs a core of 3.848 mm², which is 1,556.8 um at the core
width of 2,472.00 um, or 411.8 rows. The reduced core therefore has 412 rows (54.98%), 22 rows fewer than the base.

.. list-table::
   :header-rows: 1

   * - Outline
     - Rows
     - Die (um)
     - Die area (um²)
     - Utilization at placement
   * - base
     - 434
     - 2,495.04 by 1,663.20
     - 4,149,750
     - 52.19%
   * - reduced
     - 412
     - 2,495.04 by 1,580.04
     - 3,942,263
     - 54.98%

The strip is 83.16 um high and lies inside the 99.8 um that the base floorplan keeps clear, so the memories, their
halos and the north, east and west pins stay where they are. The floorplan takes the row count as a parameter
(``CORE_ROWS``), and the south pins keep their order along the moved edge.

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
     - 299.44
   * - tap memory
     - 1,332.00
     - 191.34
   * - south strip
     - 1,563.41
     - 99.79

Every memory has a 40 um halo, held by a hard placement blockage, except on the two pin sides of the buffer
channel, where the halo is 10 um. The channel must hold the buffer's 1,279 registers (the buffer's own and the
memories' read registers), which take 0.081 mm² as scan flops. With 10 um halos it has 82 um of rows over 1,589 um
(0.130 mm²), and what does not fit is placed at its east mouth beside the ``fft_`` pins. A gap narrower than two
halos between two memories whose pins do not face it is blocked as well. Rows shorter than 80 um are removed, so
no supply rail is left without a strap.

The lane band is the area under the banks and down both sides of the tap memory. At ``LANES`` = 3 its cells fill
51% of its 0.75 mm² after placement.

.. figure:: placement_base.png
   :width: 100%

   Final placement of the base outline by unit (``make doc/placement_base.png``). Cells without a unit name in the
   netlist take the unit of the cells that they drive, or else of their neighbours, through signal nets of at most
   32 pins. ``doc/placement_reduced.png`` shows the reduced outline in the same way.

The carrier equalizer fills the north-east corner between the ``car_`` and ``dem_`` pins. The symbol buffer's
logic runs along the channel between the two rows of buffer memories from the ``smp_`` pins, and the history
store's logic forms a thin strip under the banks. The three MAC lanes and the sum queue take the east half of the
band, and the tap store, the sequencer and the AXI registers its west half around the tap memory, with the AXI
registers and the sequencer nearest the ``axi_`` pins. In the base outline part of lane 0 runs along the south edge
below the tap memory, and in the reduced outline lane 0 lies in the south-east corner below a strip of the sum
queue.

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
     - 1,800.5 to 2,435.0 from the west edge
   * - ``dem_valid``, ``dem_ready``, ``dem_first``, ``dem_csi``, ``dem_i``, ``dem_q``
     - east
     - 60.0 to 413.6 below the north edge
   * - ``rem_valid``, ``rem_ready``, ``rem_first``, ``rem_i``, ``rem_q``
     - east
     - 992.6 to 1,112.6 below the north edge, the top of the lane band
   * - ``rst_axi_n``, ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - south
     - 120.0 to 1,176.5 from the west edge
   * - ``clk_axi``, ``clk``
     - south
     - 1,235.5 and 1,259.5, either side of the middle of the edge
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - 1,307.5 to 1,487.5 from the west edge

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

``clk`` and ``clk_axi`` enter at the middle of the south edge. The eight clock gates (symbol buffer, history store,
lanes, tap store, carrier equalizer, the carrier equalizer's port registers and sequencer on ``clk``, register file
on ``clk_axi``) are instances of the top, and are placed near the clock pins so that the tree reaches every register behind them within the 2.7 ns insertion
budget. The constraints time the two clocks as synchronous, with their rising edges aligned at the pins. Port
delays count from the mean clock arrival at the registers: the constraints are read again once the tree is built,
and the delays then take a register at the mean arrival as their reference.

While the core reset is asserted, the gates of the symbol buffer, history store, lanes, tap store and sequencer
and the gate of the carrier equalizer's port registers are open. The register file's gate is open while the AXI
reset is asserted. The carrier equalizer's pipeline gate takes its enable from a register that the core reset
clears, so it is closed in reset, and its registers with a reset are cleared asynchronously. The tap store's gate
is closed from the second cycle in a row in which the taps are ready and no lane phase, error pass, capture of
``c[0..89]``, tap update or tap request is in progress.

Each gate output, and the ungated registers of each clock, have a trunk of their own. The ungated registers are
split from the clock pin by a buffer beside the gates, which stands in the place of a gate. A trunk starts with a
``sg13g2_buf_16`` beside its gate, rises to the centre of the core and branches as an H-tree of three levels. The
levels halve the core across x, then y, then x, so the eight leaf regions are 618 by 820 um and the branches are
618, 410 and 309 um long. Each leaf region with sinks of that trunk gets a leaf buffer at the centre of its sinks,
and the memories of the region get a leaf buffer of their own. Trunk nets are routed on Metal4 and Metal5 at
twice the width and spacing. The tree builder then makes the leaf trees, with at most 8 sinks on a buffer, which
is the fanout limit of the library.

The leaf trees differ in depth with their number of sinks. Every leaf tree that arrives early is padded with a
chain of ``sg13g2_buf_4`` ahead of its leaf buffer until its mean arrival is within half a buffer of the latest
tree. The memory leaves are padded to 0.8 ns ahead of the registers, because the memories' data inputs hold for
up to 1 ns after their clock at the slow corner and their read data then has the lead in hand as well.

.. list-table:: Clock arrival at the registers, slow corner, routed and extracted, late derate included
   :header-rows: 1

   * - Clock
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``clk``
     - 4,958
     - 1.77
     - 1.93
     - 2.06
   * - ``clk_axi``
     - 139
     - 1.90
     - 2.01
     - 2.06

The memories are clocked 0.58 ns ahead of the mean register arrival once the layout is routed.

Scan
~~~~

After the floorplan every flop is swapped for its scan twin under its own name. After global placement the flops of
each clock domain are ordered along a serpentine over horizontal bands 20 um high and cut into chains of equal
length. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``clk_axi`` flops, and chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. No chain crosses between the clocks, and none ends on the first stage of a
reset synchronizer. Placement repair buffers ``scan_en``. At ``LANES`` = 3 the chains hold 708 or 709 flops on
``clk`` and 139 on ``clk_axi``.

Verification
------------

The block is checked at its ports by a self-checking testbench (``tb/echo_eq_tb.sv``, top ``echo_eq_tb``, instance
``dut``) against vectors that ``model/gen_cases.py`` writes into ``tests/cases/`` from the reference model. The
vectors must be regenerated whenever the model changes. Every run has its own script of register accesses, waits
and resets, a list of sample stream segments, the expected bursts with their corrected heads, and the timing of
each remodulated symbol. The sample pools and the carrier pool with its equalized results are shared by all runs.

Test signals
~~~~~~~~~~~~

Each symbol carries random 64-QAM on 3,409 carriers. It is transformed to the time domain, scaled to an rms
magnitude of a fifth of full scale (410) and preceded by its cyclic guard. The channel adds the echoes
``a s[P - 33 - j]`` to the continuous stream and complex Gaussian noise of 1 LSB rms in each part, and the result
is rounded and saturated to 12 bits. The remodulated samples are the transmitted useful samples rounded to
12 bits, as from error-free decisions.

.. list-table:: Channels
   :header-rows: 1

   * - Pool
     - Symbols
     - Echoes (tap ``j``, gain)
   * - A
     - 12
     - 12 (0.22 at 63°), 70 (0.12 at -115°), 160 (0.08 at 23°) and 319 (0.06 at 149°)
   * - B
     - 14
     - 319 (0.30 at 40°)
   * - C (release 4.1's testbench)
     - 3
     - None. Received and remodulated samples are uniform over the 12-bit range (seed 41).

Among the first 90 remodulated samples of their symbols, pools A and B hold a single part outside -1,024 to
1,023 (1,057, the I part of sample 74 of pool A's symbol 2) and no such Q part. An LMS error that reads a
remodulated Q part from its low 11 bits therefore shows in no run that uses them. In symbol 1 of pool C the first 90 received and remodulated
samples take each of the values -2048, -1025, -1024, -1, 0, 1023, 1024 and 2047 in I and in Q of the even and of
the odd samples, and random values in the remaining places.

The carrier pool holds 4,096 carriers. Eleven in sixteen are 64-QAM points through an estimate with a gain of
0.3 to 1.8 and a random phase. The others are corner cases: zero and near-zero estimates, estimates that are
powers of two, full-scale estimates and carriers, and uniform random values. ``car_first`` is set on every
1,024th carrier and at random.

Adaptation
~~~~~~~~~~

The residual interference of a corrected head is the mean of ``|c[k] - r[k]|^2`` over samples 0 to 319,
relative to the power of the echo (``|a|^2`` times the mean of ``|r|^2``). With a single echo at tap 319 (0.30 at
40°, the channel of pool B) the model gives the following figures (dB) after the stated number of updates, as
power means over seeds 1 to 8 of 800 symbols (``python3 model/convergence.py --symbols 800 --seeds 8 --mu 5 6 7 8
6:120,7 --ideal``). The burst after ``n`` updates is symbol ``n + 1`` after enable. The steady value is the mean
over updates 600 to 798.

.. list-table:: Residual interference against MU
   :header-rows: 1

   * - ``MU``
     - 4
     - 12
     - 24
     - 48
     - 96
     - 200
     - 400
     - Steady
     - Updates to within 1 dB
   * - 5
     - -0.1
     - +1.7
     - +4.2
     - +11.7
     - +18.5
     - +19.6
     - +19.3
     - diverged
     - none
   * - 6
     - -5.5
     - -14.3
     - -22.6
     - -28.7
     - -32.7
     - -34.4
     - -35.7
     - -35.9
     - 212
   * - 7
     - -3.7
     - -10.5
     - -18.5
     - -25.2
     - -30.2
     - -33.3
     - -35.7
     - -36.4
     - 339
   * - 8
     - -2.0
     - -5.8
     - -11.6
     - -19.5
     - -26.0
     - -30.4
     - -34.1
     - still falling
     - not steady
   * - 6, then 7 after 120 updates
     - -5.5
     - -14.3
     - -22.6
     - -28.7
     - -32.7
     - -34.7
     - -36.2
     - -36.6
     - 244
   * - Taps fixed at the echo
     - -38.0
     - -38.2
     - -38.0
     - -38.0
     - -37.9
     - -38.0
     - -38.1
     - -38.1
     -

The ``long_echo`` run adapts from zero taps with ``MU`` = 6 over the 14 symbols of pool B, so it ends during
acquisition. The model gives a residual of -14.1 dB and -15.4 dB in the last two bursts, and the testbench holds
each of them to -11.1 dB, 3 dB above the worse figure.

Testbench
~~~~~~~~~

``clk`` runs at the period given by ``+period_ns`` and ``clk_axi`` at half its rate with coinciding rising edges.
Both resets are asserted from time zero, and every reset is held for exactly its minimum length of 8 ``clk``
cycles. Samples are offered at a fixed period and are held while ``smp_ready`` is low, so the stream pauses while
the block is disabled or in reset. ``fft_ready`` is random with a probability set per burst, and can be held low
for a set time from the burst start. For some bursts it is also held low from the end of the burst before, so the
burst must start without it. The remodulated symbol of each burst is sent at fixed edges of the loop count of that
burst, one sample every 1 to 5 cycles, with its last sample at a set edge such as ``BUDGET - 1``. ``BUDGET`` is
read from ``CONFIG``. Carriers are offered from the pool in order at a set probability, and ``dem_ready``,
``axi_bready`` and ``axi_rready`` are random. The AXI master presents address and data in a random order.

.. list-table:: Checks
   :header-rows: 1
   :widths: 25 75

   * - Ports
     - Check
   * - ``fft_``
     - Bursts in the expected order, every sample bit-exact, ``fft_first`` on sample 0 only, data held until
       taken, bursts cut by a core reset exactly where expected
   * - ``dem_``
     - Every carrier bit-exact and in order, data held until taken, latency
   * - ``smp_ready``
     - Equal to ``CTRL.ENABLE`` out of reset, at the latest 6 ``clk`` cycles after the AXI write is accepted
   * - ``rem_ready``
     - High out of reset
   * - ``car_ready``
     - High whenever ``dem_`` has not been stalled in the last 24 cycles
   * - Core reset
     - Readies, ``fft_valid`` and ``dem_valid`` low from the third ``clk`` edge after ``rst_n`` falls until the
       second edge after it rises. A sample, carrier and remodulated sample held across the release are taken at
       the third edge after ``rst_n`` rises, not counting the edge at which it rises.
   * - AXI
     - Responses OKAY, ``axi_awready`` equal to ``axi_wready`` and high only with both valids, ``axi_rvalid``
       one cycle after the read is accepted, read data as the model's, readies and responses low in reset. A
       write held across the end of an AXI reset is taken by the second ``clk_axi`` edge after the release of
       the synchronized reset.
   * - Registers
     - Counters, ``CTRL``, ``STATUS``, the tap registers and the taps at fixed points of each run
   * - Unknowns
     - No control output unknown after the power-up reset, and no data unknown while valid

The latency of a carrier is counted from the edge at which it is taken on ``car_`` to the first edge at which it
is offered on ``dem_``, less the edges in between at which ``dem_valid`` is high and ``dem_ready`` low. It must be
12 cycles or less.

Where the interface document leaves a choice, the model and the testbench assume the following.

- ``CNT_SYMBOLS`` does not count a dropped symbol. It counts a symbol that was received whole and later discarded
  because ``ENABLE`` was cleared.
- A remodulated symbol that is still awaited when ``ENABLE`` is cleared, by a write or by an AXI reset, is
  discarded without being counted late, and its symbol is not adapted.
- A tap write issued during a gradient phase may be served in the gap before the next filter phase. The runs
  therefore issue tap writes during filter phases, where the outcome is fixed.
- An uncorrected burst writes nothing to the tap memory. A tap access issued while such a burst waits for the FFT,
  with no lane phase or error pass running, is therefore complete when ``STATUS`` is read 400 ``clk`` cycles after
  the write response.
- A tap read that waits for the capture of ``c[0..89]`` is served before the error pass of that symbol, which
  becomes due at the same time, and returns the tap before its update.

Runs
~~~~

Runs with a sample period of 8 cycles return the remodulated symbol by edge 4,103 of the loop count unless the
conditions below say otherwise. The loop of the symbol schedule then closes within the shorter symbol at every
``LANES`` from 3 to 6, and every symbol with history is corrected.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 8 8 70

   * - Run
     - Symbols
     - Sample period (cycles)
     - Conditions
   * - ``workload``
     - 8
     - 12
     - Pool A, ``ADAPT`` and ``MU`` = 6, last remodulated sample at edge ``BUDGET - 1``, ``fft_ready`` 75%,
       carriers at 7% with ``dem_ready`` 85%. Prints ``FIGURE symbol_cycles`` over bursts 2 to 7 and reads all
       taps at the end.
   * - ``long_echo``
     - 14
     - 8
     - Pool B, residual interference of the last two bursts.
   * - ``late``
     - 6
     - 8
     - Last remodulated sample of symbol 2 at edge ``BUDGET`` and of symbol 4 at edge ``BUDGET - 1``.
   * - ``reset_core``
     - 10
     - 8
     - Core reset during burst 2 at an edge where ``clk_axi`` rises, with its remodulated symbol, carriers and an
       AXI write on the way. Again during burst 6 and its gradient phase at an edge where ``clk_axi`` does not
       rise, with a tap write waiting. Taps, ``TAPS_READY``, registers and counters checked after each.
   * - ``reset_axi``
     - 9
     - 8
     - The same with the AXI reset. The write response on the way is lost, the waiting tap write is withdrawn,
       and ``CTRL`` is written in the first cycle after the reset.
   * - ``reset_both``
     - 6
     - 8
     - Random start state (``+verilator+rand+reset+2``), then both resets together during burst 2.
   * - ``idle``
     - 3
     - 8
     - Enabled for 20,000 cycles with no samples and no carriers between ``FIGURE idle_start_ns`` and
       ``FIGURE idle_end_ns``, then carriers at one a cycle.
   * - ``backpressure``
     - 6
     - 8
     - ``fft_ready`` 30%, carriers at 60% with ``dem_ready`` 30%, ``axi_bready`` and ``axi_rready`` 25%.
       Register access rules, ``MU`` written alone with several values, and ``CNT_CLEAR``.
   * - ``tap_access``
     - 7
     - 8
     - All taps loaded with ``ADAPT`` off. A read during the first burst, which the FFT holds from before its
       start. A read during a gradient phase, a write during a filter phase with writes ignored while it waits,
       and indexes above 319. A read waiting with the error pass while the FFT holds up the capture of
       ``c[0..89]``, and a last gradient phase with ``MU`` = 0, which saturates taps.
   * - ``realign_drop``
     - 8
     - 8
     - A partial symbol of 3,500 samples cut during its filter phase, then a burst held for 36,000 cycles, which
       makes its symbol late and drops the symbol after next.
   * - ``free_slot_enable``
     - 4
     - 1
     - In the ``realign_drop`` line. The FFT holds the burst of symbol 1 while symbol 2 arrives whole, and
       ``ENABLE`` is cleared, which discards symbol 2, and set again. Symbol 3 must fill the free slot and follow
       the burst of symbol 1 uncorrected, with ``CNT_DROPPED`` unchanged.
   * - ``free_slot_reset_axi``
     - 4
     - 1
     - In the ``realign_drop`` line. The same with an AXI reset clearing ``ENABLE``.
   * - ``enable``
     - 12
     - 8
     - ``MU`` and ``ADAPT`` changed while symbols arrive. ``ENABLE`` cleared and set again during a burst that the
       FFT holds for 45,000 cycles, so the symbol after next finds the slot still in use and is dropped.
       ``ENABLE`` cleared again during a gradient phase.
   * - ``queued``
     - 4
     - 8
     - Pool A, the first loop closing at edge ``BUDGET - 1``, so symbols 2 and 3 each open while the symbol before
       them still waits for its burst, which must still leave first.
   * - ``full_scale``
     - 3
     - 1
     - In the ``queued`` line of release 4.1's testbench. Pool C, ``ADAPT`` and ``MU`` = 9, no carriers. Symbol 1
       is adapted with the history of symbol 0 and with errors from -4,078 to 3,961. Symbol 2 waits for
       the slot of symbol 0, and its corrected head shows the updated taps through the filter. All taps are read
       at the end, and no tap saturates.

The sign-off command's bench check at 2602f3c took 12 s for release 1.0's twelve runs and 37.5 s for release
4.1's twelve lines (in CI). ``scripts/run_lanes.sh`` builds the testbench with copies of the top at ``LANES`` = 3
and 6 and runs ``workload`` on each.

Mutation survivors
~~~~~~~~~~~~~~~~~~

The mutation check passes (27 of 30 mutants over all modules and 18 of 20 in control logic in the default draw,
with the ``queued`` run). Every mutant that survived it in that draw or an earlier one is settled by ``make survivors`` on the frozen RTL, as
recorded in the run record "Mutation survivors". A mutant that changes a rule of this specification inside the
block is caught by an assertion of that rule. The assertions are bound into the design only for this target,
never for the sign-off bench, which stays at the ports, and they pass in every bench run on the frozen RTL. A
mutant that changes no port is proved equal to the frozen RTL at the ports of its module, from a reset.

The ``queued`` run of the bench was added for one of these mutants, because no other run opens a symbol while the
symbol before it still waits for its burst.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - Tap memory read enable held high, also during writes (also drawn as ``!write`` stuck at 1)
     - Caught in every run by the rule that no memory is read and written in one cycle
   * - Bit 6 forced in the tap update's compare against -2^24
     - Proved equal at the ports of the tap store
   * - Every symbol-buffer memory selected in every cycle
     - Caught in every run by the rule that a symbol-buffer memory is read only for a burst or a write-back
   * - Front of the symbol records moved to every symbol that opens
     - Caught by the bench's port checks in the ``queued`` run alone (the second burst carries the wrong samples)
   * - Sample buffer gate not forced open in reset
     - Caught in ``reset_core``, ``reset_both`` and ``idle`` by the rule for clock gates in reset
   * - Lane mask reloaded in every cycle
     - Caught in every run by the rule that masked lanes get a zero operand
   * - High base register of the sequencer without reset
     - Proved equal at the ports of the sequencer
   * - Tap store gate held open (second draw)
     - Caught in every run by the rule for the tap store's gate without work
   * - A flush frees slot 0 of the symbol buffer while it is burst (second draw)
     - Caught by the bench's port checks in the ``enable`` run, so it no longer survives

Release 1.1: step-size schedule
-------------------------------

Release 1.1 takes the step-size schedule of the interface document (section Step-size schedule) into the block,
so that acquisition and tracking steps are set once at configuration. Every gradient phase compares the count of
gradient phases since enable with ``TRACK_AFTER`` and takes ``MU_TRACK`` once the count has reached it. With
``TRACK_AFTER`` = 120 and ``MU_TRACK`` = 7 the model gives exactly the "6, then 7 after 120 updates" row of the
table under Adaptation, which came from the timed write of ``MU`` that it replaces (run record Long-echo
convergence, section Schedule in the registers).

The change is made as an ECO on the routed release 1.0 layout of each outline. The release 1.0 RTL, testbench,
model and flow scripts are kept, and make still builds release 1.0 from them. The RTL, model and testbench changes
are the patches in ``eco/schedule/``, which ``make eco_copy`` applies to a copy of the release 1.0 sources.

Changed logic
~~~~~~~~~~~~~

The patched RTL is synthesized with the release 1.0 script, and ``scripts/eco_cones.py`` compares its netlist with
the final netlist of the outline. Registers keep their names in both. Each register input is compared by the values
that its cone gives over 4,096 random patterns of the registers, memories and ports behind it, and the cone of every
input that differs, and of every new register, is rebuilt in the layout from the new netlist. A gate of the new
cone is taken from the layout where a layout gate has the same structure down to registers, ports and constants,
buffers aside, and is added otherwise. A change that random patterns cannot show would be missed by the comparison,
so the final netlist is proved equal to the patched RTL by the sign-off command and by ``make equivalence_final``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Cone
     - Clock
     - Change
   * - ``MU_TRACK``, ``TRACK_AFTER``
     - ``clk_axi``
     - 21 new registers behind the register file's clock gate, with their write decode
   * - ``axi_rdata[20:0]``
     - ``clk_axi``
     - 21 register inputs rebuilt: read mux with ``SCHEDULE``, ``CNT_UPDATES``, ``CTRL.MU_TRACK``,
       ``STATUS.TRACKING`` and the new ``ID``
   * - ``CNT_UPDATES``
     - ``clk``
     - 16 new registers behind the sequencer's clock gate, with the saturating increment and the clear at enable
   * - ``mu[4:0]``
     - ``clk``
     - 5 register inputs rebuilt: the select between ``MU`` and ``MU_TRACK`` by the 16-bit comparison

Size
~~~~

The comparison of the two netlists names 26 rebuilt register inputs and 37 new registers. Their cones need 370
gates that the layout does not hold (107 ``a22oi``, 62 inverters, 40 ``a221oi`` and 161 others, most of them the
read mux), and the old cones of the 26 inputs lose about 170 cells that nothing else uses. The new registers join
the leaf nets of their gate's tree that have room within 100 um, or a new leaf buffer beside them, and the repair
of the new nets adds a few dozen buffers. The ECO therefore adds about 450 cells, removes about 170 and moves no
start cell. The stage routes about 750 nets again, the new ones and those whose pins changed, and the router moves
some of their neighbours too, so the sign-off count of rerouted nets is higher. The sign-off configurations of
release 1.1 bound these figures at 600 added, 250 removed, none moved and 1,200 nets rerouted.

A gate is taken from the layout on equal structure, or on an equal truth table where ten or fewer registers, ports
and memory outputs lie behind it. Taking gates on equal values over the random patterns alone left six read data
registers that the equivalence check found different, and building the reset select anew
let ``rst_n`` reach the new counter's reset pins, which the crossing check refused (run record "Release 1.1 ECO").

Scan
~~~~

The new registers are scan flops. Each clock's group joins the chain of the nearest old register of that clock,
after it, in order of place: the 21 ``clk_axi`` registers lengthen chain 7 from 139 to 160 flops and the 16
``clk`` registers chain 1 from 708 to 724. The chain report of the ECO build gives the new lengths, which the scan
shift check walks.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched testbench keeps the twelve release 1.0 runs and expects the release 1.1 ``ID`` and the ``MU_TRACK``
field of ``CTRL`` in them. Because the bench allows twelve runs, its new ``schedule`` test runs after ``idle`` in
one run (``+test=idle,schedule``), with both resets at their minimum length between the two. The test programs
``TRACK_AFTER`` = 2 with ``MU`` = 6 and ``MU_TRACK`` = 9, so the taps and the corrected heads differ from an
unscheduled run from the fourth burst on, and checks all 13 bursts bit for bit against the model's vectors in
``tests/cases/schedule/``. It reads ``CNT_UPDATES``, ``STATUS``, ``SCHEDULE``, ``CTRL`` and ``ID`` after every
gradient phase and at set points, writes ``TRACK_AFTER`` byte by byte above and below the count and back to 0,
changes ``MU_TRACK`` alone by its strobe, and clears ``ENABLE`` during a gradient phase, after which the count is
kept, survives ``CNT_CLEAR`` and is cleared when ``ENABLE`` is set again. A core reset clears the count and keeps
the registers, and an AXI reset returns ``CTRL`` to 0x00070600 and ``SCHEDULE`` to 0. The release 1.1
configurations run the mutation and coverage checks on the patched copy, and ``make survivors`` settles the
surviving mutants there.

Spare cells
-----------

Release 1.2 adds groups of unconnected spare cells to the routed release 1.1 layout of each outline, so that a later
functional change can be made by the metal and via layers alone. The spares serve no function in release 1.2. They
are counted apart from the function's cells in every figure of size and utilization. Every spare is named with
the prefix ``spare_``, followed by its group (``spare_g00`` to ``spare_g31``), its cell and its index in the group,
for example ``spare_g07_mux2_1``.

Typical late change
~~~~~~~~~~~~~~~~~~~

The spares are planned for the two kinds of change that a late fix of this block most often needs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Cells it takes
   * - A new 8-bit register field with its write decode and its read path
     - 8 flops, 8 MUX2 (hold or load), 8 AND-OR or OR-AND gates into the read data multiplexer, and about 10
       NAND2, NOR2 and inverters for the address decode and the polarity of the read path
   * - A changed condition of up to about 30 gates with one new register
     - 1 flop and about 30 gates of every type, mostly NAND2, NOR2, inverters and AND-OR gates

The first change takes three groups and the second two, so a change within any unit is carried by the three groups
nearest its logic.

Group
~~~~~

A group holds 19 spare cells and the 6 tie cells that hold their inputs. Its flip-flops are the scan flip-flop with
asynchronous reset of the design's registers, so that a new register can later join a scan chain by metal alone.

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Per group
     - Inputs
   * - ``sg13g2_sdfrbpq_1``
     - scan flip-flop with asynchronous reset
     - 3
     - 15
   * - ``sg13g2_mux2_1``
     - MUX2
     - 3
     - 9
   * - ``sg13g2_a21oi_1``
     - AND-OR-invert
     - 2
     - 6
   * - ``sg13g2_o21ai_1``
     - OR-AND-invert
     - 1
     - 3
   * - ``sg13g2_nand2_1``
     - NAND2
     - 2
     - 4
   * - ``sg13g2_nor2_1``
     - NOR2
     - 2
     - 4
   * - ``sg13g2_inv_1``
     - inverter
     - 2
     - 2
   * - ``sg13g2_xor2_1``
     - XOR2
     - 1
     - 2
   * - ``sg13g2_xnor2_1``
     - XNOR2
     - 1
     - 2
   * - ``sg13g2_buf_2``
     - buffer
     - 1
     - 1
   * - ``sg13g2_tiehi``
     - tie high, spare
     - 1
     - 0
   * - ``sg13g2_tielo``
     - tie low, holds the group's inputs
     - 6
     - 0

Every input of a spare cell, the clock, reset, scan enable and scan data pins of the flip-flops included, is tied
low by a ``sg13g2_tielo`` of its own group. A tie drives at most 8 pins, the kit's fanout limit, so the 48 inputs of
a group take 6 ties. Every spare output is left unconnected. A spare flip-flop is therefore held in reset with its
clock low, on no scan chain and off the clock tree. A group takes 106.1 um of one row, 401 um².

Spread
~~~~~~

The groups are spread over the standard-cell area by unit. The cells of each unit are those of the placement
picture of the release 1.0 base, by name and by connectivity (section Memories). The
control logic (carrier equalizer, sequencer and AXI registers) gets its share of 32 groups by cells, rounded up for
each unit. Each datapath unit gets the fewest groups that bring every one of its registers within 600 um of a group
site on both outlines, which is more than its share for the symbol buffer and history store, whose registers lie
along the buffer channel and beside the memories, and less for the lanes, whose cells are packed around the tap
memory.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share of 32 groups
     - Groups
   * - Symbol buffer
     - 3,917
     - 3.1
     - 5
   * - History store
     - 1,825
     - 1.5
     - 2
   * - MAC lanes (three)
     - 15,196
     - 12.1
     - 9 (3 a lane)
   * - Sum queue
     - 2,096
     - 1.7
     - 2
   * - Tap store
     - 3,939
     - 3.1
     - 2
   * - Carrier equalizer
     - 11,035
     - 8.8
     - 9
   * - Sequencer
     - 1,480
     - 1.2
     - 2
   * - AXI registers
     - 647
     - 0.5
     - 1
   * - Total
     - 40,135
     - 32
     - 32

The control logic gets 12 groups for a share of 10.5. The ECO stage finds each unit's group sites from the places of
its registers in the release 1.1 layout. The first site is the register nearest the unit's mean, each next one the
register farthest from every site so far, and then each site moves to the register nearest the middle of the
registers that it serves until no site moves. This keeps the greatest distance small, and a site is always inside
the unit's own cells, never on a memory or in a channel.

Count and reach
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
   * - Groups
     - 32
   * - Spare cells (19 a group)
     - 608, 1.43% of the function's 42,504 synthesized cells
   * - Tie cells holding their inputs (6 a group)
     - 192
   * - Cells added
     - 800, 1.88% of the function's cells
   * - Tie nets
     - 192
   * - Reach, base
     - 517 um from the farthest register to its nearest group site
   * - Reach, reduced outline
     - 395 um
   * - Reach bound
     - 600 um from every register of the function to the nearest spare flip-flop

Distances are Manhattan, between cell centres. The reach figures come from the sites that the plan gives on each
outline's release 1.1 layout. The bound allows for the spread of a placed group around its site.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The ECO stage starts from the final release 1.1 layout of each outline. Fill cells are removed, the spares of each
group are placed at the group's site and legalized into free row sites with every start cell locked, and fill
cells are placed again. The ties are dealt to the group's inputs in order of place. Only the 192 tie nets are
routed. Spares and tie nets are marked so that no later repair removes or resizes them. The flow's ECO round and
final stage then follow unchanged, so release 1.2 differs from release 1.1 by the spares, their tie nets and the
fill cells around them. The function, the netlist of the function, the clock tree, the scan chains and the ``ID``
register are those of release 1.1.

Release 1.3: counter clear and clipped taps
-------------------------------------------

Release 1.3 clears the event counters at one edge of ``clk`` for each ``CNT_CLEAR`` write, adds
``STATUS.TAPS_CLIPPED`` and reads ``ID`` as 0x45510003 (interface document, section Counter clear and clipped taps).
It is the second kind of typical late change of section Spare cells, a changed condition with new registers, and it
is made on the spare cells of the routed release 1.2 layout of each outline, in the metal and via layers alone. The
sources and scripts of releases 1.0 to 1.2 are kept, and make still builds them. The RTL, model and testbench changes
are the patches in ``eco/clipped/``, which ``make eco_copy`` applies after those of release 1.1.

Changed logic
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Register
     - Clock
     - Change
   * - ``clear_seen`` (new)
     - ``clk``, free-running
     - Holds ``cnt_clear`` for one cycle. ``cnt_clear`` and not ``clear_seen`` marks the clearing edge.
   * - ``cnt_*``, five counters
     - sequencer gate
     - Cleared at the clearing edge only. Bit 0 takes the event of that edge.
   * - ``taps_clipped`` (new)
     - ``clk``, free-running
     - Set by a tap update whose sum lies outside 24 bits in either part, held until the clearing edge, cleared by
       the core reset.
   * - ``axi_rdata[3]``
     - ``clk_axi``
     - ``STATUS[3]`` reads ``taps_clipped``.
   * - ``axi_rdata[0]``
     - ``clk_axi``
     - ``ID`` bit 0 reads 1.

Both new registers run on the free-running clock. On the sequencer's gated clock, ``clear_seen`` would keep its 1
whenever the gate closed straight after a clear, and the next clear would then be lost. The flag is set behind the
tap store's gate and cleared from the AXI register file's, so only the free-running clock sees both. The sequencer's
gate keeps ``cnt_clear`` among its enables, so the counters see the clearing edge.

Cell plan
~~~~~~~~~

``scripts/metal_plan.py`` compares the synthesized release 1.3 RTL with the final netlist of the outline's release
1.2 layout, register by register, by their values over 4,096 random patterns. The difference is the same on both
outlines: two new registers and 82 changed register inputs, which are the 80 counter bits and ``axi_rdata`` bits 0
and 3. The change is drawn as gates of the spare types in the table below. A ``mux2`` whose select also drives its
``A1`` input is an OR gate, and the ``A1`` input of ``clear_edge_raw`` keeps its tie-low.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Gate
     - Cell
     - Function
   * - ``clear_seen``
     - ``sdfrbpq_1``
     - ``cnt_clear`` delayed by one ``clk`` cycle
   * - ``clear_edge_raw``
     - ``mux2_1``
     - ``cnt_clear`` and not ``clear_seen``
   * - ``clear_edge_0`` and on, ``clear_edge_n``
     - ``buf_2``, ``inv_1``
     - the clearing edge for the counters' clear pins, in both polarities, seven loads a buffer at most
   * - ``first_cnt_*`` (five)
     - ``mux2_1``
     - counter bit 0: the event at the clearing edge, the old next state otherwise
   * - ``event_cnt_corrected``, ``event_cnt_late``
     - ``inv_1``
     - the events that the layout holds only inverted
   * - ``no_over``, ``in_range_i``, ``no_clip_n``
     - ``nor2_1``, ``nand2_1``, ``o21ai_1``
     - not (``sum_valid`` and a saturated part)
   * - ``clipped_hold_n``, ``clipped_next``
     - ``nand2_1``
     - the flag's next state: set, or held until the clearing edge
   * - ``taps_clipped``
     - ``sdfrbpq_1``
     - the flag
   * - ``read_id``
     - ``mux2_1``
     - ``axi_rdata[0]`` or the read of ``ID``
   * - ``status_clipped_n``, ``read_clipped``, ``read_status``
     - ``nand2_1``, ``nor2_1``, ``mux2_1``
     - ``axi_rdata[3]`` or the read of ``STATUS`` with the flag set
   * - ``relief_0`` and on
     - ``buf_2``
     - a layout net that the change joins and that already drives 8 pins, the kit's fanout limit: the buffer takes
       the new pin and two of the net's own loads

The nets that the gates join are found in the layout by their function. A counter's event is the input of its bit 0
with the clear low and the count at zero, and the layout net that carries it is proved by a full truth table over its
leaves, or by the solver where more than 20 leaves lie behind it (the late event, 32 leaves). Random patterns alone
once chose a net that missed the deadline term of the late event, which the equivalence check found (run record
Release 1.3 metal change). The read selects and the saturation terms, with eight leaves or fewer, are matched on the
random patterns, and the final netlist is proved equal to the RTL. Loads of ``cnt_clear`` that reach only counter inputs move to ``clear_edge``, or to
``clear_edge_n`` behind an inverter of the buffer tree. The loads that reach the sequencer's gate or a scan chain
stay. Where several layout nets carry a function, the plan takes one with room for two more pins. Each gate takes
the free spare of its type nearest to the pins that it joins, and a register also counts its way to the nearest
free-running clock leaf with room for another pin. The plan stops if a changed net would drive more than 8 pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced outline
   * - Spares used
     - 25 in groups g02, g17, g18, g29, g31
     - 25 in groups g02, g17, g18, g29, g31
   * - Loads of ``cnt_clear`` moved to ``clear_edge_*`` and ``clear_edge_n``
     - 12 and 5, with 3 buffers
     - 22 and 5, with 4 buffers
   * - Layout nets at the fanout limit, each given a buffer
     - 2 (``_14344_``, ``_14380_``)
     - 1 (``_14443_``)
   * - Nets with changed pins
     - 74: 25 new, 30 function nets, 19 tie nets
     - 75: 25 new, 31 function nets, 19 tie nets
   * - New registers' clock leaf
     - ``clk_free_leaf_00111681``
     - ``clk_free_leaf_00011653``
   * - Scan chains
     - both registers in chain 0, 708 to 710 flops
     - chain 1, 708 to 709, and chain 2, 724 to 725
   * - Expected wire length of the changed nets
     - 14,884 um (longest new net ``metal_clear_edge_raw``, 519 um)
     - 13,786 um (``metal_clear_edge_raw``, 581 um)

The spare names chosen for each gate, the layout nets found and every changed net with its expected length are in the
outline's plan report (``reports/metal_plan.rpt`` of the build), which the ECO stage follows exactly.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

``flow/eco_metal.tcl`` reads the final release 1.2 layout, applies the plan's edits by name, removes the wires of the
changed nets and routes them again. No cell is added, moved, resized or removed, and the stage stops if any cell
differs from its start, fill included. The routed result is extracted and stands for the ECO round, which repairs by
sizing and is therefore not run. Timing is met by the choice of spare and the wiring alone. The flow's final stage
follows unchanged. The chain report, which is the hand-off scan description, comes from the plan with the new
lengths, and the scan shift check walks them.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched testbench keeps the twelve runs and carries the new ``clipped`` test in the ``tap_access`` run line
(``+test=tap_access,clipped``). The test places counter events at edges ``A`` to ``A + 3`` of a clear, sets the flag
at ``MU`` = 0 and checks that it holds through writes that clear nothing, clears five times after idle stretches of
3,000 cycles, in which every clock gate is closed (seen once with a monitor outside the bench), resets each domain alone during a burst with a ``STATUS`` read in the
first cycle after the AXI reset, takes a clear inside and just after a core reset, and asserts both resets at their
minimum length. Every other run reads ``STATUS[3]`` at its end. The new checks fail on the release 1.1 RTL. A
saturation exactly at the clearing edge cannot be placed from the ports, so that rule rests on the equivalence of the
final netlist with the RTL.

``make survivors`` settles the surviving mutants of section Mutation survivors on the release 1.3 copy. The
sequencer now clocks its two new registers on ``clk`` beside ``gclk``, so the proof of its high base mutant ties
``clk`` to ``gclk`` in the frozen and the mutated copy alike. The mutant changes a ``gclk`` register that neither
new register reads or feeds, and a gate only drops ``gclk`` edges whose inputs the proof leaves free, so the tie
does not narrow the question.

Release 2.0: power recovery
---------------------------

Release 2.0 is a new layout of both outlines with the function of release 1.3. It is synthesized from release 1.3's
RTL, which is unchanged, and every measure below lies in synthesis, the clock tree and the flow. Its target is a
full-load power (the sign-off ``power`` figure over the whole workload run, memories included) of at most 90% of
release 1.3's: 21.87 mW on the base and 21.67 mW on the reduced outline. Every other target of this specification
stands as before, and each outline keeps release 1.3's die, pins and port budgets.

Breakdown of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.3 base was broken down over the workload window of the idle power check (one symbol period of the
``workload`` run, typical corner, extracted parasitics). ``scripts/power_breakdown.tcl`` classes every cell by the
clock network that it sits on and by the unit that its name or its loads give, and measures the registers' clock
pins alone by holding every other register pin still. Half of the power is the clock.

.. list-table:: Release 1.3 base, workload window (``runs/power_recovery.rst``)
   :header-rows: 1
   :widths: 50 16 16

   * - Class
     - mW
     - Share
   * - leaf trees (918 buffers, 141 of them ``sg13g2_buf_16``)
     - 6.148
     - 23.4%
   * - register clock pins (5,136 registers)
     - 5.642
     - 21.5%
   * - combinational logic
     - 4.622
     - 17.6%
   * - memories
     - 3.696
     - 14.1%
   * - register data
     - 2.578
     - 9.8%
   * - hold, repair and port buffers
     - 2.116
     - 8.0%
   * - trunks below the unit gates
     - 1.103
     - 4.2%
   * - padding chains
     - 0.339
     - 1.3%
   * - unit gates and leakage
     - 0.045
     - 0.2%
   * - total
     - 26.290
     -

The unit gates open only while their unit works, but inside an open unit every register is clocked at every edge.
Synthesis counts 1,992 register bits with a load enable, which hold their value through a multiplexer for most of
the cycles in which their unit's clock runs: the sum queue's entries, the sample buffer's counts and write-back
words, the tap store's broadcast and update words, the history window's shadow, the sequencer's counters and
the carrier equalizer's port words. Their clock pins and the leaf trees that reach them are the largest cause. The
hold buffers cost 0.10 mW, because they sit on paths that seldom toggle. The memories are selected only for an
access (each unit registers its select from the request of that cycle), and their power is that of the accesses that
the function needs.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - Measure
     - Cause removed
     - Expected saving
     - Cost
   * - Clock gates inferred by synthesis for registers with a load enable, at most 8 registers a gate, port
       registers left out
     - clock pins and leaf trees of holding registers, and their enable multiplexers
     - 2.5 to 3 mW
     - 248 gates, about 520 after copying, whose own clock pins toggle whenever their unit's clock runs (about
       0.5 mW); about 4,000 multiplexer cells fewer (standard-cell area 582,820 against 611,827 um2 at synthesis
       with the port registers gated); a gate's delay (0.2 to 0.3 ns) in the insertion of its registers; setup of
       paths from gated registers; hold repair of paths and scan links from free into gated registers
   * - Leaf trees without ``sg13g2_buf_16``
     - internal power of the largest leaf buffers (141 of them cost 2.0 mW)
     - 1 mW
     - a deeper leaf tree, about 0.2 ns of insertion
   * - Leaf balancing through the inferred gates
     - padding chains sized to the gate inputs rather than to the registers
     - 0.1 mW
     - none

Candidates that were judged and are not taken:

- Trunks that branch only toward the regions of their gate's registers. The H-tree already has branches only toward
  leaf regions that hold sinks of its gate, and the trunks cost 1.1 mW in all, most of it in the free-running and
  sequencer trunks that reach every region.
- The memories' clock lead and the hold repair that it causes. The hold buffers cost 0.10 mW at full load.
- Memory enables asserted only for an access. They already are.
- Operand isolation of the lane and equalizer products. The lanes' clock runs only in lane phases, in which every
  product is used, and the equalizer's pipeline gate opens only for carriers. It would change the RTL for a saving
  inside the lanes' 3 mW of logic that the workload does not show.
- Downsizing cells with setup margin. Left to the router's own repair, because it changes the timing of the paths
  that the clock measures move.

Inferred clock gates
~~~~~~~~~~~~~~~~~~~~

Synthesis turns each load enable of at least a few register bits into a ``sg13g2_slgcp_1`` gate on the clock of those
registers, behind the unit's own gate where the unit has one, and keeps the multiplexer for bits whose sets are too
small (1,853 bits under 248 gates). The port registers (``port_*`` and ``fft_*`` of the symbol buffer, ``port_*`` of
the history store, ``input_*`` and ``dem_*`` of the carrier equalizer) are left out, so that every port register of a
clock arrives with the others within the port skew that sign-off allows. The scan swap joins each inferred gate's test enable to ``scan_mode``, as the unit gates have it, so every
gate is open in both scan modes, and shift reaches every register. In functional mode a gate passes an edge of
``clk`` exactly when the register's enable is high in that cycle, which is the condition under which the
multiplexer would have loaded the register, so the registers take the same values at the same edges.

The registers behind one gate can lie far apart, because each follows its own logic. Before the trunks are built,
each inferred gate is moved to the middle of its registers, and a gate whose registers span more than 120 um (the
sum of the box's width and height) or that drives more than four registers is copied: the registers are split
across the longer side of their box until every group fits, and each group gets its own copy of the gate on the same
clock, enable and test enable. No tree is built behind an inferred gate. The gate is the kit's only size, and eight
registers with 120 um of wire take its output past the 150 ps clock slew that sign-off allows at the typical corner.

Clock tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit gates, trunks and H-tree are those of section Clocking. The tree builder makes the leaf trees from
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``. Leaf trees of the two smaller buffers alone would save about
1 mW more, but with the delay of the inferred gates they take the latest register past the insertion budget.
The balancing rounds of release 2.0 measure each leaf tree at the direct loads of its leaf net: the buffers of the
tree's next level, the inferred gates and the registers that the net drives itself. The plan was to measure the
registers behind those buffers and gates. The flow's test for the cells to pass through never matched, so the rounds
stopped at the first loads, and this was found only when release 1.0 was rebuilt with the release 2.0 flow. The
setting ``balance_through`` now names those cells: the buffers for releases 1.0 to 1.3, as they were built, and none
for release 2.0, which keeps its signed-off layout. A tree that is deeper below its leaf buffer, or whose registers
sit behind a gate, therefore arrives later than the rounds assume, and the clock report gives the earliest and
latest register besides the mean.

Spares
~~~~~~

The 32 groups of section Spare cells are placed by the placement stage, before the clock tree and routing, with the
group sites and cells of release 1.2. Every register lies within 600 um of a spare flip-flop, and the utilization
check counts the 800 spares apart.

Verification of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of release 1.3 judges release 2.0 unchanged, with the same runs, lengths, seeds and plusargs, and the
power figures come from its ``workload`` run. The netlists are proved equal to the patched RTL with each inferred
gate taken as the load enable of its registers.

A directed test (``scripts/clear_edges_tb.sv``, ``make clear_edges``) covers the two rules of release 1.3 that the
ports cannot time. It places a ``CNT_CORRECTED`` event and a ``CNT_LATE`` event at each ``clk`` edge ``A`` to
``A + 3`` of a clear and outside any clear, and checks each counter against the outcome of the interface document,
section Counter clear and clipped taps. For ``TAPS_CLIPPED`` it forces the tap store's result inputs for one update
outside any lane phase, so that the real update through the tap memory saturates at a chosen edge: at ``A``,
``A + 1`` and ``A + 2`` on the positive limit of the real part, and at ``A + 1`` on the other three limits. Each
case reads the tap back over AXI. ``make clear_edges_fault`` applies each planted fault of
``tests/cases/faults/clear_edges_*.patch`` to a copy of the RTL and requires a failed case for each.

Release 3.0: compact outline
----------------------------

Release 3.0 lays release 2.0's netlist out in a third outline, 1.5 wide by 1 high, sized for 62% utilization by the
definition of section Outline with the spare cells counted in. The function, the synthesized netlist with its
inferred clock gates, the spares, the pins' edges, order, layers and sizes, the port budgets and every target of this
specification are those of release 2.0. The base and reduced outlines of release 2.0 stay as they are. The compact
outline has no reduced variant, so no south strip is kept clear.

Compact outline
~~~~~~~~~~~~~~~

Release 2.0's base holds 690,542 um² of standard cells, 12,831 um² of spare cells and 1,403,841 um² of memories at
placement, 2,107,214 um² in all. At 62% this needs a core of 3,398,732 um². At 1.5 to 1 with the block's margins
of 24 sites and 3 rows, the core has 4,712 sites of 0.48 um and 397 rows of 3.78 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 2.0)
     - Compact
   * - Sites by rows
     - 5,150 by 434
     - 4,712 by 397
   * - Core (um)
     - 2,472.00 by 1,640.52
     - 2,261.76 by 1,500.66
   * - Die (um)
     - 2,495.04 by 1,663.20
     - 2,284.80 by 1,523.34
   * - Die area (um²)
     - 4,149,750
     - 3,480,528
   * - Utilization at placement, with the spares
     - 51.96%
     - 62.08%
   * - Utilization at placement, without the spares
     - 51.64%
     - 61.71%

The clock tree, hold repair and routing repair add about 0.06 mm² of cells, so the routed block stands near 64%.
The utilization check holds the placed figure with the spares to 62% within one point and reports it without them.

Memories and stack
~~~~~~~~~~~~~~~~~~

Below the north edge the base's stack needs 1,552.0 um of core with the tap memory's south halo, against 1,500.66
um.
The stack keeps the data flow of section Memories: the symbol buffer in the north-west corner as two rows of two
facing one channel, the history banks in a row below it facing the lane band, and the tap memory below the band
facing it. Two items give the height back.

- The gap between the lower buffer pair and the banks faces no pins, since the lower pair's pins face north and the
  banks' pins face south. It is closed to the macro gap of 20 um and blocked, instead of a 40 um halo.
- The tap memory stands on the south edge of the core. Nothing is placed below it, so it needs no south halo, and
  the middle of the south edge is taken by the memory. Every south pin, the clock pins and gates with them, moves
  west of its halo.

The orientations are those of release 2.0: the upper buffer pair R0 (pins south), the lower pair MX (pins north),
the banks R0 (pins south) and the tap memory MX (pins north). Every memory keeps its 40 um halo except on the two
pin sides of the buffer channel (10 um) and on the blocked gap above the banks.

.. list-table:: Stack below the north edge of the compact die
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
   * - blocked gap
     - 790.02
     - 21.08
   * - history banks
     - 811.10
     - 118.78
   * - bank halo
     - 929.88
     - 40.00
   * - lane band above the tap memory
     - 969.88
     - 310.78
   * - tap memory halo
     - 1,280.66
     - 40.00
   * - tap memory
     - 1,320.66
     - 191.34

The buffer pairs stand at x 11.52 and 816.00, the banks at x 279.30 to 2,006.34, centred on the die, and the tap
memory at x 750.66 to 1,535.14, centred under the banks.

Regions
~~~~~~~

The expected load of each region is the cell area that release 2.0's base placed in the matching region, with the
south strip's share (lane 0, the clock gates and the AXI registers and sequencer beside the ``axi_`` pins) moved to
the lane band. Areas are geometric. The buffer channel holds 21 whole rows (126,132 um²) between its halos.

.. list-table::
   :header-rows: 1

   * - Region
     - Bounds (um)
     - Area (um²)
     - Expected cells (um²)
     - Expected density
   * - buffer channel
     - x 11.52 to 1,600.48, between the 10 um halos
     - 130,361
     - 70,400
     - 54%
   * - carrier equalizer corner
     - x from 1,640.48, y from 752.24 (the banks' halo) to the core's top
     - 480,457
     - 172,300
     - 36%
   * - lane band
     - under the banks (x 279.30 to 2,006.34, y up to 553.46) and down both sides of the tap memory's halo
     - 736,274
     - 421,500
     - 57%
   * - west flank
     - west of the band, and west of the banks' halo below the lower buffer pair's halo
     - 177,026
     - 2,100
     - 1%
   * - east flank
     - east of the band, and east of the banks' halo below the carrier corner
     - 189,825
     - 36,900
     - 19%

The buffer's 1,279 registers take 81,222 um² as scan flops, 64% of the channel's rows, so about a seventh of them
is placed at the channel's east mouth and in the carrier corner beside it, as in the base. The band is the densest
region, 6 points above the base's 51% and below the placer's target density of 62%. The carrier corner is 210 um
narrower than the base's, at 36%. Routing is expected to crowd where it did in the base: above the tap memory, where
its read and write buses meet the lanes' broadcast, at the buffer channel's east mouth beside the ``fft_`` pins, and
at the band's corners beside the tap memory's halo. The tap memory no longer has a strip below it, so the wires that
crossed under it in the base (between the band's two sides) cross over it on Metal5 or above it in the band. The
halos and the blocked gaps keep logic out of the mouths between memories, the band's sides give the lanes room
beside the tap memory, and the global route's layer adjustments are those of the base. Global route must finish
without overflow before detailed routing starts, and the floorplan picture's script reports the placed cell area of
each region against this table.

Pins of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every interface keeps its edge, order, layer and pin size. The north, east and west stretches are placed from the
north-west corner by the rules of section Pins, so only the ``car_`` stretch is shorter. The south pins keep their
order, and all of them lie west of the tap memory's halo, the last one 20 um from it, so that the reset and scan
pins stay beside the clock root, the AXI registers and the ``clk_axi`` chain.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
   * - ``smp_*``
     - west
     - 361.6 to 441.4 below the north edge, the mouth of the buffer channel
   * - ``fft_*``
     - north
     - 1,640.6 to 1,760.6 from the west edge
   * - ``car_*``
     - north
     - 1,800.5 to 2,224.8
   * - ``dem_*``
     - east
     - 60.1 to 411.6 below the north edge
   * - ``rem_*``
     - east
     - 969.8 to 1,089.9 below the north edge, the top of the lane band
   * - ``rst_axi_n``, ``axi_*``
     - south
     - 60.0 to 402.7 from the west edge
   * - ``clk_axi``, ``clk``
     - south
     - 450.7 and 474.7
   * - ``rst_n``, ``scan_*``
     - south
     - 510.7 to 690.7, ending 20 um west of the tap memory's halo

The positions are written to the compact outline's own pin placement file.

Power grid of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of section Power grid: TopMetal1 straps 4 um wide at a 60 um pitch over the full height, Metal5
straps over the memories, and the chip's TopMetal2 straps taken every 100 um from the north edge. The pitch stays.
The current drawn is the same as the base's, on 84% of its area, so the current density is 1.19 times the base's.
The drop is set by the distance from a cell to the nearest feed point, which the strap pitch and the chip's strap
pitch fix and the outline does not change. The base's 0.048% (release 2.0) then becomes about 0.06%, far inside
the 3% limit.

Clock tree of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pins sit at x 450.7 and 474.7, and the eight unit gates stand side by side on the lowest row around
x 462.7, with the free-running splits beside them. The trunks are those of section Clocking: a spine of
``sg13g2_buf_16`` every 500 um from the root up to the centre of the core (747 um up, 680 um across) and an H-tree of
three levels with branches of 565, 375 and 283 um (618, 410 and 309 um in the base). The centre and the west node
of the first level fall on the lower buffer pair, so the legalizer moves their buffers to the top of the band, about
210 um lower, as it moved the base's centre buffers 166 um. Branches then run through the gaps between the memories
or over them on Metal5. The balancing rounds pad every leaf tree that arrives early, which takes up the difference
between branches. The spine is about 610 um longer than the base's and the H-tree 114 um shorter, so the latest
register is expected about 0.1 ns later than the base's 2.240 ns of release 2.0, near 2.35 ns against the 2.7 ns
budget.

The balancing rounds measure each leaf tree at its registers, through the leaf buffers and the inferred gates
(``balance_through`` names ``sg13g2_buf_*`` and ``sg13g2_slgcp_*``). The target is a skew between registers of at
most 0.40 ns at the slow corner, routed and extracted, against 0.78 ns in release 2.0 and 0.32 ns in release 1.3.
Within a leaf tree, the registers behind an inferred gate can arrive up to one gate delay (0.2 to 0.3 ns) after the
registers that the tree drives directly, so the target leaves room for that beside the spread between trees. The
clock report gives the arrivals by leaf tree and by inferred gate.

Spares, antennas and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 32 spare groups of release 2.0 are placed by the placement stage, at sites found from each unit's registers in
the compact placement, with the shares of section Spare cells: five groups for the symbol buffer, spread along its
channel, nine for the carrier equalizer, three for each lane, two each for the history store, the sum queue, the tap
store and the sequencer, and one for the AXI registers. The spare check holds every register within 600 um of a
spare flip-flop (360 um on the base and 383 um on the reduced outline of release 2.0).

After detailed routing, every net above 90% of an antenna limit gets a diode and is routed again, so that the kit's
stricter antenna deck at 99% finds no net. Release 2.0 had three nets within 1% of the limit.

The record compares cell area by class (logic, repair buffers, hold cells, clock cells, spares) with release 2.0's
base, and gives what the repair buffers on each layout mend: slew, capacitance, fanout or timing.

Verification of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sources, the testbench and its runs, lengths, seeds and plusargs are those of release 2.0, so the testbench of
release 1.3 judges release 3.0 unchanged. The final netlist is proved equal to the patched RTL as in release 2.0.
The floorplan check holds the compact outline to its own targets: the tap memory on the core's south edge, the
blocked gap above the banks, no south pin under the tap memory or its halo, the clock pins at the clock root, and
with the utilization check a placed utilization within one point of 62% with the spare cells.
The pin check holds every pin to the edge, order, layer and size of the release 2.0 base.

.. figure:: floorplan_compact.png
   :width: 100%

   Floorplan of the compact outline (``make doc/floorplan_compact.png``): memories with their pin sides, halos and
   blocked gaps, the regions of the table above, the pin stretches and the clock gates. ``doc/placement_compact.png``
   shows its final placement by unit.

Release 4.0: memory test
------------------------

Release 4.0 adds a memory built-in self-test of the nine SRAMs: a controller inside the block, started and read over
AXI4-Lite, that runs a march test over every word and bit of every memory at the core clock and reports pass or
fail for each. Production test reaches the arrays through it, since scan covers none of them. No port is added, and
the die, the pin placement file, the port budgets and every target of this specification are those of release 3.0,
so release 4.0 is a drop-in for it. The registers, the outcome of every case in which a test meets the function or a
reset, and the memories' numbering are in the interface document, section Memory test (release 4.0). Releases 3.0
and 2.0 stay as they are.

March test
~~~~~~~~~~

The test is March C- with a bit-mask element, run once with each of two data backgrounds, ``D0`` first. All nine
memories run in step on one address counter of 1,024 words. A memory of fewer words takes part at the addresses
below its size, so each memory sees the full march in its own address order. Every operation is one access in one
``clk`` cycle, and the elements follow one another with no gap. The test writes every word before it reads it, so
the contents that the function left do not matter.

The backgrounds set the even and the odd bits of a word: ``D0`` has every bit 0 and ``D1`` has the odd bits 1
(0xAAAAAAAA in a 32-bit word). For a background ``D``, ``~D`` is its complement, ``E`` the even bits and ``O`` the
odd bits, so that ``D ^ E`` is ``D`` with its even bits inverted. ``w X/E`` writes ``X`` with the bit mask enabling
the even bits only, and ``w X/O`` the odd bits only. Every other write enables all bits.

.. list-table:: March elements for one background ``D``, in order
   :header-rows: 1

   * - Element
     - Addresses
     - Operations at each address
   * - M0
     - ascending
     - ``w D``
   * - M1
     - ascending
     - ``r D``, ``w ~D``
   * - M2
     - ascending
     - ``r ~D``, ``w D``
   * - M3
     - descending
     - ``r D``, ``w ~D``
   * - M4
     - descending
     - ``r ~D``, ``w D``
   * - M5
     - ascending
     - ``r D``
   * - M6
     - ascending
     - ``w ~D/E``, ``r D ^ E``, ``w (D ^ O)/O``, ``r ~D``

Each masked write of M6 writes the complement of the stored word, so that every bit, enabled or not, would change if
it were written: the first write inverts the even bits and must leave the odd bits, the second inverts the odd bits
and must leave the even bits, which its data would set back to ``D``. Each background takes 14 operations a word, so
the test takes 2 x 14 x 1,024 = 28,672 access cycles. A read is compared with its expected word in full: all 64 bits
of the buffer and tap memories and all 32 of the history banks, including the bits that the function leaves unused.

.. list-table:: Faults that the test finds, as injected by the memory test's own testbench
   :header-rows: 1

   * - Fault
     - Found by
   * - Stuck-at 0 or 1 of any bit
     - a read of ``D`` and of ``~D`` at every word in M1 to M4, in both backgrounds
   * - Transition fault, a bit that fails to rise or to fall
     - M1 to M4: each bit is written to each value over the other and read back
   * - Coupling between two words (inversion, idempotent and state coupling of a bit by a bit of another word)
     - M1 to M4 in both address orders, the property of March C-
   * - Address decoder fault (an address that reaches no word, another word, or two words)
     - M1 to M4: an ascending and a descending element each read the value that the last element wrote
   * - Bit-mask fault (a mask bit that always or never enables its bit)
     - M6: each bit is written once with its mask bit enabled and once disabled, each time with data that differs
       from the stored bit

Coupling between bits of one word is not claimed, beyond the adjacent-bit states that the two backgrounds set.

The test runs to its end after a failure. A memory fails at the first read that differs from its expected word,
and the test keeps the memory number and word address of the first failing read in test order. The lowest memory
number is kept when several memories fail in one cycle.

Comparator check. A test started with ``MBIST_CTRL.CHECK`` set inverts the expected word of one memory at one
address. It lets the tester, and the testbench, see each memory's comparator, fail bit and first-failure record
report a failure at a chosen address on good memories. Without it a test of good memories would exercise only the
passing side of the comparison.

Memory port
~~~~~~~~~~~

The test uses the macros' own test port (the ``A_BIST_*`` pins), and the functional port stays as it is.

.. list-table:: Port choice, with release 3.0's routed figures
   :header-rows: 1

   * - Item
     - Macros' test port
     - Functional port through a multiplexer in the wrapper
   * - Setup on memory inputs
     - the test's own paths, from a register at the memory group
     - one multiplexer on the functional paths, whose least slack is 6.37 ns at the slow corner
   * - Read path
     - unchanged: ``A_DOUT`` serves both ports, and the test compares the register that captures it
     - unchanged
   * - Memory input pins
     - 1,004 more, driven by about 200 nets once the library's fanout limit of 8 has split the test's data and mask
       nets
     - none more, but 1,004 multiplexer inputs on the same nets
   * - Hold repair
     - on the test's nets, about 2 cells a net before it fans out: about 400 cells
     - on the test's nets as well, and the functional paths gain a multiplexer delay
   * - Cells at the memories
     - none
     - about 1,000 multiplexers, 18,000 um², of which 10,200 um² in the buffer channel
   * - Clock pins
     - ``A_BIST_CLK`` of each memory on its memory's clock net, beside ``A_CLK``: 9 more sinks on the memory leaves
     - none more

The memories' inputs have more than 6 ns of setup slack on either port, and their hold repair is set by the number of
nets that drive them, which is the same for both. The multiplexers would put about 10,000 um² more into the buffer
channel, 54% dense in release 3.0, and take it past the placer's target density of 62%. The test port is therefore
used. Each wrapper passes the test's inputs to its macro's ``A_BIST_*`` pins and ties ``A_BIST_CLK`` to the clock of
``A_CLK``, so that the macro's internal clock selection sees one clock.

Memory port rule. The memories' datasheet allows no read or write in the cycle before and the cycle after
``A_BIST_EN`` changes. The controller keeps it at every macro: it takes the memories only after the function has been
idle for two cycles, leaves one cycle with no access after ``A_BIST_EN`` rises, and lets it fall one cycle after the
last access, while the function is still held. A core reset is the one exception: ``A_BIST_EN`` falls at the edge at
which the reset asserts, so the access of the cycle before may be cut. The memories' contents are then undefined, and
the function never reads a word before it writes it, and clears the taps after the reset. An assertion in every
wrapper checks the rule, and that the function requests no access while ``A_BIST_EN`` is high, in every simulation
run. It is off while the core reset is asserted and in scan mode, where the registers hold chain data.

Scan shift. In scan shift the test's registers and the function's memory controls hold arbitrary values, so every
wrapper gates ``A_MEN`` and ``A_BIST_MEN`` with ``scan_en``, and no memory is enabled through either port. The scan
shift simulation checks both enables of every macro at every shift.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``memory_test``
     - ``u_memory_test``
     - Controller: the ``START`` request, refusal, the hold on the function, the march's address, element and
       background sequence, the memory port rule, the fail bits and the first-failure record
   * - ``memory_test_stage``
     - ``u_test_buffer``, ``u_test_history``, ``u_test_tap``
     - One register stage of the test command for each memory group, placed at the group
   * - ``memory_test_port``
     - one beside each memory's wrapper
     - The memory's address range, the test data and mask for its width, the expected word delayed to the read data,
       the comparison and a registered mismatch bit

The controller issues one command a cycle: the select, an access flag, the write flag, the 10-bit address, the even
and odd data bits and the even and odd mask bits. A read's data bits are its expected word. Each stage registers the
command once at its group. Each port enables its memory only at addresses below the memory's size, drives the
wrapper's test inputs, delays the read's expected bits and check flag by the two cycles from the memory's sampling
edge to its read data register, compares all bits of that register, and registers a mismatch. The controller
registers the nine mismatch bits again, five edges after it issued the read, and records them against its address
delayed by five edges.

The ``START`` write sets a request on the AXI side, which the core takes at the first ``clk`` edge at which it is out
of reset, and which the AXI side clears once the core has acknowledged it, as a tap request is kept. A start written
while the core is in reset is therefore taken when the reset ends. The core takes the request once: it starts a test
when ``CTRL.ENABLE`` is clear, no test is busy and the function is idle, and refuses it otherwise. ``MBIST_STATUS``
and ``MBIST_FIRST`` are core registers that the AXI read multiplexer reads directly, as it reads the counters.
``MBIST_CTRL`` is an AXI register, sampled by the controller when it takes ``START``.

Function idle. No burst is requested or in progress, no head is being written back, no lane phase, error pass or tap
update runs, no tap access is in progress and no tap clear runs. A tap clear alone does not refuse a start, because
it ends within 320 cycles and the clear after a core reset would otherwise refuse a start written during the reset:
the test waits for it. With ``CTRL.ENABLE`` clear no burst or filter phase
can start, and from the acceptance of ``START`` the sequencer and the symbol buffer see the enable as cleared,
whatever ``CTRL.ENABLE`` holds, and the tap store reports the taps as not ready, so no lane phase and no tap access
starts. A gradient phase or tap access that started at the accepting edge itself is waited for, which bounds the wait
by one gradient phase.

The controller and the stages run on a clock gate of their own, ``u_test_gate``, beside the other gates at the clock
root. It is open while the core reset is asserted, as the unit gates are, while a start request is pending, and while
a test is busy, and closed otherwise, so the test adds only that gate's clock pin and its enable logic to idle power.
While the test holds the memories, it opens the clock gates of the symbol buffer, the history store and the tap
store, which clock the memories and their read data registers.

Timeline. Counted in ``clk`` edges from the edge ``A`` at which the ``START`` write transfers on AXI, with the
function idle:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``A + 1``
     - the core takes the request: ``BUSY`` is set and the function is held
   * - ``A + 3``
     - after two idle cycles the controller raises its select
   * - ``A + 4``
     - the stages raise ``A_BIST_EN``; the controller issues the first access, which the memories sample at ``A + 6``
   * - ``A + 28,675``
     - the controller issues the last access (a read)
   * - ``A + 28,678``
     - ``A_BIST_EN`` falls, one cycle after the memories sampled the last access
   * - ``A + 28,680``
     - the controller registers the last read's mismatch bits
   * - ``A + 28,681``
     - ``DONE`` is set with the last fail bits, ``BUSY`` clears, the function's enable returns, and the tap clear
       starts, two cycles after ``A_BIST_EN`` fell

The test therefore takes 28,681 cycles, or 261 us at 109.714 MHz, within the limit of 100,000. ``TAPS_READY`` rises
320 cycles after ``DONE``, at ``A + 29,001``, and with ``CTRL.ENABLE`` set, ``smp_ready`` rises at ``A + 28,682``.

A test that waits raises its select at the second of two edges in a row at which the function is idle, and sets
``DONE`` 28,678 edges after that, as from ``A + 3`` above. A tap clear keeps the function busy until the tap
store's last clear write has left its pipeline, two edges after ``TAPS_READY`` could rise. A test taken during the
clear that follows an earlier test's ``DONE`` at edge ``D`` therefore sets ``DONE`` at ``D + 29,001`` or
``D + 29,002``. After a core reset the tap store starts its clear at the edge ``R`` at which the reset ends inside
the block, two edges after ``rst_n`` rises, so ``TAPS_READY`` rises at ``R + 320`` or ``R + 321``, and a test taken
then sets ``DONE`` at ``R + 29,000`` or ``R + 29,001``.

Placement of the test logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test logic is placed by its data flow, in the regions of the compact floorplan of release 3.0.

.. list-table::
   :header-rows: 1

   * - Logic
     - Place
     - Reason
   * - ``u_memory_test``
     - south-west, beside the AXI registers and the clock gates
     - its inputs come from the register file and its status goes back to it
   * - ``u_test_tap`` and the tap memory's port
     - above the west part of the tap memory's halo
     - next to the tap memory and the controller
   * - ``u_test_history``
     - the lane band, under the middle of the four banks
     - the banks span 1,727 um, so the middle keeps each bank within 900 um of the stage
   * - ``u_test_buffer``
     - the buffer channel, at its middle
     - the four buffer memories face the channel from both sides
   * - each memory's port
     - at its memory's pin edge, beside the read data registers
     - the comparison reads all of those registers

The stages of the history banks and the buffer memories stand about 900 um and 1,300 um from the controller, a full
``clk`` cycle of wire at most, so each group gets one register stage and no more. The global placement step fixes
each stage's registers at its point, found by their instance names, and the placer puts the ports' logic next to the
memories' read data registers that it compares. The floorplan picture shows the test logic by region.

.. figure:: floorplan_memory_test.png
   :width: 100%

   Release 4.0's floorplan with the memory test's registers and named cells by part (``make
   doc/floorplan_memory_test.png``): the controller beside the clock gates, the three stages at their groups and
   each memory's port at its pin edge. ``doc/placement_memory_test.png`` shows the final placement by unit.

Estimates
~~~~~~~~~

.. list-table:: Expected test logic by region, before synthesis
   :header-rows: 1

   * - Region
     - Logic
     - Area (um²)
   * - buffer channel
     - four ports, the buffer stage
     - 8,500
   * - lane band, under the banks
     - four ports, the history stage
     - 5,000
   * - lane band, above the tap memory
     - the tap memory's port, the tap stage
     - 3,000
   * - south-west, beside the clock gates
     - the controller, the ``MBIST_CTRL`` register and the test's clock gate
     - 12,000
   * - all
     - about 1,600 cells
     - 29,000

The buffer channel holds 70,400 um² of the buffer's cells in release 3.0 (54% of 130,361 um²). With the test's
8,500 um² it stands at 60%, within the placer's target density of 62%.

Utilization. Release 3.0 places 689,568 um² of standard cells and 12,831 um² of spares with 1,403,841 um² of
memories in a core of 3,394,133 um², 62.06% with the spares. The test adds about 29,000 um², so release 4.0 is
expected at 62.9% with the spares and 62.5% without at placement, in the same outline. Its hold repair adds about
7,000 um² after placement. The utilization check holds the figure with the spares within one point of 63%, and
the figure is corrected from synthesis before layout.

Hold. Release 3.0's memory inputs take 1,886 of its 2,353 hold cells, about 1.9 a pin, because each of them is
driven by a register of its own. The test's 1,004 pins are driven by about 200 nets once the fanout limit has split
them, and the memories are clocked about 0.6 ns ahead of the registers, so each net needs its repair once, ahead of
its fanout: about 400 cells. Release 4.0 is therefore expected near 2,750 hold cells.

Test power. Each memory is accessed in every cycle of the test, reads and writes in equal number, while a memory of
fewer words is idle at the addresses above its size. At the typical corner an access of a 1,024 by 64 memory takes
about 100 pJ, a 512 by 64 one about 75 pJ and a 256 by 32 one about 30 pJ, so the memories take about 45 mW (buffer),
4 mW (taps) and 3 mW (banks). With the clock trees of the three memory units and the test logic, about 8 mW, the test
runs at about 60 mW, against 21.5 mW at full load. The current gathers in the buffer memories, which draw about 1 mW
at full load and 44 mW in the test, in the north-west quarter of the die. Scaled locally from release 3.0's 0.036%,
the drop there can reach about 1.6% per rail, within the 3% limit. These figures are estimates from the memories'
Liberty models. The record gives the power and the static drop of each rail computed from the test run's own
activity on the routed layout.

Verification of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is a patch on release 1.3's patched sources, so every earlier release still builds. The reference model
gains the memory test's registers and march, and gives the expected result and first failing read for a set of
injected faults. The release 1.3 testbench stays as it is, and release 4.0's changes to it are a patch of their own,
applied after the two earlier patches: the ``ID`` and the memory test's runs. The testbench's memory test runs the
test on fault-free memories, expects every memory to pass and reports ``FIGURE memory_test_cycles``, checks each
case of the interface document's table of outcomes, and uses ``CHECK`` to see each memory's fail path. The sign-off
command runs these on the RTL, on the synthesized netlist and on the final netlist, and draws its mutants and
measures its coverage over the new modules with the rest. A testbench of its own replaces the memories' simulation
models with models that hold injected faults, and checks that the test reports each fault at its memory and address:
stuck-at 0 and 1 in each of the nine memories, and a transition, a coupling, an address decoder and a bit-mask fault
(both polarities, on an even and an odd bit) in one memory of each size. It runs on the RTL and on the final
netlist. The scan shift simulation checks that no memory is enabled during shift.

Release 4.1: slot choice
------------------------

Release 4.1 mends the choice of the slot that the next symbol fills after a cleared ``ENABLE`` (section Symbol
schedule, step 1). It is made as a functional ECO on the final release 4.0 layout, by the method of release 1.1, and
release 4.0 still builds as it was signed off. The RTL, model and testbench changes are the patches in
``eco/free_slot/``, which ``make eco_copy`` applies after those of release 4.0. Registers, ``ID`` (0x45510004), ports
and pins are those of release 4.0.

Changed logic. While ``ENABLE`` is clear, the symbol buffer moves ``fill_slot`` to the other slot when a burst holds
the slot that it names and the other slot is free. Only the input of the register ``u_sample_buffer.fill_slot``
changes, and the sequencer follows the slot that the symbol buffer reports with each symbol event.

Placement and routing. ``scripts/eco_cones.py`` compares release 4.0's final netlist with the synthesized release
4.1 RTL, leaving out the clock pins, the test enables of the inferred clock gates, the gates' copies and the spare
cells, which the layout adds. It finds the one changed register input and builds its cone from 19 new gates, and
``flow/eco_schedule.tcl`` places them among the locked cells of release 4.0, removes the one gate of the old cone and
routes the changed nets again. The flow's ECO round and final stage follow. In release 4.1 the ECO round also
repairs the nets that are over a slew or capacitance limit with the slow corner's capacitance scaled by 1.12, as
sign-off reads it.

Verification. The patched testbench adds the runs ``free_slot_enable`` and ``free_slot_reset_axi`` to the
``realign_drop`` line (section Testbench). Both fail on release 4.0's RTL, where symbol 3 is dropped, and pass on
release 4.1's. It also adds the run ``full_scale`` to the ``queued`` line, with pool C, whose error samples
reach every bit of the remodulated and received parts (section Test signals). The final netlist is proved equal
to the release 4.1 RTL.
