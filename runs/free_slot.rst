Slot choice (release 4.1)
=========================

Release 4.0 dropped a symbol that arrived while one slot of the symbol buffer was free. The FFT held the burst of
symbol 1 in slot 0, symbol 2 filled slot 1 and waited, and a cleared ``ENABLE`` discarded symbol 2. The flush branch
of the symbol buffer's framing freed slot 1 but left ``fill_slot`` at slot 0, where the last complete symbol had put
it, so the next ``smp_first`` met ``occupied[fill_slot]`` and counted a drop with slot 1 free. An AXI reset that
clears ``ENABLE`` does the same. The mend moves ``fill_slot`` to the other slot during the flush when a burst holds
the slot that it names and the other is free (``eco/free_slot/rtl.patch``). The specification, section Release 4.1,
gives the method, and every run below used eight threads.

Test
----

The patched model writes two new runs, ``free_slot_enable`` and ``free_slot_reset_axi``, which the patched bench
runs after ``realign_drop`` in the same line. Both failed on release 4.0's RTL in the four-state simulator and in
Verilator, with the counters read after symbol 3 and the next burst:

.. code-block:: text

   ERROR at 116372.1 ns, clk edge 12768: register 20 reads 00000002, expected 00000003 (mask ffffffff)
   ERROR at 116536.2 ns, clk edge 12786: register 2c reads 00000001, expected 00000000 (mask ffffffff)
   ERROR at 200348.5 ns, clk edge 21982: burst 1 sample 0: got 1be 02e first 1, expected 11b d45
   BENCH FAIL: stopped after 10 errors

On the mended RTL both pass, and so do the other eleven lines. The ``realign_drop`` line takes about 0.5 s more in
Verilator. The run sends samples at one a clk cycle and holds the FFT from the burst start, so the FFT takes one or
two samples before it stalls. The bench has no check that symbol 1's burst is still held when symbol 3 starts; the
drop counted on release 4.0 shows that it is. ``realign_drop`` alone passes on release 4.0, so the bench had missed
the fault.

Run 1: a new layout, with ``ID`` raised
---------------------------------------

The first build laid the mended RTL out anew with release 4.0's flow, with ``ID`` raised to 0x45510005 as well. The
flow stopped before detailed routing:

.. code-block:: text

   Error: global_route.tcl, 36 setup -0.694 ns and hold 0.098 ns are too far off to route in detail

   Startpoint: u_core_reset.second_stage$_DFF_P_
   Endpoint: u_carrier_eq.dem_first$_DFFE_PP0P_ (recovery check against rising-edge clock clk)
      2.283    4.491 ^ load_slew9567/X (sg13g2_buf_2)

The core reset reached the carrier equalizer's port registers through about 40 repair buffers, one stage of which
(at x = 17 um) drove a wire up the west edge of the lower buffer pair. Placement had left the path 3.05 ns of slack;
global routing took the wire round the crowded west mouth of the buffer channel, and the repair at global route
does not act on recovery checks. The change asks for the slot choice and nothing else, so ``ID`` was left at
0x45510004 and the run was not pursued. The weakness of the reset path stays listed.

Run 2: a new layout of the mended RTL
-------------------------------------

Without the ``ID`` change the same flow reached the final layout with setup +0.676 ns and hold +0.109 ns in its own
report. Sign-off, in a run with ``--record``, failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 140 s
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer9847/Y 606.7 fF (at most 300),
                load_slew12715/X 618.2 fF (at most 600)
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 22.143 (at most 21.87)
   SIGNOFF FAIL echo_eq-compact-4.1 (not signed off): 28 passed; failed: electrical, goals

The two nets are an address bit of buffer memory 2, whose register the placer put 550 um south of the memory's
pins, and a write mask bit; both run up the west edge. The flow's own report after the ECO stage listed the first
one, but the ECO round acts on setup and hold alone. A trial of the ECO round that also repairs the nets over a slew
or capacitance limit, with the slow corner's capacitance scaled by 1.12 as sign-off reads it, found three nets on
this layout and cleared them (3 cells resized, 1 buffer). That repair is kept for release 4.1's ECO round
(``flow/echo_eq/release4_1.tcl``); releases up to 4.0 keep the round as it was.

The power is the larger miss. The breakdown of the workload window (``make power_breakdown``) against release 4.0's
final layout, both on this machine:

