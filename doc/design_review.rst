Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives the failing case, its
severity, the fix (or the reason for none) and the test or run that covers it. Bench runs are named by their
``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Correcting only head samples 0 to 119 leaves an echo of 352 samples (tap 319) with its full interference on
       samples 120 to 319.
     - serious
     - All 320 head samples are corrected. Products that are always zero are not issued, and the gradient uses the
       first 90 errors.
     - ``long_echo`` (echo at tap 319, residual over samples 0 to 319); every run checks each corrected sample
       bit-exact against the model.
   * - R2
     - A fixed outside budget of about 24,000 cycles plus 25,640 cycles of lane phases at three lanes exceeds the
       49,536-cycle symbol, so every symbol would leave uncorrected. FFT backpressure was not counted.
     - serious
     - The budget counts from the burst start to the last remodulated sample and is ``49,536`` less the lane phases
       less 344, read from ``CONFIG``. FFT stalls count inside it.
     - ``workload`` (outside loop at exactly the budget, FFT stalls); ``late`` (one cycle past it).
   * - R3
     - A gradient overlapping the remodulated tail makes the single-port history banks collide.
     - serious
     - The gradient starts only after the last remodulated sample.
     - ``workload`` (history checked through every corrected sample).
   * - R4
     - An asynchronous AXI reset clears registers in the middle of a core cycle under core flops that read them.
     - serious
     - Each reset input reaches only its synchronizer, which asserts and releases on its own clock edge. The
       interface document states what each reset does to the other domain.
     - ``reset_core``, ``reset_axi``, ``reset_both`` (each alone in mid-traffic, at both clock phases, both together
       from a random start, first access after release).
   * - R5
     - With 40 um halos the stacked macros leave 190 to 280 um for the lane band, 75 to 85% dense.
     - serious
     - Halos are budgeted, the band wraps both sides of the tap macro, and the south clearance is the strip plus its
       halo.
     - Placement run in ``runs/``: band density and global-route overflow.
   * - R6
     - Choosing ``LANES`` from a cell count was called logic added to reach a size.
     - serious (as reported)
     - Not adopted. ``LANES`` is the requirements' sizing parameter with an accepted range of 3 to 6. Every lane is
       working logic that shortens the lane phases and lengthens the outside budget by the same cycles.
     - Synthesis counts for each ``LANES`` in ``runs/`` and the choice in the specification.
   * - R7
     - Port registers behind a closed clock gate lose the first sample after idle.
     - minor
     - Only the valid and ready registers of each port stay on the free clock. The port data registers sit behind
       their unit's gate, which the valid at the pin opens a cycle ahead of the load.
     - ``idle`` (idle then traffic); idle power script.
   * - R8
     - Coordinates taken from the south-west corner move the north, east and west pins in the reduced outline.
     - minor
     - Macros and north, east and west pins are placed from the north-west corner.
     - Floorplan check in CI, comparing pin shapes of both outlines.
   * - R9
     - Padded lanes in the last group at three and six lanes write error rows and read unstored samples.
     - minor
     - Lanes past sample or tap 319 are masked (zero operand, no write).
     - Lane script at ``LANES`` 3 and 6.
   * - R10
     - The last tap updates have no free tap-memory cycle when the filter starts.
     - minor
     - A fixed gap at each phase change, counted in the 344 cycles.
     - ``workload`` (taps checked against the model).
   * - R11
     - An insertion delay of 2.7 ns has little margin on a 2.5 mm die with gates at the root.
     - minor
     - Clock pins at the middle of the south edge and a designed trunk, measured at the first clock-tree run.
     - Insertion-delay script on every clock-tree run.
   * - R12
     - Idle power nears 15% with the register file clocked while idle.
     - minor
     - The register file is gated on AXI activity, and the sequencer and every port data register are gated too.
       18 registers stay on the free clocks.
     - Idle power script (3.1% of full load on both outlines of release 1.0, after the check was corrected to average
       over its window alone).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing initializes the taps, so the first correction after power-up uses random SRAM contents and can
       saturate the head.
     - serious
     - After each core reset the tap store writes zero to taps 0 to 319 before it serves a tap access or starts a
       filter phase, and sets ``TAPS_READY``.
     - ``reset_core``, ``reset_both`` (taps read as zero after reset; random start).
   * - S2
     - An FFT stall longer than a symbol lets the next-but-one symbol overwrite the slot being burst, which sends a
       symbol mixed from two.
     - serious
     - A symbol that arrives for a slot whose burst is unfinished is dropped whole and counted, and the symbol after
       it has no history.
     - ``realign_drop``.
   * - S3
     - An ``smp_first`` at an unexpected sample leaves the block out of step or burst an old correction over a new
       head.
     - serious
     - An unexpected ``smp_first`` discards the partial symbol, cancels its filter phase and starts a new symbol
       without history, counted in ``CNT_REALIGN``.
     - ``realign_drop``.

