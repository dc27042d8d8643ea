Compact outline (release 3.0)
=============================

Release 3.0 lays release 2.0's netlist out in an outline of 2,284.80 by 1,523.34 um (4,712 sites by 397 rows), sized
for 62% utilization at placement with the spare cells (specification, section Release 3.0). The plan was reviewed
before the first placement (design review, section Review of release 3.0). Every run below starts from the same
synthesized netlist as release 2.0 (38,975 cells) and runs the whole flow on eight threads.

Derivation
----------

Release 2.0's base placement holds 690,542 um² of standard cells, 12,831 um² of spares and 1,403,841 um² of
memories. At 62% these need 3,398,732 um² of core, and 4,712 by 397 sites gives 3,394,133 um² (62.08%) in a die of
3,480,528 um², under the goal of 3,500,000 um². The base's stack below the north edge needs 1,552 um of core against
1,500.66 um, so the gap above the banks, which no pins face, was closed from a 40 um halo to the 20 um macro gap,
and the tap memory was stood on the core's south edge, where it needs no south halo. The floorplan picture
(``make doc/floorplan_compact.png``) draws the result.

Run 1: the floorplan as first planned
-------------------------------------

The clock pins sat 60 and 84 um west of the tap memory's halo, and ``rst_n`` and the scan pins east of it. Global
placement ended at an overflow of 0.099 with 2,110,185 um of wire, and the placed design met setup by 0.701 ns with
ideal clocks. Global route left no overflow:

.. code-block:: text

   [INFO GRT-9010] 375 gcell edges exceed the adjusted capacity by 1055 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (0.0, 748.8) (28.8, 777.6) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.

The tightest area lay at the west edge below the lower buffer pair. The balancing rounds left the leaf trees' register means
between 2.062 and 2.194 ns. Detailed routing ended with no violation, the routed database met setup by 0.874 ns and
hold by 0.068 ns, so no ECO round ran. The clock report read 2.135 ns to the latest register and 0.346 ns of skew.

Sign-off failed on one item:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 221 s
           fail slow_1p08V_125C: 1 of 48090 loaded nets have no or partial parasitics (unrouted or open?): lanes\[0\].u_lane.product_first
   SIGNOFF FAIL echo_eq-compact-3.0 (not signed off): 29 passed; failed: parasitics; not applicable: frozen, levels, faults, record

The net's route hops from Metal3 up to Metal5 and back over 114 um, the shape of the metal bridges that the antenna
pass after detailed routing had put on 12 nets. Its extracted network fell into two parts, one pin with its own stub
apart from the rest, though DRC and LVS passed on the GDS.
The full-load power read 21.155 mW, setup 0.770 ns and hold 0.057 ns.

Fixes that followed. The review's row C4 moved every south pin west of the tap memory, the last one 20 um from its
halo, so that the reset and scan pins sit beside the clock root and the ``clk_axi`` chain. The antenna pass after
detailed routing repairs with diodes alone.

Run 2: south pins west of the tap memory
----------------------------------------

Global route improved on both counts:

.. code-block:: text

   [INFO GRT-9010] 96 gcell edges exceed the adjusted capacity by 147 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1972.8, 1396.8) (2001.6, 1425.6) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.

The congestion report lists 87 gcells over their adjusted capacity, none of them in the band above the tap memory,
against 442 on the release 2.0 base, 14 of them above its tap memory. The tightest area is now in the carrier corner
under the ``car_`` pins. The root moved 175 um west, so the balancing rounds ended between 2.181 and 2.305 ns.
The routed database met setup by 0.674 ns and hold by 0.043 ns. Hold was under the ECO round's 0.05 ns margin, so
one round repaired it, routed 24 nets again and left setup at 0.673 ns and hold at 0.106 ns.

After detailed routing the antenna pass found 22 nets above 90% of a limit and inserted 5 diodes, after which the pass counted no net above the margin, then routed again with no violation and no
antenna fault. Sign-off's parasitics check alone (``--only parasitics``) passed, and then the whole command:

.. code-block:: text

   figures: bench_symbol_cycles=49536 ... die_area_um2=3.4805e+06 core_area_um2=3.3941e+06 cell_area_um2=7.6913e+05 wire_length_um=2.6848e+06 power_mw=21.518 period_ns=9.1145 setup_slack_ns=0.60802 hold_slack_ns=0.077308 ...
   SIGNOFF PASS echo_eq-compact-3.0: 30 passed; not applicable: frozen, levels, faults, record

