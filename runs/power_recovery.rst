Release 2.0: full-load power recovery
=====================================

Release 1.3 used 24.305 mW on the base and 24.082 mW on the reduced outline at full load (sign-off ``power``, whole
workload run, memories included). Release 2.0 lays both outlines out anew from release 1.3's RTL with the measures of
the specification's section Release 2.0, against a target of 21.87 and 21.67 mW.

Breakdown before
----------------

``scripts/power_breakdown.tcl`` read the final release 1.3 base (``build/echo_eq_metal/final.odb``) with the
workload window, the extracted parasitics and the typical corner of its idle power check, and
``scripts/power_breakdown.py`` summed the cells by class and unit (``make power_breakdown RELEASE=1.3``). Register
clock pins are measured in a second pass that holds every other pin of each register still. The clock of a cell is
the unit gate above it. Cells that the layout added without a module name take the unit of the first named cell
that they drive, and those that reach none are listed as ``top``.

.. code-block:: text

   class                                          mW   share
   leaf trees                                  6.148   23.4%
   register clock pins                         5.642   21.5%
   combinational logic                         4.622   17.6%
   memories                                    3.696   14.1%
   register data                               2.578    9.8%
   hold, repair and port buffers               2.116    8.0%
   trunks below the unit gates                 1.103    4.2%
   padding chains                              0.339    1.3%
   clock network up to the unit gates          0.031    0.1%
   leakage                                     0.014    0.1%
   total                                      26.290

   unit          trunk   padding      leaf  clock_pin  reg_data     logic    buffer    memory     total
   lanes         0.114     0.021     1.718      0.775     0.978     2.981     0.620     0.000     7.208
   tap_store     0.114     0.032     1.106      1.053     0.591     0.367     0.257     1.786     5.308
   history_store 0.165     0.035     0.907      0.802     0.458     0.109     0.170     1.177     3.824
   sample_buffer 0.118     0.026     0.979      1.038     0.218     0.061     0.151     0.732     3.329
   top           0.334     0.169     0.152      0.007     0.001     0.879     0.844     0.000     2.419
   carrier_eq    0.104     0.020     0.591      0.513     0.189     0.204     0.069     0.000     1.690
   sequencer     0.155     0.037     0.694      0.654     0.076     0.018     0.002     0.000     1.636
   sum_queue     0.000     0.000     0.000      0.796     0.066     0.004     0.003     0.000     0.870

The causes, ranked:

1. Leaf trees, 6.15 mW. 918 buffers, of which 141 ``sg13g2_buf_16`` (2.00 mW), 323 ``sg13g2_buf_8`` (2.04 mW)
   and 439 ``sg13g2_buf_4`` (2.07 mW), toggle at every edge of their unit's open gate.
2. Register clock pins, 5.64 mW, against 2.58 mW for all register data. Most registers hold their value in most of
   the cycles in which their clock runs.
3. Combinational logic, 4.62 mW, 3 mW of it in the lanes' multipliers, which work only in lane phases.
4. Memories, 3.70 mW. Every select is registered from the request of its cycle, so the power is that of the
   accesses that the function needs (1.79 mW in the tap memory, read at every filter cycle).
5. Hold, repair and port buffers, 2.12 mW: 6,351 repair buffers (1.70 mW), 672 fanout buffers (0.28 mW), 2,075 hold
   buffers and delay cells (0.10 mW).
6. Trunks, 1.10 mW, a third in the free-running trunk. Padding chains 0.34 mW.

The sign-off figure averages the whole workload run, start-up included, so it lies below the window's.

Measures judged at the clock tree
---------------------------------

Each variant was built from synthesis to the clock tree and judged there with ``make stage_power``, which runs the
workload on the clock tree stage's netlist and estimates its wires. The baseline is release 1.3's RTL through the
release 1.0 flow, with the spares placed. Insertion delay is the latest register arrival that the clock tree
stage's report gives at the slow corner, with the late derate, on placement estimates. It came out 0.20 ns above
the routed figure on release 1.0 and 0.18 ns above it on the variant that was routed first.

