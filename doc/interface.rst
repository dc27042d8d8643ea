Interface
=========

The equalizer ``echo_eq`` has five streaming ports, an AXI4-Lite slave, two clocks, two resets and the scan ports.
Every streaming port uses a valid/ready handshake: a transfer takes place at a rising edge of ``clk`` at which both
valid and ready are high. A register that changes at an edge shows its new value after that edge, so a transfer at
that edge sees the old value. A source that raises valid keeps valid and its data unchanged until the transfer. Every
functional input and output is registered next to its pin, so that no port has a combinational path to another port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 109.714 MHz (period 9.1145 ns). Clocks every unit but the AXI slave.
   * - ``clk_axi``
     - in
     - AXI clock, ``clk`` divided by 2 outside the block. Its rising edges coincide with every other rising edge of
       ``clk`` at the pins. The two clocks are synchronous, and no signal between them passes a synchronizer.
   * - ``rst_n``
     - in
     - Core reset, active low. Sampled on ``clk``.
   * - ``rst_axi_n``
     - in
     - AXI reset, active low. Sampled on ``clk_axi``.

Both clocks run whenever the block is powered. Each reset input reaches only its own reset synchronizer, which
asserts and releases the reset of its domain on a rising edge of that domain's clock, two edges after the input
changes. The minimum reset length is 8 cycles of ``clk`` for ``rst_n`` and 4 cycles of ``clk_axi`` (8 cycles of
``clk``) for ``rst_axi_n``. This covers the two synchronizer stages, the clearing edge and one edge of margin, and
no pipeline or handshake needs more because every register of a domain is cleared at once.

Core reset alone (``rst_n``):

- Every core register is cleared: the symbol buffer state, the lane pipelines, the history, the carrier pipeline,
  the event counters, ``STATUS.TAPS_CLIPPED`` and any pending tap request on the core side. Contents of the SRAMs are kept but are never read
  before they are written again, with one exception, the taps: after the core reset ends, the tap store writes zero
  to taps 0 to 319 (320 cycles) and sets ``STATUS.TAPS_READY``. No filter phase and no tap access is served before.
- While the core is in reset, ``smp_ready``, ``car_ready`` and ``rem_ready`` are low, and ``fft_valid`` and
  ``dem_valid`` are low. A transfer interrupted by the reset is lost. A burst interrupted by the reset is not resumed.
- The AXI registers keep their values. A tap request that was pending stays pending on the AXI side and is served
  after ``TAPS_READY``. If ``CTRL.ENABLE`` is still set, the core waits for the next ``smp_first``, and that symbol
  has no history.

AXI reset alone (``rst_axi_n``):

- Every AXI register returns to its reset value, so ``CTRL.ENABLE`` and ``CTRL.ADAPT`` become 0 and the core stops
  as described for a cleared enable below. A pending tap request is withdrawn; if the core has already started it,
  the access completes inside the core and its result is discarded.
- While the AXI domain is in reset, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low, and
  ``axi_bvalid`` and ``axi_rvalid`` are low. A transfer interrupted by the reset is lost.
- Taps, counters, ``STATUS.TAPS_CLIPPED`` and the carrier path are not affected. A ``CNT_CLEAR`` write that
  transferred before the reset took effect still clears the counters.

Both resets together behave as the two descriptions combined. The ready outputs are registers, so they rise at the
first edge of their clock after the internal release. A transfer offered in the first cycle after a reset ends is
held by its source and accepted at the first edge at which ready is high, with nothing lost: an AXI write or read in
the first ``clk_axi`` cycle, a sample, carrier or remodulated sample in the first ``clk`` cycle.

Samples from the synchronizer (west)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``smp_valid``
     - in
     - A sample is offered.
   * - ``smp_ready``
     - out
     - High whenever ``CTRL.ENABLE`` is set and the core is out of reset, so samples are never stalled while the
       block is enabled. Low otherwise, and in release 4.0 also while a memory test is busy.
   * - ``smp_i[11:0]``, ``smp_q[11:0]``
     - in
     - Sample, two's complement.
   * - ``smp_first``
     - in
     - The sample is the first guard sample of a symbol.