Every project check passed on this layout (``check``, ``clock_report``, ``equivalence_final``, ``scan_shift``,
``startup_x``, ``latency``, ``survivors``, ``utilization``, ``idle_power``, ``handoff_sdc``, ``compare_models``,
``spares``, ``spares_faults``, ``clear_edges_fault`` and ``pins``), and the stricter antenna deck found no marker.
The same deck with its limits at 99% did:

.. code-block:: text

   Ant.b_Metal3         199.83 at (1058.035, 1159.660) hold11512 (sg13g2_dlygate4sd2_1) pin A, net u_sample_buffer.buffer_wmask[85]
   FAIL  build/antenna099/echo_eq_compact.lyrdb: 2 markers

The router's own checker reads the same net at 199.83 of 200 on Metal3. The hold cell and its net came from the
ECO round, which routes its nets again after the antenna pass. A rebuild of run 2's layout that stopped before sign-off
showed the diodes-only pass to be no cure there: it found 18 nets above the margin after the ECO round and inserted no
diode for any of them, with no message why.

Fix that followed. The antenna pass runs once more after the ECO round, on the whole layout, with bridges as well as
diodes. A probe of that pass on run 2's ECO database bridged all 18 nets, and sign-off's parasitics check alone passed
on the result.

Run 3: antenna margin after the ECO round
-----------------------------------------

Up to the ECO round the layout is run 2's. The pass after it found 18 nets above 90% of a limit and bridged each,
the router then ended with no violation, and extraction and timing were unchanged (setup 0.673 ns, hold 0.106 ns).
The final DEF and netlist of a second build of this stage sequence in another folder were equal byte for byte.
The sign-off figures are those of run 2 to the last digit (``power_mw=21.518``, ``setup_slack_ns=0.60802``,
``hold_slack_ns=0.077308``, IR drop 0.036%), and the command passed again:

.. code-block:: text

   SIGNOFF PASS echo_eq-compact-3.0: 30 passed; not applicable: frozen, levels, faults, record

The stricter antenna deck, at its limits and at 99% of them, found no marker:

.. code-block:: text

   PASS  build/antenna/echo_eq_compact.lyrdb: no markers in 31 rules
   PASS  build/antenna099/echo_eq_compact.lyrdb: no markers in 31 rules

This layout is release 3.0.

Regions
-------

The floorplan picture's script reports the placed cell area of each region of the plan (run 2, placement):

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um²)
     - Cells placed (um²)
     - Density
     - Planned
   * - buffer channel
     - 130,361
     - 69,149
     - 53.0%
     - 54%
   * - channel mouth
     - 3,281
     - 513
     - 15.7%
     -
   * - carrier equalizer corner
     - 480,457
     - 172,036
     - 35.8%
     - 36%
   * - lane band
     - 736,274
     - 400,384
     - 54.4%
     - 57%
   * - west flank
     - 177,026
     - 10,014
     - 5.7%
     - 1%
   * - east flank
     - 189,825
     - 50,304
     - 26.5%
     - 19%

The band holds less than planned and both flanks more: lane 1 fills the south-east corner, and the AXI registers and
the sequencer the south-west corner beside the ``axi_`` pins (``doc/placement_compact.png``).

Clock tree
----------

.. code-block:: text

   clock    registers      min     mean      max     skew nominal_max memories_mean
   clk           4976    1.946    2.062    2.190    0.244      2.086         1.34
   clk_axi        160    2.111    2.184    2.214    0.103      2.109            -
   both          5136    1.946    2.066    2.214    0.268

The skew between registers is 0.268 ns at the slow corner, inside the 0.40 ns that the plan aimed at, against
0.780 ns on the release 2.0 base. The clock report now gives each leaf tree and inferred gate. Within one leaf tree
the registers spread by at most 0.114 ns (``tap_leaf_001``, 517 registers), so the inferred gates' delay stays
inside the trees.

The same report on the release 2.0 base traces its 0.780 ns. Its earliest registers sit in the smallest leaf trees
(one to six registers on ``sequencer_leaf_100``, ``carrier_leaf_110`` and the free-running leaves, 1.46 to 1.72 ns),
its latest in the largest (``sequencer_leaf_000`` to 2.240 ns, ``lane_leaf_100`` to 2.190 ns). Release 2.0's rounds
measured each tree at the direct loads of its leaf net. Those are the registers themselves on a small tree but the
next buffer level on a large one, so the large trees were judged up to two buffer levels and a gate too early and the
small ones were padded to a target that lay that much before the real latest register. Measured at the registers,
the rounds on the compact outline pad the small trees up to the large ones.

