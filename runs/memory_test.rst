Memory test (release 4.0)
=========================

Release 4.0 adds the memory built-in self-test of the nine SRAMs to release 1.3's RTL and lays it out in release
3.0's compact outline, 2,284.80 by 1,523.34 um, with release 3.0's pin placement file (specification, section
Release 4.0: memory test). The plan was reviewed before it was built (design review, section Review of release 4.0),
and its twelve findings changed the march's bit-mask element, the memory port, the start request, the refusal and
the timeline. Every run below uses the whole flow on eight threads.

Derivation
----------

Test time. Two backgrounds of 14 operations a word over 1,024 words give 28,672 access cycles. The controller takes
the request one edge after the write, raises its select after two idle cycles, and the stages copy it one edge later;
the first access follows one cycle after ``A_BIST_EN`` rises. The last read's mismatch reaches the controller five
edges after its command, and ``DONE`` is set at the edge after, so the test takes 28,672 + 9 = 28,681 cycles from the
edge at which the write transfers.

Cells and area. The first plan put a multiplexer on each functional memory input, about 1,000 cells and 18,000 um²,
and estimated the test at 2,600 cells and 47,000 um². The review (rows B5 and B6) showed that the multiplexers would
fill the buffer channel past the placer's density and that the test port needs no more hold repair, so the plan
moved to the test port and about 1,600 cells and 29,000 um². Synthesis gives 40,507 cells against 38,975 for release
3.0, 1,532 more.

Area by region, hold and power are estimated in the specification: the buffer channel at 60%, about 400 hold cells
on the test's nets, a test at about 60 mW with a static drop of up to 1.6% at the buffer memories.

Run 1: multiplexers on the functional port
------------------------------------------

The first RTL, written to the first plan, drove the functional port through a multiplexer in each wrapper (41,620
cells). It was laid out only to try the flow. Placement put the buffer channel at 62.2% and the whole core at 63.6%.
The flow stopped before detailed routing:

.. code-block:: text

   Error: global_route.tcl, 36 setup -1.920 ns and hold 0.061 ns are too far off to route in detail

   Startpoint: u_test_buffer.mask_even_out$_DFF_PP0_
   Endpoint: buffer_macros[2].u_buffer.u_macro
      0.844    0.844 ^ u_test_buffer.mask_even_out$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      1.060    1.905 v _36783_/Y (sg13g2_nand2b_1)
      ...
      1.695    7.574 ^ buffer_macros[2].u_buffer.u_macro/A_BM[6] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     -3.186    5.654   library setup time
     -1.920   slack (VIOLATED)

The buffer stage's mask bit reached 128 multiplexers along 1,600 um of the channel through a chain of repair
inverters, and the slow edge at the memory pin raised the memory's setup time to 3.2 ns. The run confirmed rows B5
and B6, and the RTL moved to the memories' test port. The first layout also placed the history banks' comparators
next to the controller rather than at their banks, so each port's registers are now fixed at its memory's pin edge,
as the stages are at their groups.

Run 2: the test port
--------------------

The RTL of the revised plan (40,507 cells) placed at 63.26% with the spares, and the flow reached the final layout
with setup met by 0.772 ns and hold by 0.117 ns. Its report named one violation of the kit's fanout limit:

.. code-block:: text

   Pin                                   Limit Fanout  Slack
   clk                                       8      9     -1 (VIOLATED)

``u_test_gate`` is the ninth load of the ``clk`` port, beside the seven unit gates and the buffer of the free
registers. The clock tree now feeds a port with more loads than the limit through two root buffers beside the gates,
so that every trunk of that clock starts one buffer later and the trunks stay alike. Release 3.0 has eight loads on
``clk``, builds no root buffer and rebuilds byte for byte.

Run 3: root buffers
-------------------

The layout met setup by 0.764 ns and hold by 0.058 ns in the flow's own report, with no fanout, slew or
capacitance violation of the design's cells. Global route left no overflow but a tighter spot than release 3.0:

.. code-block:: text

   [INFO GRT-9010] 1152 gcell edges exceed the adjusted capacity by 3001 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (0.0, 1036.8) (28.8, 1065.6) um: 136% of what detailed routing can fill; 0.6% of the die is above 100%.