A symbol is 4,128 samples: 32 guard samples, then 4,096 useful samples (index ``k`` from 0). The first carries
``smp_first``. Samples accepted while no symbol is open (after enable, after a complete symbol, or after a discarded
one) are discarded until the next ``smp_first``. An ``smp_first`` that arrives before the open symbol is complete
realigns the block: the partial symbol is discarded, ``CNT_REALIGN`` counts it, and the new symbol starts without
history. The line rate is one sample every 12 cycles of ``clk`` (49,536 cycles a symbol); correction of every
symbol is guaranteed at that rate.

Bursts to the FFT (north)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``fft_valid``
     - out
     - A burst sample is offered.
   * - ``fft_ready``
     - in
     - The FFT takes the sample. It may be low in any cycle.
   * - ``fft_i[11:0]``, ``fft_q[11:0]``
     - out
     - Useful sample ``k`` of the symbol, corrected for ``k`` < 320 when the symbol is corrected.
   * - ``fft_first``
     - out
     - The sample is ``k`` = 0.

Each accepted symbol is burst once, as its 4,096 useful samples in order, at up to one sample a cycle. The burst of a
symbol starts once the symbol is complete and its filter phase has finished, or at once if the symbol is not
corrected. The burst start of a symbol is the first rising edge of ``clk`` at which ``fft_valid`` is high with
``fft_first`` (edge 0 of the loop count), whether or not ``fft_ready`` is high at that edge.

Carriers and channel estimates from the FFT (north)
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``car_valid``
     - in
     - A carrier is offered.
   * - ``car_ready``
     - out
     - Low in reset, and while the equalizer pipeline is full behind a stalled ``dem_`` port. It is high whenever
       ``dem_ready`` has been high for the last 24 cycles.
   * - ``car_i[13:0]``, ``car_q[13:0]``
     - in
     - Carrier ``y``, two's complement.
   * - ``car_hi[13:0]``, ``car_hq[13:0]``
     - in
     - Channel estimate ``h`` for the carrier. 4,096 is a gain of one.
   * - ``car_first``
     - in
     - First carrier of a symbol. Passed to ``dem_first`` unchanged.

Equalized carriers to the demapper (east)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``dem_valid``
     - out
     - An equalized carrier is offered.
   * - ``dem_ready``
     - in
     - The demapper takes it. It may be low in any cycle.
   * - ``dem_i[13:0]``, ``dem_q[13:0]``
     - out
     - ``z = y conj(h) / |h|^2``, as the specification defines it.
   * - ``dem_csi[7:0]``
     - out
     - Channel state information, ``min(255, floor(|h|^2 / 2^17))``.
   * - ``dem_first``
     - out
     - Copy of ``car_first``.

The carrier path is independent of ``CTRL`` and of the sample path. Carriers leave in the order in which they
arrive. A carrier accepted at edge ``E`` is offered on ``dem_`` from edge ``E + 12`` at the latest, not counting edges
at which an earlier result is offered and ``dem_ready`` is low, and one carrier can pass every cycle.

Remodulated samples (east)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``rem_valid``
     - in
     - A remodulated sample is offered.
   * - ``rem_ready``
     - out
     - High whenever the core is out of reset. Remodulated samples are never stalled.
   * - ``rem_i[11:0]``, ``rem_q[11:0]``
     - in
     - Remodulated useful sample ``r[k]`` of the symbol last burst, two's complement.
   * - ``rem_first``
     - in
     - The sample is ``k`` = 0.

A remodulated symbol is 4,096 samples and starts with ``rem_first``. It belongs to the symbol whose burst started
last, and is awaited from that burst start, edge 0 included, until the loop deadline: its last sample must
transfer at edge ``BUDGET - 1`` of the loop count or earlier (``BUDGET`` from ``CONFIG``). A remodulated symbol that
starts while none is awaited is discarded, and so are samples after the 4,096th and samples
before a ``rem_first``. A symbol whose last remodulated sample is not accepted by the deadline is late: it is not
adapted, ``CNT_LATE`` counts it, the rest of its remodulated samples are discarded, and the next symbol has no
history. An ``rem_first`` before the 4,096th sample of an awaited symbol abandons it in the same way.

AXI4-Lite slave (south)
-----------------------