.. list-table:: Earliest and latest leaf trees and the hold cells that feed their registers
   :header-rows: 1

   * - Layout
     - Leaf tree
     - Registers
     - Mean arrival (ns)
     - Hold cells
   * - 2.0 base
     - ``sequencer_leaf_100``, ``carrier_leaf_110``, two free-running leaves
     - 1 to 3 each
     - 1.46 to 1.54
     - 0
   * - 2.0 base
     - ``lane_leaf_100``
     - 777
     - 2.138
     - 46
   * - 2.0 base
     - ``sequencer_leaf_000``
     - 182
     - 2.202
     - 26
   * - 3.0 compact
     - ``carrier_port_leaf_111``
     - 131
     - 1.993
     - 20
   * - 3.0 compact
     - ``history_leaf_000``
     - 136
     - 2.152
     - 33
   * - 3.0 compact
     - ``axi_leaf_000``
     - 144
     - 2.187
     - 35

Hold repair grew on the latest trees: the hold cells that feed
registers rose from 214 to 332, most on the ``axi``, ``history``, ``sequencer`` and ``tap`` trees. The larger part
of hold repair feeds the memories' inputs, which are clocked 0.73 ns ahead of the registers: 1,886 of the 2,353 hold
cells, against 1,694 of 1,914 on the release 2.0 base. ``scripts/hold_by_tree.py`` gives the table for a routed
DEF.

Antennas
--------

Release 2.0 had no repair after detailed routing, and the stricter antenna deck at 99% found three nets within 1% of
the Ant.b limit. The compact flow repairs every net above 90% of a limit after detailed routing with diodes, and
again after the ECO round with diodes or bridges (``flow/antenna_margin.tcl``). Run 1 bridged after detailed routing
and lost one net to sign-off's extraction, run 2 used diodes alone and left one net of the ECO round at 99.9%, and
run 3 passes both the deck and the 99% probe (``make antenna_strict``, ``make antenna_strict ANTENNA_SCALE=0.99``).
The diode-only pass inserts few diodes: 5 for 22 nets after detailed routing and none for 18 after the ECO round, so
most of the margin comes from the bridges after the ECO round.

Cells by class
--------------

``scripts/cell_classes.py`` classes every cell of the final layouts by the name that the flow gave it:

.. code-block:: text

   class                                            base-2.0            compact-3.0
                                         cells           um2    cells           um2
   logic                                 37021        638075    37006        638068
   repair at global placement             5450         37250     5463         37251
   repair, remapped gates                  168          1588      170          1635
   repair, fanout                          849          6280      760          5561
   repair, slew                            174          1889      153          1638
   repair, capacitance                       9            65       19           151
   antenna diodes                            0             0        5            27
   spares                                  800         12831      800         12831
   hold                                   1914         27133     2353         30219
   port buffers                            276          2448      277          3023
   clock tree and gates                   1590         38280     1580         38727
   all but fill                          48251        765838    48586        769131

The repair buffers that release 2.0's power breakdown counts (6,351, 1.70 mW) are mostly of the first class. Most (5,450 on the base, 5,463 on the
compact outline) are inserted by the timing-driven global placement, whose repair of the estimated wires mends slew,
capacitance and fanout before the cells are spread (``GPL-0107``, 40,978 um², 6.4% of the cell area, on the compact
outline). A probe that ran the placement stage's steps one by one on the compact database found 6,201 of them after
global placement and scan stitching, 5,910 after the placement stage's own electrical repair, which removed some and
added 514 for fanout, 107 for slew and 11 for capacitance, and 5,380 after its timing repair, which removed 1,365
buffers and inserted 560 (``RSZ-0059``, ``RSZ-0040``). The later stages add fanout buffers (760 in all at the end)
while the tree and hold repair load the nets, and only a few for slew and capacitance. No repair buffer is named for
long wires.
The compact outline's shorter wires took 89 fanout and 21 slew buffers fewer, and its hold repair added 439 cells.

Power
-----

The sign-off ``power`` figure at full load fell from 21.613 mW on the release 2.0 base to 21.518 mW, 0.095 mW or
0.4%. Over the idle check's workload window the standard cells take 20.051 mW against 20.174 mW. The breakdown of
that window (``make power_breakdown``) gives the leaf trees 5.430 mW against 5.611 mW and the logic 4.375 against
4.421 mW, while the padding chains take 0.285 against 0.182 mW, because balancing at the registers pads more.
The memories, the register clock pins and the hold and repair buffers are unchanged within 0.01 mW.