Review of release 2.0
---------------------

The power recovery of release 2.0 (specification, section Release 2.0) changes the clocking architecture, so its
plan was reviewed by one reviewer who had no part in it, with the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A ``sg13g2_buf_16`` repeater in a 618 um trunk branch adds about 0.13 ns at the slow corner instead of
       winning delay back, and leaf buffers placed off their node get a repeater that their siblings lack. With the
       inferred gates and deeper leaf trees the latest register reaches about 2.73 ns against the 2.7 ns budget.
     - serious
     - Repeaters dropped (measured at the clock tree: 0.36 mW more and no gain in insertion). Leaf trees keep
       ``sg13g2_buf_8``, and a gate drives at most four registers.
     - ``clock_report`` on both routed outlines; clock tree stage variants in ``runs/power_recovery.rst``.
   * - P2
     - Balancing by the mean leaves the registers behind a gate one gate delay after the free registers of their
       tree, and port registers behind inferred gates can leave the 0.5 ns port skew window.
     - serious
     - Port registers are left out of the inferred gating. The clock report gives earliest and latest register.
     - Sign-off ``clocks`` (port skew at every corner) on both outlines; it failed at 0.609 ns before the fix.
   * - P3
     - ``sg13g2_slgcp_1`` driving eight registers within 120 um exceeds the 150 ps clock pin slew at the typical
       corner (about 35 fF reaches it).
     - serious
     - A gate is copied when it drives more than four registers, besides the 120 um span.
     - Sign-off ``clocks`` slew items; 552 pins failed at 193.6 ps before the fix.
   * - P4
     - A two-state gate simulation that starts with a synchronizer output already low sees no reset edge, and a
       register with an asynchronous reset behind a closed inferred gate keeps its random start value.
     - serious (as reported)
     - None in the design, because an asynchronous reset needs no clock edge in silicon. Not reproduced: the
       sign-off gate simulation, which starts each run from random values, passes on both outlines. Listed in the
       README.
     - Sign-off ``gatesim`` on both outlines.
   * - P5
     - The plan left out the gates' own clock pin power and the copies, which erode the saving.
     - minor
     - Cost column gives the gate count after copying and about 0.5 mW for the gates.
     - Sign-off ``power`` on both outlines; breakdown after in ``runs/power_recovery.rst``.
   * - P6
     - Scan links and paths from free into gated registers need hold repair that the plan did not size.
     - minor
     - Hold buffers before and after are reported.
     - ``runs/power_recovery.rst``, table of cells and clock figures.

Review of release 3.0
---------------------