.. list-table::
   :header-rows: 1
   :widths: 42 14 14 30

   * - Variant
     - Window power (mW)
     - Insertion (ns)
     - Note
   * - Baseline: release 1.3 RTL, release 1.0 clock tree
     - 27.051
     - 2.388
     - leaf 7.15, clock pins 5.65
   * - Inferred gates, no tree behind them, ``sg13g2_buf_8`` trunk
     - not run
     - 3.124
     - a gate of 7 registers over 670 um gave a 1.28 ns clock slew; the trunk branch of ``sg13g2_buf_8`` took 0.76 ns
   * - Inferred gates with a tree behind each
     - not run
     - 4.210
     - the tree builder strung eight levels of buffers behind spread gates
   * - Inferred gates, moved and copied (120 um), leaves of ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 22.725
     - 2.879
     - over the budget after the expected routing gain
   * - Same, with a repeater in trunk branches over 500 um
     - not run
     - 2.826
     - register trees 0.11 ns later on average
   * - Inferred gates, moved and copied, stock leaf buffers
     - 23.856
     - 2.537
     - the gates alone: 3.20 mW
   * - Inferred gates, moved and copied, leaves without ``sg13g2_buf_16``
     - 23.684
     - 2.702
     - chosen
   * - Same, with the repeaters
     - 24.055
     - 2.733
     - the repeaters cost 0.36 mW in the trunks and gained nothing

The leaf buffers without ``sg13g2_buf_16`` saved 0.17 mW at the clock tree, against the 1 mW that the plan
expected, because the inferred gates had already taken the largest leaf loads off the unit trees. Leaves of the two
smallest buffers saved 1.13 mW more, but put the latest register 0.18 ns later. The repeaters were dropped.

First routed layout and its faults
----------------------------------

The variant with repeaters and leaves without ``sg13g2_buf_16`` was routed on the base (no router violation, hold
repaired by the ECO round) and judged by ``signoff run --only slack,electrical,power``: setup +0.445 ns, hold
+0.088 ns, insertion 2.549 ns routed. The power check stopped, because a gate copy and its clock net had the same
name, which the simulator's netlist reader refuses (``Cannot add cell `\clockgate$_100_copy1'``). The net is now
named with a ``_clock`` suffix.

The next base layout, without the repeaters, gave SIGNOFF FAIL on ``clocks`` alone, with 21.10 mW of power:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk  fail  0.60896 ns (at most 0.5), u_history_store.rem_ready$_DFF_PP0_/CLK at 1.434, mean 2.043; 5 of 198 port registers over
   slew/func/typ_1p20V_25C             fail  193.58 ps (at most 150), u_sum_queue.entry_i[185]$_DFFE_PP_/CLK; 552 of 5136 pins over