Run 1 read 21.155 mW at full load. Its layout was built again from run 1's floorplan (a copy of the flow with that
pin placement, outside the repository) for the same breakdown: 19.580 mW in the window against 20.051 mW, of which
the leaf trees account for 0.45 mW (4.978 against 5.430 mW, 0.32 mW of it in the lanes' trees). The tree builder put
398 ``sg13g2_buf_8`` into run 1's leaf trees and 512 into run 2's, for about the same number of leaf buffers, on
placements that differ only where the south pins moved the cells near them. The leaf buffers' sizes were not
constrained further, because the goal holds either way and the leaf trees without ``sg13g2_buf_8`` took release
2.0's latest register past the insertion budget.

Before and after
----------------

.. list-table:: Release 2.0 base and release 3.0 compact outline, final layouts
   :header-rows: 1

   * - Figure
     - 2.0 base
     - 3.0 compact
   * - Die (um)
     - 2,495.04 by 1,663.20
     - 2,284.80 by 1,523.34
   * - Die area (um²)
     - 4,149,750
     - 3,480,528 (83.9%)
   * - Core area (um²)
     - 4,055,365
     - 3,394,133
   * - Utilization at placement, with the spares (without)
     - 51.96% (51.64%)
     - 62.06% (61.68%)
   * - Utilization final, with the spares (without)
     - 53.50% (53.19%)
     - 64.02% (63.64%)
   * - Signal wire, routed (sign-off)
     - 2.758 m
     - 2.685 m
   * - Standard-cell area without fill
     - 765,838 um²
     - 769,131 um²
   * - Logic
     - 638,075 um²
     - 638,068 um²
   * - Repair buffers and remapped gates
     - 6,650 cells, 47,072 um²
     - 6,565 cells, 46,236 um²
   * - Hold cells
     - 1,914 (27,133 um²)
     - 2,353 (30,219 um²)
   * - Clock buffers and gates (inferred gates)
     - 1,590 cells, 38,280 um² (518)
     - 1,580 cells, 38,727 um² (511)
   * - Spares
     - 800, reach 359.9 um
     - 800, reach 354.1 um
   * - Clock wire, routed
     - 170,059 um
     - 156,579 um
   * - Latest register (insertion)
     - 2.240 ns
     - 2.214 ns
   * - Skew between registers
     - 0.780 ns
     - 0.268 ns
   * - Setup slack, worst mode and corner (sign-off)
     - +0.676 ns
     - +0.608 ns
   * - Hold slack (sign-off)
     - +0.038 ns
     - +0.077 ns
   * - Static IR drop, worst rail
     - 0.048%
     - 0.036% (VSS)
   * - Full-load power
     - 21.613 mW
     - 21.518 mW
   * - Idle power, share of full load
     - 2.9%
     - 3.0%

The base figures are those of the clean ``make signoff`` at ae22199, and the compact ones those of run 3 in the
working build.

Clean run
---------

``make signoff`` in a fresh clone of 5fb6ffc, beside the locked limits and with an empty build folder, ran the
whole flow, GDS and views in 10 minutes and the sign-off command and project checks in 45 more (55 min 29 s in
all, eight threads). Its final DEF and netlist equal those of run 3 byte for byte, and it gave
``SIGNOFF PASS echo_eq-compact-3.0: 31 passed`` with the record compared, and 15 of 15 project checks
(``runs/excerpts/make_signoff_5fb6ffc.txt``). A first clean run at 02f7acb was stopped for run 3, and a second at
84eab27 passed sign-off but failed ``clear_edges_fault``, whose patched copy the compact outline's make asked for
with release 1.3 and no outline of that release; 766d131 fixed that. ``signoff run --release`` on that second
run's layout, whose DEF and netlist equal those of 5fb6ffc, passed (31 checks, 34 minutes;
``runs/excerpts/release_3_0_5fb6ffc.txt``). CI passed at 5fb6ffc in a fresh clone with an empty ``HOME``, 13 of
13 steps in 474 s.

The IR drop is lower than the plan's estimate of about 0.06%, which scaled the base's drop by the current density
alone. The cause of the difference was not traced.

Release 2.0 rebuilt
-------------------

Release 3.0 changes files that release 2.0's flow reads (the floorplan script, with its new settings unset for
release 2.0). A fresh clone of 84eab27 with an empty build folder ran ``make final RELEASE=2.0`` and ``make final
VARIANT=reduced`` in 2 min 37 s on eight threads. The final DEF and netlist of both outlines equal byte for byte
those of the clean ``make signoff`` at ae22199 that signed release 2.0 off. ``make signoff_2.0`` itself was not run
again.

Not checked
-----------

The kit's extra DRC rules were not run, as on every release. The stricter antenna deck is the project's own reading
and not part of sign-off.