The spot is the west end of the lower buffer pair's pin edge, where the ``smp_`` pins enter and the first buffer
memory's functional and test pins meet. Detailed routing ended with no violation. The placer moved some of the
symbol buffer's write mask registers out of the channel into the west flank, about 430 um from their memory pins,
which costs no timing (their paths to the memory have more than 6 ns of slack) but puts the farthest register 593.8
um from a spare flip-flop, against 354.1 um on release 3.0 and the bound of 600 um.

Test logic by region, from the placed layout's named cells (``make doc/floorplan_memory_test.png``; synthesis names
the test's registers and some gates after their module, the rest of its gates not):

.. code-block:: text

   region                       area um2  cells um2  density   test um2
   buffer channel                 130361      75005    57.5%       3429
   lane band                      736274     414879    56.3%      14581
   memory test controller                      9437
   memory test stages                          3429
   memory test ports                           5144

The buffer channel stands at 57.5% against 53.0% on release 3.0 and the plan's 60%.

Hold cells by class, from ``scripts/hold_by_tree.py`` on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 3.0
     - Release 4.0
   * - Memory functional inputs
     - 1,885.5
     - 1,701.5
   * - Memory test inputs
     - none
     - 41.5
   * - Register data and scan inputs
     - 331.5
     - 239.0
   * - Reaching no register or memory input
     - 136
     - 63
   * - All
     - 2,353
     - 2,045

The plan expected about 400 cells on the test's inputs and about 2,750 in all. The test's nets needed 41.5, because
they fan out to 32 or 64 memory pins through buffer trees whose delay covers most of the memories' hold time, and
the functional inputs needed fewer than on release 3.0 with the new placement. The estimate was too high by about a
factor of ten on the test's nets.

Test power. ``make test_power`` runs the memory test alone on the final netlist and takes its activity from the
START write to ``DONE``:

.. code-block:: text

   test_power: PASS, 64.993 mW (47.747 mW in the memories), static drop 0.350% on VDD and 0.350% on VSS (limit 3% per rail, typical corner, test=memory_pass, 5071.000 to 266484.000 ns)

The plan estimated about 60 mW and a drop of up to 1.6% at the buffer memories. The check was seen to fail on a bad
input: the same report with a drop of 3.5% per rail gives ``test_power: FAIL``. The scan shift check with both memory
enables was seen to fail on release 3.0's netlist, whose memories are enabled during shift (839 shift edges).

Checks outside the sign-off command
-----------------------------------

The stricter antenna deck with every ratio limit at 99% (``make antenna_strict ANTENNA_SCALE=0.99``) found no
marker in 31 rules on the layout of run 3, in 27 minutes on one core. The fault testbench passed 65 of 65 cases
(64 cases of 68 faults and a fault-free run) on the RTL and on the final netlist, and its check on a wrong
expectation fails as it must:

.. code-block:: text

   memory_faults_fault: PASS, caught case 0: FAIL 001 MBIST_FIRST 80000000, expected 001 80000001: FAIL
   memory_port_rule: PASS, the rule kept passes and 7 of 7 breaches fire

.. list-table:: Injected faults by kind (68 faults in 64 cases), and where the model finds each first
   :header-rows: 1

   * - Kind
     - Faults
     - Found first in
   * - Stuck-at 1, every memory
     - 12
     - ``D0`` M1
   * - Stuck-at 0, every memory
     - 11
     - ``D0`` M2
   * - Transition, no rise and no fall
     - 3 and 5
     - ``D0`` M2 and M3
   * - Coupling between two words (inversion, idempotent, state)
     - 15
     - ``D0`` M1, M2, M3 or M5
   * - Coupling between two bits of one word (state)
     - 1
     - ``D1`` M1
   * - Address decoder, to another word or to no word
     - 6 and 3
     - ``D0`` M1 and M2
   * - Bit mask always enabled, on an even and an odd bit
     - 6
     - ``D0`` M6
   * - Bit mask never enabled
     - 6
     - ``D0`` M2

Each case's expected ``FAIL`` bits and first failing read come from the reference model
(``tests/cases/memory_faults/faults.hex``, written by ``make eco_cases RELEASE=4.0``), which marks for every fault the
element in which it is first found.