Synthesis had gated 170 of the port registers, whose clock then arrived a gate later than the free port registers,
and an inferred gate of eight registers within 120 um drives them too slowly. The port registers are now left out
of the inferred gating, as the plan of the unit gates has it, and a gate is copied as well when it drives more than
four registers. The project's floorplan and scan check also failed, on the 96 spare flip-flops that join no chain,
and now leaves the spares to the spare check. The hand-off constraints missed their tolerance at the fast corner by
a hair (setup 3.019 ns against sign-off's 2.837 ns, tolerance 0.182 ns).

Result
------

With the port registers left out of the gating and at most four registers a gate, the base gave SIGNOFF PASS (30
checks) and every project check (15 of 15) from the working build at commit 9ae1df5. The power check:

.. code-block:: text

   PASS  power        4 of 4 items passed, 773 s
   PASS  clocks       16 of 16 items passed, 398 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS echo_eq-base-2.0: 30 passed; not applicable: frozen, levels, faults, record
   idle_power: PASS, idle 0.584 mW is 2.9% of workload 20.174 mW (limit 15%, standard cells, extracted parasitics, typical corner)

Breakdown after, same window, corner and extraction as before (``make power_breakdown RELEASE=2.0``):

.. code-block:: text

   class                                          mW   share
   leaf trees                                  5.611   23.5%
   combinational logic                         4.421   18.5%
   register clock pins                         3.824   16.0%
   memories                                    3.696   15.5%
   register data                               2.665   11.2%
   hold, repair and port buffers               1.703    7.1%
   trunks below the unit gates                 1.082    4.5%
   inferred clock gates                        0.645    2.7%
   padding chains                              0.182    0.8%
   clock network up to the unit gates          0.031    0.1%
   leakage                                     0.014    0.1%
   total                                      23.874

   unit          trunk   padding      leaf  inferred  clock_pin  reg_data     logic    buffer    memory     total
   lanes         0.110     0.019     1.456     0.000      0.774     0.921     2.988     0.504     0.000     6.776
   tap_store     0.113     0.019     0.843     0.000      0.816     0.606     0.204     0.229     1.786     4.618
   history_store 0.171     0.013     0.855     0.000      0.608     0.474     0.148     0.163     1.177     3.609
   sample_buffer 0.106     0.007     0.932     0.000      0.735     0.213     0.055     0.139     0.732     2.926
   top           0.269     0.082     0.172     0.645      0.007     0.001     0.800     0.598     0.000     2.607
   sequencer     0.210     0.030     0.858     0.000      0.379     0.059     0.015     0.000     0.000     1.551
   carrier_eq    0.103     0.011     0.494     0.000      0.483     0.187     0.209     0.059     0.000     1.548
   sum_queue     0.000     0.000     0.000     0.000      0.018     0.204     0.001     0.010     0.000     0.232
   axi_regs      0.000     0.000     0.000     0.000      0.006     0.000     0.000     0.000     0.000     0.006

The inferred gates have no module name of their own in the routed netlist and drive only registers, so the
breakdown lists them under ``top``. The sum queue fell from 0.87 to 0.23 mW, the tap store from 5.31 to 4.62 mW and
the sequencer's clock pins from 0.65 to 0.38 mW, where most registers hold their value between loads. The lanes
gained least (7.21 to 6.78 mW), because their products and accumulators load at every lane cycle.

.. list-table:: Release 1.3 against release 2.0
   :header-rows: 1

   * - Figure
     - Base, 1.3
     - Base, 2.0
     - Reduced, 1.3
     - Reduced, 2.0
   * - Full-load power, sign-off ``power`` (mW)
     - 24.305
     - 21.613 (-11.1%)
     - 24.082
     - 21.239 (-11.8%)
   * - Standard cells in the workload window, ``idle_power`` (mW)
     - 22.590
     - 20.174 (-10.7%)
     - 22.276
     - 19.697 (-11.6%)
   * - Leaf trees, register clock pins, inferred gates in the window (mW)
     - 6.148, 5.642, 0
     - 5.611, 3.824, 0.645
     - not run
     - not run
   * - Cell area, sign-off (um²)
     - 785,158
     - 765,838
     - 783,195
     - 763,959
   * - Cells at synthesis
     - 42,556
     - 38,975
     - 42,556
     - 38,975
   * - Hold cells (``hold*``)
     - 2,075
     - 1,914
     - 2,114
     - 1,774
   * - Clock buffers (leaf, trunk, padding)
     - 1,083
     - 1,066
     - 1,043
     - 977
   * - Inferred gates after copying
     - 0
     - 518
     - 0
     - 516
   * - Clock wire, routed (um)
     - 158,762
     - 170,059
     - 154,836
     - 160,094
   * - Insertion delay, latest register (ns)
     - 2.095
     - 2.240
     - 2.108
     - 2.074
   * - Skew between registers (ns)
     - 0.322
     - 0.780
     - 0.329
     - 0.625
   * - Setup and hold slack (ns)
     - +0.360, +0.036
     - +0.676, +0.038
     - +0.620, +0.081
     - +0.662, +0.063

Hold cells are the final DEF's components named ``hold``, clock buffers and gates are counted by the clock nets that
they drive, and the clock wire is the routed length of every net that the DEF marks as a clock net
(``scripts/clock_wire.py``, which ``make clock_wire`` runs, read the final DEF of each of the four layouts in the
working build). The clock
wire grew by 5,000 to 11,000 um, of which the inferred gates' own nets take 22,900 um on the base and 21,700 um on
the reduced outline, and the leaf nets shrank by the rest.

The inferred gates saved 1.82 mW of register clock pins in the window and 0.54 mW of leaf trees, against 0.65 mW
for the gates themselves, with 4,000 multiplexer cells fewer. The plan expected 2.5 to 3 mW from the gates and
1 mW from the leaf buffers, and the sign-off figure fell by 2.69 mW in all. The registers behind a gate arrive up to one gate delay after the free registers of their tree, which doubled the
skew. Hold repair did not grow for it (1,914 hold cells against 2,075); the cause was not traced.

Balancing fault
---------------

When release 1.0 was rebuilt with the release 2.0 flow, its clock tree differed from the signed-off one from the
clock tree stage on, while its placed database was equal. The release 2.0 change had turned the test for the cells
that a tree's sinks are found through into ``lsearch -glob $through $master``, which matches the list's patterns as
plain strings against the cell name and never succeeds. The balancing rounds therefore measured every leaf tree at
the direct loads of its leaf net, the next level of buffers and gates included, in every layout built with that
flow, release 2.0 among them. The
setting ``balance_through`` now names the cells to pass through, ``sg13g2_buf_*`` for releases 1.0 to 1.3 and none
for release 2.0. With it, a fresh clone rebuilt the final DEF and netlist of every release 1.0 to 1.3 layout of both
outlines byte for byte equal to the signed-off ones, in 18 minutes, and release 2.0's equal to those of the clean
``make signoff``.

The balancing that the plan meant, through the leaf buffers and the inferred gates, was judged on the base at the
clock tree stage with ``make stage_power``:

.. list-table::
   :header-rows: 1

   * - Clock tree stage, base
     - As built (none passed)
     - Through buffers and gates
   * - Window power (mW)
     - 24.203
     - 24.347
   * - Padding chains: cells, mW
     - 53, 0.183
     - 111, 0.361
   * - Latest register, stage report, slow corner (ns)
     - 2.538
     - 2.424
   * - Balance rounds, register tree means (ns)
     - 1.716 to 1.833 at the first loads
     - 2.283 to 2.409 at the registers

The planned balancing moves the latest register 0.11 ns earlier and costs 0.14 mW in padding. The routed release
2.0 layouts meet the insertion limit with 0.46 ns to spare, so release 2.0 stays as built.

Clean rebuild and release run
-----------------------------

``make signoff`` ran in a fresh clone of ae22199 beside the locked limits, with an empty build folder, in 1 hour 48
minutes on eight threads. Both outlines gave SIGNOFF PASS (31 checks on the base, 32 on the reduced outline, with
the lock and the record compared) and every project check (15 of 15 and 16 of 16). The final DEF and netlists of
both outlines equal those of the working build byte for byte. On the reduced outline the idle power check gave
0.536 mW, 2.7% of a workload window of 19.697 mW, and the spare reach is 383.3 um. Excerpts are in
``runs/excerpts/make_signoff_ae22199.txt``. ``signoff run --release`` on the layouts of that run then gave SIGNOFF
PASS on both outlines (31 and 32 checks, ``runs/excerpts/release_2_0_ae22199.txt``).

Two earlier clean runs were stopped for later commits: one at d716a92 after its flow, and one at c5bbb0e
after its base had given SIGNOFF PASS (31 checks) and the project checks up to ``handoff_sdc``.