Ports ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[7:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, all on ``clk_axi``.
The protection signals are not used and not present.

- A write is accepted when both ``axi_awvalid`` and ``axi_wvalid`` are high; ``axi_awready`` and ``axi_wready`` rise
  together for one cycle. Address and data may arrive in either order. ``axi_bvalid`` follows one cycle after the
  write is accepted and holds until ``axi_bready``. One write is outstanding at a time: the next write is accepted
  only after ``axi_bvalid`` and ``axi_bready`` have met.
- A read is accepted when ``axi_arvalid`` is high and no read response is waiting. ``axi_rvalid`` follows one cycle
  later and holds until ``axi_rready``. A read returns every register, core registers included, as it stands before
  the edge at which the read is accepted.
- A read and a write accepted in the same cycle are independent. If they address the same register, the read returns
  the value before the write.
- ``axi_bresp`` and ``axi_rresp`` are always OKAY. Bits [1:0] of the address are ignored. Unmapped addresses read as
  zero, and writes to them and to read-only registers have no effect. ``axi_wstrb`` selects the bytes written.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x45510001 in release 1.0, 0x45510002 in releases 1.1 and 1.2, 0x45510003 in release 1.3.
   * - 0x04
     - ``CONFIG``
     - RO
     - [3:0] ``LANES``; [31:16] ``BUDGET``, the outside loop budget in ``clk`` cycles (30,000 at four lanes).
   * - 0x08
     - ``CTRL``
     - RW
     - [0] ``ENABLE``; [1] ``ADAPT``; [12:8] ``MU``, the step exponent. Release 1.1 adds [20:16] ``MU_TRACK``,
       the step exponent once the schedule has switched. Reset 0x00000600 (1.0), 0x00070600 (1.1).
   * - 0x0C
     - ``STATUS``
     - RO
     - [0] ``TAPS_READY``; [1] ``TAP_BUSY``. Release 1.1 adds [2] ``TRACKING``, release 1.3 [3]
       ``TAPS_CLIPPED``.
   * - 0x10
     - ``TAP_INDEX``
     - RW
     - [8:0] tap index. Reset 0.
   * - 0x14
     - ``TAP_DATA_I``
     - RW
     - [23:0] real part of a tap; reads sign-extended to 32 bits. Reset 0.
   * - 0x18
     - ``TAP_DATA_Q``
     - RW
     - [23:0] imaginary part; reads sign-extended. Reset 0.
   * - 0x1C
     - ``TAP_CMD``
     - WO
     - Write [0] = 1 to read tap ``TAP_INDEX`` into ``TAP_DATA_I`` and ``TAP_DATA_Q``; write [1] = 1 to write them
       to the tap. With both bits set the tap is written. Reads as zero.
   * - 0x20
     - ``CNT_SYMBOLS``
     - RO
     - [15:0] symbols received whole and stored, including one later discarded by a cleared ``ENABLE``; a
       dropped symbol is not counted.
   * - 0x24
     - ``CNT_CORRECTED``
     - RO
     - [15:0] symbols burst with a corrected head.
   * - 0x28
     - ``CNT_LATE``
     - RO
     - [15:0] late symbols.
   * - 0x2C
     - ``CNT_DROPPED``
     - RO
     - [15:0] symbols dropped because their slot was still being burst.
   * - 0x30
     - ``CNT_REALIGN``
     - RO
     - [15:0] partial symbols discarded at an unexpected ``smp_first``.
   * - 0x34
     - ``CNT_CLEAR``
     - WO
     - A write with [0] = 1 clears all five counters.
   * - 0x38
     - ``SCHEDULE``
     - RW
     - Release 1.1: [15:0] ``TRACK_AFTER``, the number of gradient phases run with ``MU`` before ``MU_TRACK`` is
       used. Reset 0, which turns the schedule off.
   * - 0x3C
     - ``CNT_UPDATES``
     - RO
     - Release 1.1: [15:0] gradient phases started since ``ENABLE`` was last set or the core reset ended.

Bits that the table does not list read as zero, and writes to them have no effect.

The five event counters saturate at 65,535. They are kept in the core domain and are cleared by the core reset and
by ``CNT_CLEAR``. Up to release 1.2 a write to ``CNT_CLEAR`` clears them at two edges of ``clk``, and a counter event
at either edge is lost. Release 1.3 clears them at one edge and loses no event (section Counter clear and clipped
taps).

Tap access. A write to ``TAP_CMD`` sets ``TAP_BUSY``, and the access is carried out by the core at the first cycle in
which no lane phase or error pass runs, the taps are ready and the tap memory is free. The wait is at most one pair
of lane phases and their gaps (19,536 cycles at four lanes) plus the tap clear after a core reset, and in release 4.0
plus a memory test and the tap clear after it, plus the time for which the FFT holds a corrected burst within its
first 90 samples. ``TAP_BUSY`` clears when the access is complete and, for a read, ``TAP_DATA_I`` and
``TAP_DATA_Q`` hold the tap. Writes to ``TAP_CMD`` while ``TAP_BUSY`` is set are ignored, and so are writes to
``TAP_INDEX``, ``TAP_DATA_I`` and ``TAP_DATA_Q`` (the request keeps its operands). Indexes 320 to 511 address no tap:
a read returns zero and a write has no effect. Because accesses are served only between lane phases, a tap written
before a gradient phase is the value that its update starts from, and a tap read after a gradient phase returns the
updated value.

Configuration changes. The error pass of a corrected symbol runs only if ``ADAPT`` stays set from the transfer of its
last remodulated sample until the error pass starts. A clear in between skips it, even if ``ADAPT`` is set again
before the error pass could start. ``MU`` is sampled when the gradient phase starts. Setting ``ENABLE`` raises
``smp_ready``; the block then waits for ``smp_first``, and that symbol has no history. Clearing ``ENABLE`` lowers
``smp_ready`` within six ``clk`` cycles of the AXI write and discards the open symbol, any symbol waiting for its
burst, a filter phase pending or in progress, and the awaited remodulated symbol, which is not counted as late.
Samples that transfer on ``smp_`` up to the edge at which the clearing write transfers are taken as with ``ENABLE``
set, and later ones are discarded. A burst in progress completes, and so do an error pass and a gradient phase that
are due or started. A filter phase in progress stops at the end of its current group of taps and then drains its
pipeline, which takes at most 320 cycles for the first group and 12 more at three lanes. Taps and counters are kept.

The reset value ``MU`` = 6 is the fastest stable step at the input level of the test signals of the specification
(rms 410). Writing ``MU`` = 7 once ``CNT_CORRECTED`` has reached 120 lowers the steady residual interference by
about 0.7 dB, and an input 6 dB lower needs ``MU`` = 4 (Long-echo equalizer specification, section Convergence).

Step-size schedule (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 switches the step exponent in hardware, so that acquisition and tracking steps are programmed once at
configuration. Release 1.0 has none of the registers and fields of this section, and reads them as zero.

A gradient phase starts at the rising edge of ``clk`` at which the sequencer leaves the error pass for the gradient
groups, and it takes its step exponent from the registers as they are at that edge:

- ``MU_TRACK`` when ``TRACK_AFTER`` is not zero and ``CNT_UPDATES`` is at least ``TRACK_AFTER``,
- ``MU`` otherwise.

``CNT_UPDATES`` counts up by one at the same edge, after the comparison, so with ``TRACK_AFTER`` = 120 the first
120 gradient phases after enable use ``MU`` and every later one ``MU_TRACK``. ``STATUS.TRACKING`` is that
comparison as the registers stand now: it reads 1 while ``TRACK_AFTER`` is not zero and ``CNT_UPDATES`` is at least
``TRACK_AFTER``, and a change of ``TRACK_AFTER`` shows in it at once.

``CNT_UPDATES`` saturates at 65,535. It is cleared by the core reset and at the ``clk`` edge at which the core sees
``ENABLE`` change from 0 to 1, which is also the edge at which ``smp_ready`` rises. A gradient phase that starts at
that edge is not counted. ``CNT_CLEAR`` does not clear it. A gradient phase that was already running when
``ENABLE`` was cleared completes and is counted when it started, so the count after enable only includes phases
started after the last enable.

Each AXI write changes one register, so a change of ``CTRL`` and ``SCHEDULE`` takes two writes. A gradient phase
that starts between the two writes uses the new value of the register written first and the old value of the other.
To change both for the same phase, clear ``ADAPT``, write both registers and set ``ADAPT`` again: no error pass
starts while ``ADAPT`` is clear, so no gradient phase can start in between. Writing ``TRACK_AFTER`` below the
current count switches the next gradient phase to ``MU_TRACK``, and writing 0 returns it to ``MU``.

At an AXI reset ``MU`` returns to 6, ``MU_TRACK`` to 7 and ``TRACK_AFTER`` to 0, and ``ENABLE`` is cleared, so no
gradient phase starts until the registers are written again. ``CNT_UPDATES`` keeps its value until ``ENABLE`` is
set. At a core reset ``CNT_UPDATES`` is cleared and the AXI registers keep their values, so ``TRACKING`` reads 0
until ``TRACK_AFTER`` phases have started again. After both resets the block adapts as release 1.0 does until
``TRACK_AFTER`` is written, and differs from it only in ``ID`` and in the ``MU_TRACK`` field of ``CTRL``.

The recommended setting is ``MU`` = 6, ``MU_TRACK`` = 7 and ``TRACK_AFTER`` = 120 (``CTRL`` = 0x00070603 with
``ENABLE`` and ``ADAPT``, ``SCHEDULE`` = 120), written once at configuration. It replaces the timed write of ``MU``
described above (Long-echo equalizer specification, section Convergence).

Counter clear and clipped taps (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 clears the counters at one edge of ``clk`` for each ``CNT_CLEAR`` write, so that no event is lost at a
clear, and adds ``STATUS.TAPS_CLIPPED``. ``ID`` reads 0x45510003. The other registers and their timing are those of
release 1.1.

A write to ``CNT_CLEAR`` with [0] = 1 transfers at a rising edge ``A`` of ``clk_axi``, the edge at which
``axi_awvalid``, ``axi_awready``, ``axi_wvalid`` and ``axi_wready`` are high. The clear reaches the core as a pulse
of one ``clk_axi`` cycle, which covers the two rising edges of ``clk`` after ``A``. Up to release 1.2 the counters are
cleared at both. In release 1.3 they are cleared at the first of them only, the clearing edge ``A + 1`` (counted in
``clk`` cycles), and each counter then takes the event of that edge:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Counter event at ``clk`` edge
     - Release 1.3
     - Releases 1.0 to 1.2
   * - ``A`` or earlier
     - cleared
     - cleared
   * - ``A + 1``, the clearing edge
     - counted: the counter reads 1 after the clear
     - lost
   * - ``A + 2``
     - counted
     - lost
   * - ``A + 3`` and later
     - counted
     - counted

A write with [0] = 0 clears nothing. The AXI slave accepts at most one write every two ``clk_axi`` cycles, so the
clear pulses of two writes are always apart and each write has its own clearing edge.

``CNT_SYMBOLS``, ``CNT_DROPPED`` and ``CNT_REALIGN`` count at the first rising edge of ``clk`` after the transfer on
``smp_`` of the sample that causes the event: the 4,128th sample of a symbol, or the ``smp_first`` sample of a
dropped symbol or of one that realigns the block. A sample transferred at edge ``A`` is therefore counted at the
clearing edge. ``CNT_CORRECTED`` counts at the edge at which the sequencer hands the burst of a corrected symbol to
the symbol buffer (``burst_go`` rises), seven edges before the burst start of that symbol on ``fft_``. ``CNT_LATE``
counts when the deadline of a late symbol passes: at edge ``BUDGET`` of the loop count when the last remodulated
sample has not transferred by edge ``BUDGET - 1``, or at the first edge after the transfer of an ``rem_first`` that
abandons the awaited symbol.

``TAPS_CLIPPED`` is set when the sum of a tap update saturates, in its real or imaginary part, in any gradient
phase: the sum ``w + (g >>> MU)`` lies outside the 24-bit range and the tap is written as 0x7FFFFF or 0x800000
(Long-echo equalizer specification, section Gradient and update). It is set at the edge at which the saturated
value is formed, before the tap is written. It stays set until the clearing edge of the next ``CNT_CLEAR`` write with
[0] = 1 or a core reset, so it reads together with the counters over one measurement interval. At the clearing edge
it takes the outcome of that edge: a saturation at the clearing edge leaves it set. An AXI reset alone keeps it.

A set ``TAPS_CLIPPED`` means that the step is too large for the echo: the taps no longer follow the gradient, and
they and the corrected heads are not to be trusted for that interval. Lower ``MU`` or ``MU_TRACK``, clear the
counters and read the bit again at the end of the next interval. At the recommended setting and the input level of
the test signals no tap saturates: the largest update sum of the model's eight 800-symbol runs of each test channel
is 0.115 of full scale. With ``MU`` = 0, 64 times the step of ``MU`` = 6, the long-echo signal saturates both parts
of tap 319 in its first gradient phase from zero taps (a sum of 1.97 times full scale), which is the test that sets
the bit.

The clear and ``TAPS_CLIPPED`` cross clock gates. The clear comes from the AXI register file, whose clock runs only
around AXI transfers, the counters are clocked behind the sequencer's gate, and a saturation is found behind the tap
store's gate. The first edge of each clear is found by a register on the free-running ``clk``, and ``TAPS_CLIPPED``
is held on ``clk`` too, so neither depends on a gate being open. The sequencer's gate opens for the clear pulse
itself. A clear that arrives while the block is idle and every unit's gate is closed is therefore never missed, and
a second clear after an idle stretch acts exactly as the first.

Resets. The core reset clears ``TAPS_CLIPPED`` and the register that finds the clearing edge, together with the
counters. A ``CNT_CLEAR`` write during a core reset has no effect that outlasts the reset, since the counters and
the flag are held clear. A write in the first ``clk_axi`` cycle after the core reset ends clears as usual. The AXI
reset keeps the counters and ``TAPS_CLIPPED``, and a read of ``STATUS`` in the first cycle after it ends returns the
flag as it was. Both resets at their minimum length clear the counters and the flag.

Memory test (release 4.0)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 adds a memory built-in self-test of the nine SRAMs, started and read over AXI4-Lite. ``ID`` reads
0x45510004, in release 4.1 too. Every other register keeps its offset, fields, reset value and timing, and the
block keeps every port. The algorithm and the edge-by-edge timeline are given in the Long-echo equalizer
specification, section Release 4.0: memory test.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x40
     - ``MBIST_CTRL``
     - RW
     - [0] ``START``, write 1 to request a test, reads 0; [1] ``CHECK``; [7:4] ``CHECK_MEMORY``; [17:8]
       ``CHECK_ADDRESS``. Reset 0.
   * - 0x44
     - ``MBIST_STATUS``
     - RO
     - [8:0] ``FAIL``, one bit per memory; [16] ``BUSY``; [17] ``DONE``; [18] ``REFUSED``. Reset 0.
   * - 0x48
     - ``MBIST_FIRST``
     - RO
     - [9:0] ``ADDRESS`` and [19:16] ``MEMORY`` of the first failing read; [31] ``VALID``. Reset 0.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Number
     - Memory
     - Words by bits
     - Instance
   * - 0 to 3
     - symbol buffer
     - 1,024 by 64
     - ``buffer_macros[0]`` to ``[3]``
   * - 4 to 7
     - history banks
     - 256 by 32
     - ``history_banks[0]`` to ``[3]``
   * - 8
     - tap memory
     - 512 by 64
     - ``u_tap_memory``

Running a test. Clear ``CTRL.ENABLE``, wait until the function is idle (a burst in progress ends once the FFT has
taken it), and write ``MBIST_CTRL`` with ``START`` = 1. The request is kept on the AXI side until the core takes it,
at the first ``clk`` edge after the write at which the core is out of reset, and is cleared at the next ``clk_axi``
edge. An AXI reset withdraws a request that the core has not taken. The core then starts a test if
``CTRL.ENABLE`` is clear, no test is busy and the function is idle: no burst requested or in progress, no head
written back, no lane phase, error pass, tap update or tap access in progress. Otherwise it refuses the request. A
tap clear in progress, as after a core reset, does not refuse it: the test waits for the clear to end. When a test starts, ``BUSY`` is set, ``DONE``, ``REFUSED``, ``FAIL`` and ``MBIST_FIRST`` are cleared, and the
function is held as for a cleared ``ENABLE``. The test takes the nine memories, runs the march over every word and
bit of each, releases them, and sets ``DONE`` and clears ``BUSY`` once the last read has been compared. The taps are
then cleared as after a core reset. With the function idle the test takes 28,681 ``clk`` cycles from the ``clk_axi``
edge at which the write transfers to the edge at which ``DONE`` is set, and ``STATUS.TAPS_READY``, low from the
start of the test, rises 320 cycles after ``DONE``.

A memory passes when every read of the test returned the expected word. ``FAIL`` bit ``m`` is set at the first
failing read of memory ``m`` and stays set. ``MBIST_FIRST`` holds the first failing read in test order: its memory and
its word address in that memory. Reads of several memories fail in the same cycle only when they share the test's
address, and the lowest memory number is then reported. The test always runs to its end, and ``FAIL`` and
``MBIST_FIRST`` do not change once ``DONE`` is set.

Checking the test logic. ``CHECK`` written as 1 together with ``START`` makes the comparator of memory
``CHECK_MEMORY`` expect the complement of the expected word at every read of word ``CHECK_ADDRESS`` of that memory.
A working test then sets that memory's ``FAIL`` bit and, on fault-free memories, reports that memory and address in
``MBIST_FIRST``. The memories themselves are tested as usual. ``CHECK_MEMORY`` above 8, or an address at or beyond
the size of the memory, checks nothing. The check fields are sampled when the core takes ``START``.

Outcomes. Every case in which a test can meet the function, a register access or a reset:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - ``START`` while ``CTRL.ENABLE`` is set
     - Refused: ``REFUSED`` is set and nothing else changes. ``DONE``, ``FAIL`` and ``MBIST_FIRST`` keep the
       result of the last test.
   * - ``START`` while ``BUSY``
     - Refused: ``REFUSED`` is set, and the running test goes on unchanged with its own check fields.
   * - ``START`` with ``CTRL.ENABLE`` clear while the function is not idle (for example a burst that the FFT
       stalls)
     - Refused, as above.
   * - ``START`` while the core is in reset
     - Kept on the AXI side and taken at the first ``clk`` edge after the core reset ends. The test waits for the
       tap clear after the reset, 320 cycles, and then runs.
   * - ``CTRL.ENABLE`` set while ``BUSY``
     - The register takes the write, but the function stays stopped until ``DONE``, with ``smp_ready`` low. It
       then starts as after a set ``ENABLE``: ``smp_ready`` rises at the edge after ``DONE``, the block waits for
       ``smp_first``, and that symbol has no history. No lane phase and no tap access runs before the taps are
       cleared.
   * - ``CTRL.ENABLE`` cleared while ``BUSY``
     - No effect on the test.
   * - ``TAP_CMD`` while ``BUSY``, or a tap request still waiting when the test starts
     - Kept, with ``TAP_BUSY`` set, and served after the taps are cleared, so a read returns zero and a write writes
       its tap.
   * - ``CNT_CLEAR`` while ``BUSY``
     - The counters are cleared as at any time. The test goes on unchanged.
   * - Writes to other registers while ``BUSY``
     - Taken as usual. They act on the function once the test has ended.
   * - Core reset alone during a test
     - The test stops at the edge at which the reset asserts. ``MBIST_STATUS`` and ``MBIST_FIRST`` read zero, and
       the memories return to the function. The taps are cleared after the reset as after any core reset. The
       contents of the other memories are undefined and are never read before the function writes them. A request
       still pending when the reset asserts, including one whose taking edge is the edge at which the reset asserts,
       is taken after the reset. A request taken before the reset asserts has started its test, which the reset
       stops, so it is not taken again.
   * - AXI reset alone during a test
     - The test goes on and ends as usual, and its result is read after the reset. ``MBIST_CTRL`` returns to zero,
       which does not change the running test. ``CTRL.ENABLE`` is cleared, so the function stays stopped after the
       test.
   * - Both resets during a test
     - As the core reset alone, with the AXI registers at their reset values. A request not yet taken is withdrawn
       by the AXI reset.
   * - ``START`` in the first ``clk_axi`` cycle after a reset ends
     - Taken as at any other time once the write transfers.

After a test the taps read zero, as after a core reset, and no buffer or history word that the test wrote reaches a
burst, an error or a filter phase: the function was stopped and its symbol records cleared before the test took the
memories, and each word is written by the function before it is read. The carrier equalizer uses no memory and
keeps working through a test.

Scan. The test's registers are on the scan chains. In scan shift (``scan_en`` high) no memory is enabled through
either of its ports.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``scan_en``
     - in
     - Shift enable. Held low in functional mode.
   * - ``scan_mode``
     - in
     - Test mode: opens every clock gate and drives each domain's reset from its reset input directly. Held low in
       functional mode.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs.

Electrical assumptions
----------------------

Every input, clocks and resets included, is driven by ``sg13g2_buf_4``, and every output drives 10 fF. Input and
output delays count from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Delay (ns)
   * - ``smp_``
     - west
     - ``clk``
     - 3.65
   * - ``fft_``, ``car_``
     - north
     - ``clk``
     - 4.10
   * - ``dem_``, ``rem_``
     - east
     - ``clk``
     - 4.55
   * - ``axi_``, ``rst_axi_n``
     - south
     - ``clk_axi``
     - 7.30
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``
     - south
     - ``clk``
     - 4.55

In scan shift both clocks run at 25 MHz in phase, and scan inputs and outputs are timed against them.