Release 3.0 after release 4.0's flow changes. A fresh clone of 5e23fb9 ran ``make final VARIANT=compact
RELEASE=3.0`` with an empty build folder in 1 min 25 s, and its final DEF and netlist are byte-equal to those of the
signed-off release 3.0 (5fb6ffc). The changes to the global placement and clock tree scripts act only where a release
has test stages or a clock port with more loads than the fanout limit.

CI at b6a6d58 in a fresh clone with an empty ``HOME`` passed 13 of 13 steps in 10 min 4 s, the release 4.0 bench with
coverage and mutants taking about 4 minutes of it.

Sign-off
--------

``make signoff`` in a fresh clone of c35f5b0 with an empty build folder laid out release 4.0 with the same final
DEF and netlist as run 3, byte for byte, and the sign-off command passed 30 checks but failed ``record``, because
``runs/signoff.csv`` had no row for the new configuration yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for echo_eq-compact-4.0: run once with --record, and commit it
   SIGNOFF FAIL echo_eq-compact-4.0 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The row was written by a run with ``--record`` on the working build's layout, which has the same DEF and netlist.
A first try to write it in the ``--release`` run stopped at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``).

With the row committed (faebabb), ``make signoff`` in another fresh clone with an empty build folder rebuilt the same
layout and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1889 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS echo_eq-compact-4.0: 31 passed; not applicable: frozen, levels, faults

Every project check passed (``compact: 19 passed, 0 failed``), among them ``memory_faults`` with 65 cases on the RTL
and on the final netlist, ``test_power``, ``survivors`` (8 caught, 2 proved), ``drop_in`` and the pin check, in 71
minutes in all on eight threads (``runs/excerpts/make_signoff_faebabb.txt``). The final DEF and netlist equal those of
the working build byte for byte.

``signoff run --release`` on the working build at faebabb, with the same DEF and netlist, gave SIGNOFF PASS with 31
checks in 30 minutes (``runs/excerpts/release_4_0_faebabb.txt``).

Full-load power. The sign-off ``power`` figure is 21.85 mW against 21.518 mW on release 3.0 and the goal of 21.87 mW.
The breakdown of the workload window (``make power_breakdown``) puts the memories at 3.879 mW against 3.696 mW, and
the standard cells at 20.117 against 20.051 mW. Each memory's ``A_BIST_CLK`` runs with its ``A_CLK``, and with the
test idle the test port's write enable is high, a state that the memories' models charge at about 0.5 pJ an edge.
Driving the test port's write and read enables low while the test is idle would take that off; it was not changed
in this release.

.. list-table:: Release 3.0 and release 4.0, final layouts
   :header-rows: 1

   * - Figure
     - 3.0
     - 4.0
   * - Cells at synthesis (sign-off ``size`` figure)
     - 38,975
     - 40,498
   * - Standard cells at placement, spares apart (um²)
     - 689,568
     - 730,350
   * - Utilization at placement, with the spares (without)
     - 62.06% (61.68%)
     - 63.26% (62.88%)
   * - Utilization of the final layout
     - 64.02%
     - 65.19%
   * - Repair buffers of the timing-driven global placement
     - 5,463
     - 6,484
   * - Hold cells
     - 2,353
     - 2,045
   * - Clock tree buffers and gates
     - 1,580
     - 1,812
   * - Register clock pins, memory clock pins
     - 5,136, 9
     - 5,537, 18
   * - Insertion to the latest register, skew, slow corner
     - 2.214 ns, 0.268 ns
     - 2.255 ns, 0.309 ns
   * - Setup and hold slack (sign-off)
     - +0.608 ns, +0.077 ns
     - +0.760 ns, +0.040 ns
   * - Static IR drop, worst rail (sign-off)
     - 0.036%
     - 0.048% (VSS)
   * - Full-load power (sign-off)
     - 21.518 mW
     - 21.85 mW
   * - Idle, share of full load (standard cells)
     - 3.0% (0.598 of 20.051 mW)
     - 3.0% (0.604 of 20.117 mW)
   * - Memory test: power and static drop per rail, typical corner
     - no test
     - 64.99 mW, 0.350% on VDD and on VSS
   * - Routed wire
     - 2.685 m
     - 2.932 m