.. list-table:: Workload window, typical corner, extracted wires (mW)
   :header-rows: 1

   * - Class
     - 4.0
     - run 2
   * - Leaf trees
     - 5.196
     - 5.506
   * - Hold, repair and port buffers
     - 1.725
     - 1.897
   * - Combinational logic
     - 4.376
     - 4.329
   * - Trunks below the unit gates
     - 1.225
     - 1.192
   * - Memories
     - 3.879
     - 3.878
   * - Total
     - 24.000
     - 24.381

The leaf trees took 62 more buffers (589 of ``buf_8`` against 510), and the ECO round added 424 hold buffers to
repair 20 endpoints to its margin of 0.05 ns; the wire grew from 2.93 to 3.05 m. The RTL change adds 19 gates, so
all of this is the spread of a new placement, and release 4.0's power lies only 0.02 mW under the goal. A new layout
therefore cannot be expected to meet the goal again, and release 4.1 was made as an ECO on release 4.0's layout
instead.

Run 3: ECO on release 4.0's layout
----------------------------------

``scripts/eco_cones.py`` came from release 1.1, whose layout had no inferred clock gates, spares or scan-joined test
enables. On release 4.0 it first stopped on the inferred gates' names (``clockgate$_6``, a name with ``$`` that the
reader did not take), then on the spare flip-flops as removed registers, then reported 254 changed inputs, 253 of
them the gates' test enables, which the scan step joins to ``scan_mode``. The script now leaves out clock pins (from
the Liberty files), the test enables of the clock gates, the layout's copies of inferred gates and the spare cells;
equivalence of the final netlist with the RTL covers them. It then found one changed register input:

.. code-block:: text

   eco_cones: 0 registers added, 1 register inputs rebuilt, 19 gates added
   cells removed: 1
     _66398_
   nets routed again: 42

The ECO round found no net over a slew or capacitance limit at the 1.12 scale and hold at 0.058 ns, above its
margin, so it did not run. Setup is +0.764 ns and hold +0.058 ns in the flow's report, as on release 4.0, and
``make equivalence_final`` proved the final netlist equal to the release 4.1 RTL in 33 s.

Release 1.1 after the script's change. On release 1.0's final netlist of the base outline, rebuilt on this machine,
and the synthesized release 1.1 RTL, the script before and after the change wrote the same edits and report, byte
for byte (37 registers added, 26 register inputs rebuilt, 370 gates added), so release 1.1 builds as before.

Sign-off
--------

The sign-off configuration is new, so its record row was written first by a run with ``--record`` on the working
build of d40af8a (SIGNOFF PASS, 31 checks). With the row committed, ``make signoff`` in a fresh clone of c893b19 with
an empty build folder rebuilt release 4.0's layout and the ECO on it, with final DEFs and netlists equal to the
working build's byte for byte, and gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 1163 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS echo_eq-compact-4.1: 32 passed; not applicable: levels, faults

Every project check passed (``compact: 18 passed, 0 failed``), in 44 minutes on eight threads
(``runs/excerpts/make_signoff_c893b19.txt``). The utilization check reads release 4.0's placed layout, since the ECO
places nothing anew; a first run of it on the final layout (65.19%) was judged against the placement target and
failed. ``signoff run --release`` on the clean clone's layout gave SIGNOFF PASS with 32 checks in 26 minutes
(``runs/excerpts/release_4_1_c893b19.txt``). CI at 448f7c7 in a fresh clone with an empty ``HOME`` passed 13 of 13
steps in 6 min 42 s. The stricter antenna deck with every ratio limit at 99% found no marker on release 4.1's GDS.

.. list-table:: Release 4.0 and release 4.1, final layouts
   :header-rows: 1

   * - Figure
     - 4.0
     - 4.1
   * - Cells at synthesis (sign-off ``size`` figure)
     - 40,498
     - 40,519
   * - Cells added, removed, moved by the ECO
     - none
     - 19, 1, 0
   * - Full-load power (goal 21.87 mW)
     - 21.85 mW
     - 21.851 mW
   * - Setup and hold slack
     - +0.760 / +0.040 ns
     - +0.760 / +0.040 ns
   * - Insertion and skew, slow corner
     - 2.255 / 0.309 ns
     - 2.256 / 0.310 ns
   * - Routed wire
     - 2.932 m
     - 2.935 m
   * - Hold cells
     - 2,045
     - 2,045
   * - Setup of ``fft_ready`` in the slow model, smallest slew and load
     - 0.345 ns
     - 1.900 ns

Not checked here: the floorplan check judges a placed database, which the ECO does not rebuild, so release 4.1
leaves it out as releases 1.1 to 1.3 did, and CI runs it on release 4.0.