The compact outline of release 3.0 (specification, section Release 3.0) is a new floorplan, so its plan was reviewed
by one reviewer who had no part in it, with the requirements and the plan alone, before the layout was judged. The
outline, utilization, stack depths, row snapping, memory pin sides and pin edges recomputed as the plan gives them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Padding moves a whole leaf tree, so the registers behind an inferred gate stay one gate delay (0.2 to 0.3
       ns) after the registers that the tree drives directly. Added to release 1.3's 0.32 ns, the skew would be
       0.52 to 0.62 ns, over the 0.40 ns target.
     - serious (as reported)
     - None in the tree. Balancing now measures the registers behind the gates, so the tree's mean includes them,
       and the plan states the gate delay inside each tree. Measured on the compact layout: 0.268 ns between all
       registers, at most 0.114 ns within one leaf tree.
     - ``clock_report`` (by leaf tree and inferred gate) on the routed compact outline, ``runs/compact_outline.rst``.
   * - C2
     - The core's centre, the west node of the H-tree's first level and the spine's second buffer fall on the
       lower buffer pair, and Metal1 to Metal4 are blocked over the memories, so branches of one trunk differ by up
       to 458 um and the trunk is not balanced as the plan states.
     - serious (as reported)
     - The plan states that the legalizer moves those buffers to the top of the band (about 210 um, as it moved
       the base's by 166 um) and that the balancing rounds pad the early trees. The latest register was estimated
       at 2.35 ns and measured at 2.214 ns.
     - ``clock_report`` on the routed compact outline; sign-off ``clocks``.
   * - C3
     - The region table did not add up: the AXI registers were counted in two regions, the channel cannot hold the
       buffer's 81,222 um² of registers in its 21 whole rows, and the west flank left out the lower buffer pair's
       south halo (177,026 um², not 186,139).
     - minor
     - Table corrected, the channel's overflow to its mouth and the carrier corner stated, and the placed cell area
       of each region reported by the floorplan picture's script.
     - ``make doc/floorplan_compact.png`` on each placement, figures in ``runs/compact_outline.rst``.
   * - C4
     - The reset and scan pins east of the tap memory lay 884 um or more from the ``clk_axi`` chain's flops and
       918 um from the reset logic at the clock root.
     - minor
     - Adopted. Every south pin lies west of the tap memory's halo, in the same order, with the clock root beside
       the AXI pins.
     - Floorplan check (no south pin under the tap memory or its halo, clock pins at the root); compared at global
       route in ``runs/compact_outline.rst``.
   * - C5
     - The strip under the tap memory is gone, so horizontal routing in the memory's height drops from about 1,010
       to about 536 tracks, and the traffic moves into the band above the memory.
     - minor
     - None in the floorplan. Global route judged it: no overflow, and the tightest area is 93% of what detailed
       routing can fill, against 112% on the release 2.0 base.
     - Global route report of the compact outline in ``runs/compact_outline.rst``.
   * - C6
     - Spare groups are found again from each unit's registers, so a smaller outline alone does not bound the reach:
       one group in the middle of the 1,589 um channel leaves its west end about 800 um away.
     - minor
     - The plan gives each unit's share of the 32 groups (five along the buffer channel), and the spare check holds
       the 600 um bound.
     - ``spares`` on the compact outline.
   * - C7
     - Derived figures were off: the base's stack needs 1,552.0 um, not 1,547; the carrier corner is 210.24 um
       narrower, not 190; the clock pins were 60 and 84 um west of the tap memory's halo, not 72.
     - minor
     - Corrected. The clock pins moved with C4.
     - None needed.

Review of release 4.0
---------------------

The memory test of release 4.0 (specification, section Release 4.0: memory test) changes the architecture, so its
plan was reviewed by one reviewer who had no part in it, with the requirements and the plan alone, before it was
built. The march was worked fault by fault (the bit-mask element with a short simulation over every bit, both mask
polarities and both backgrounds), the outcome table case by case, and the area, utilization and power recomputed.
March C- with the shared address counter, the test time of 28,672 accesses, the utilization figures and the test
power held. The plan as printed carries every fix marked adopted.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The bit-mask element ``w ~D/E, r D^E, w ~D/O, r ~D`` misses an even mask bit that always enables its bit:
       the second write gives the even bits the value that they already hold.
     - serious
     - Adopted. The second masked write writes ``D ^ O``, the complement of the stored word, so each masked write
       would change every bit it wrongly enabled.
     - Fault testbench: bit-mask faults of both polarities on an even and an odd bit, in one memory of each size.
   * - B2
     - With the test's clock gate closed in reset, a random start state could leave the stages' select high and the
       memories on the test port through a core reset.
     - serious
     - Adopted. ``u_test_gate`` is open while the core reset is asserted, as the unit gates are, and every test
       register is cleared by it.
     - ``reset_both`` from a random start; the four-state start-up check.
   * - B3
     - A ``START`` pulse whose two ``clk`` edges fall inside a core reset is lost, while the AXI side answered OKAY,
       and software polling ``DONE`` waits for ever.
     - serious
     - Adopted. ``START`` is a request kept on the AXI side until the core takes it, as a tap request is kept.
     - Testbench case: ``START`` written while the core is in reset, taken after the reset ends.
   * - B4
     - A test started while a burst is stalled by ``fft_ready`` waits for ever with ``BUSY`` set.
     - serious
     - Adopted. The core refuses ``START`` unless the function is idle, and the wait after it is bounded by one
       gradient phase or tap access.
     - Testbench case: ``START`` during a stalled burst is refused.
   * - B5
     - Multiplexers on the functional port put about 10,000 um² more into the buffer channel, taking it from 54% to
       about 70%, above the placer's target density.
     - serious
     - Adopted with B6: the test uses the macros' test port, and the channel is expected at 60%.
     - Region densities at placement (``make doc/floorplan_memory_test.png``), ``runs/memory_test.rst``.
   * - B6
     - The port decision charged the test port per pin for hold repair (1,900 cells) and the functional port per
       net (200); repaired per net both need about the same, and the multiplexers then cost 18,000 um² more.
     - serious
     - Adopted. The decision was argued again with the same repair method for both ports, and the test port chosen.
     - Hold cells by class before and after, ``runs/memory_test.rst``.
   * - B7
     - ``DONE`` came at the release of the memories, before the last read was compared, so the last read was never
       recorded and the count was not given edge by edge.
     - minor
     - Adopted. ``DONE`` is set with the last fail bits, and the timeline is given edge by edge.
     - Testbench: ``FAIL`` and ``MBIST_FIRST`` stable from ``DONE`` on; ``FIGURE memory_test_cycles``.
   * - B8
     - A tap clear ending 320 cycles after the release would write in the cycle after ``A_BIST_EN`` falls.
     - minor
     - Adopted. The clear starts at ``DONE``, two cycles after ``A_BIST_EN`` falls.
     - The memory port rule's assertion in every run.
   * - B9
     - The interface's ``smp_ready`` row, the tap access wait and a tap request waiting at ``START`` did not allow
       for a test.
     - minor
     - Adopted. The rows are amended, with the edge at which ``smp_ready`` rises after a test.
     - Testbench cases ``ENABLE`` set while busy and ``TAP_CMD`` while busy.
   * - B10
     - The IR drop estimate scaled the full-load figure by total power, but the test puts 44 mW into the buffer
       memories in one quarter of the die, about 45 times their full-load draw: up to about 1.6% there.
     - minor
     - Adopted. The estimate is given by region, and the record computes the drop from the test run's activity.
     - Test power and static drop per rail in ``runs/memory_test.rst``.
   * - B11
     - The wrapper's assertion would fire in scan, where the registers hold chain data.
     - minor
     - Adopted. The assertion is off in scan mode, and the scan shift simulation checks both enables of every
       memory instead.
     - ``scan_shift`` on the final netlist.
   * - B12
     - The plan named no run of the memory test on the final netlist and no mutants or coverage over the new
       modules.
     - minor
     - Adopted. The verification section names both.
     - Sign-off ``gatesim``, ``mutants`` and ``coverage``; the fault testbench on the final netlist.
