Release 1.1 ECO
===============

Release 1.1 adds the step-size schedule to both outlines as an ECO on their routed release 1.0 layouts
(``flow/eco_schedule.tcl``, with the edits from ``scripts/eco_cones.py``; specification, section Release 1.1). This
record gives the runs that led to the signed-off ECO, on commits c751cbc to 49754e0 and the configuration files
with the removed cells, from one build folder per outline, and what failed on the way. A repeat of both ECO
stages on eight threads, the thread count of ``make signoff``, wrote the same routed databases byte for byte.

Change
------

The comparison of the layout's final netlist with the synthesized netlist of the patched RTL names 26 register
inputs whose function changes (``axi_rdata[20:0]`` and ``mu[4:0]``) and 37 new registers (``MU_TRACK``,
``TRACK_AFTER`` and ``CNT_UPDATES``). The figures below are the sign-off command's ``frozen`` figures against the
release 1.0 final layout of the same outline, and the ECO stage's report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
     - Bound
   * - Gates of the new cones that the layout did not hold
     - 370
     - 370
     -
   * - Leaf clock buffers added
     - 4
     - 7
     -
   * - Cells added (``cells_added``)
     - 458
     - 448
     - 600
   * - Cells resized (``cells_resized``)
     - 7
     - 3
     -
   * - Cells removed, the old cones (``cells_removed``)
     - 168
     - 169
     - 250
   * - Start cells moved (``cells_moved``)
     - 0
     - 0
     - 0
   * - Nets routed again (``nets_rerouted``)
     - 1,088
     - 1,014
     - 1,200

The ECO stage itself destroyed the wires of 726 nets on the base (new nets and those whose pins changed) and 26
more after the repair of the new logic. The sign-off count is higher because the router also moves neighbouring
wires that it needs to give way.

Timing and clocks
-----------------

.. list-table:: Sign-off figures before (release 1.0) and after the ECO
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Reduced 1.0
     - Reduced 1.1
   * - Setup slack, slow, worst mode (ns)
     - +0.452
     - +0.401
     - +0.626
     - +0.626
   * - Hold slack, fast, worst mode (ns)
     - +0.092
     - +0.096
     - +0.081
     - +0.081
   * - Clock skew, sign-off (ns)
     - 0.261
     - 0.303
     - 0.229
     - 0.230
   * - Insertion delay, slowest register (ns, ``clock_report``)
     - 2.057
     - 2.094
     - 2.086
     - 2.107
   * - Standard cell area (um²)
     - 767,500
     - 772,330
     - 765,500
     - 770,360
   * - Power at the workload, sign-off (mW)
     - 24.18
     - 24.28
     - 23.92
     - 24.06

The new registers hang on the leaf nets of their own clock gate's tree (the register file's gate for the 21
``clk_axi`` registers, the sequencer's gate for the 16 ``clk`` registers) where a leaf with fewer than eight sinks
lies within 100 um, and otherwise on a new leaf buffer, a twin of the nearest leaf buffer of that gate, on the same
parent net. The worst setup path of the base after the ECO is still a release 1.0 path, and the new counter's carry
chain keeps more than the 0.6 ns margin that the stage repairs to on the router's extraction.

What failed on the way
----------------------

The first sign-off run of the base ECO failed five checks:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.09309 ns (at least 0), u_sequencer.cnt_updates[0]$_DFFE_PP0P_/Q
           to u_sequencer.cnt_updates[15]$_DFFE_PP0P_/D; 1 of 10894 endpoints miss, by 0.09309 ns in all
   FAIL  frozen       4 of 5 items passed
           fail placement: 188 changes: _49249_ (removed), _49250_ (removed), _49251_ (removed), ...
   FAIL  equiv        5 of 6 items passed
           fail registers: 6 of 5137 registers' next states differ from the synthesised netlist:
           u_axi_regs.axi_rdata[10], u_axi_regs.axi_rdata[12], u_axi_regs.axi_rdata[13], ...
   FAIL  rtl          5 of 6 items passed (the same six registers)
   ERROR record       runs/signoff.csv has no row for echo_eq-base-schedule

- Slack. The new cells came from synthesis at its smallest sizes, and the counter's registers had been legalized
  up to 107 um away from the sequencer, where no row was free. The register output drove 126 fF with a 0.79 ns
  slew, and the router's extraction read the path 0.5 ns faster than sign-off's. The ECO stage now repairs the new
  cells and nets alone on extracted routes to a setup margin of 0.6 ns, with every start cell and net held.
- Frozen placement. The cells of the old cones are removed, which the placement check counts. They are listed as
  exceptions, with their reason, by ``make eco_frozen`` from the stage's report.
- Equivalence. Gates of the layout had been reused where their values over 4,096 random patterns equalled the new
  gate's, which is no proof, and six read data registers ended up different. Gates are now reused only on equal
  structure, or on equal truth tables over ten or fewer inputs.
- Record. The first run of a configuration writes its row (``--record``).

The second run, with structural reuse alone, passed slack (+0.401 ns), frozen and equivalence, and failed the
crossing check:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed
           fail reset/rst_n: rst_n to u_sequencer.cnt_updates[0]: stage 1 of 2 (u_sequencer.cnt_updates[0]) must
           feed one flip-flop of its own clock and nothing else, ...

The new netlist builds the core reset select in another structure than the layout's, so the stage had built a
fresh copy of it for the 16 counter registers, in which ``rst_n`` reaches their reset pins in functional mode. The
exact reuse on truth tables takes the layout's reset select for them, as for every release 1.0 register. The third
run passed.

Earlier, before any sign-off run, the stage's first repair read the constraints without the built tree, so the
port budgets counted from ideal clocks and hold showed -1.38 ns at 287 endpoints. The stage now reads them as the
flow's ECO round does.

Results
-------

.. code-block:: text

   SIGNOFF PASS echo_eq-base-schedule: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS echo_eq-reduced-schedule: 31 passed; not applicable: levels, faults, record

Own checks on the same layouts, base: ``clock_report`` (insertion 2.094 ns, limit 2.7), ``equivalence_final``
(final netlist equal to the patched RTL), ``scan_shift`` (8 chains of 160 to 724 flops), ``startup_x``,
``latency`` (8 cycles), ``survivors`` (7 caught, 2 proved on the patched copy), ``utilization`` (53.66% in the
final database), ``idle_power`` (3.1%, 0.705 of 22.571 mW), ``handoff_sdc`` and ``compare_models`` passed.
Reduced: the same checks passed (insertion 2.107 ns, chains of 160 to 724 flops, 56.48% in the final database,
idle 3.0%, 0.677 of 22.257 mW), and ``pins`` found the 179 north, east and west pins of the final layout and of
the committed pin file at the base ECO's places from the north-west corner, and the 120 south pins in order.

Not run or not covered
----------------------

- The floorplan check (``make check``) judges the placed database of release 1.0 and is not run on the ECO, whose
  placement the sign-off command holds frozen.
- The stricter antenna deck and the kit's extra DRC rules were not run on the release 1.1 layouts.
- These runs were made in the working folder, on the release 1.0 layouts that it held; the clean rebuild of both
  releases by ``make signoff`` is recorded separately.
