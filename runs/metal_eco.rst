Release 1.3 metal change
========================

Release 1.3 makes the counter clear and ``STATUS.TAPS_CLIPPED`` on the spare cells of the routed release 1.2 layout
of each outline (``scripts/metal_plan.py``, ``flow/eco_metal.tcl``; specification, section Release 1.3). This
record gives the cell plan against what the stage connected, the nets that changed, the figures before and after,
and every run that failed on the way, on commits 1b538cd to the head. The plan takes about 7 minutes a outline,
most of it in the truth tables of the rare counter events, and the stage 2 minutes on eight threads.

Plan against layout
-------------------

The stage applies the plan's edits by name and checks that no cell changed. The spare check of the final layout then
finds exactly the plan's spares in use, and the final netlist equals the patched RTL. Figures are those of the
fanout-safe plan (commit c42ac6f).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, plan
     - Base, layout
     - Reduced, plan
     - Reduced, layout
   * - Spares in use
     - 25
     - 25 (``make spares``)
     - 25
     - 25 (``make spares``)
   * - Pins joined by the stage
     - 111
     - 111
     - 119
     - 119
   * - Nets with changed pins
     - 74 (25 new)
     - 74
     - 75 (25 new)
     - 75
   * - Nets whose wiring differs from release 1.2 (DEF comparison)
     - 74
     - 83
     - 75
     - 78
   * - Cells added, removed, moved or resized
     - 0
     - 0 (stage check)
     - 0
     - 0 (stage check)
   * - Router violations after detailed routing
     -
     - 0
     -
     - 0
   * - Scan chains lengthened
     - chain 0, 708 to 710
     - walked by ``make scan_shift``
     - chains 1 and 2, by one each
     - walked by ``make scan_shift``
   * - Reach of the spare flip-flops left
     -
     - 497.2 um
     -
     - 399.6 um

The DEF comparison reads the routing of every net of both final DEF files. Beyond the plan's nets the router rewired
nine neighbours on the base, the clock leaf ``clknet_leaf_4_buffer_leaf_00111613`` and the tie net
``spare_g02_tie_2`` among them, and three on the reduced outline (``eco_net_230``, ``net487``, ``net667``). The
sign-off bound on rerouted nets is therefore the plan's nets and 16 more.

Mask layers
-----------

``scripts/gds_layers.py`` compares the release 1.2 and 1.3 GDS of an outline layer by layer: every cell but the top
must be equal, and the top cell's own shapes and its instances are compared, an instance counting on every layer
that its cell draws. On both outlines only Metal1 to Metal5 and Via1 to Via4 differ, Metal1 by the pads of Via1
cuts alone (integration notes, section Changes in release 1.3). The same script on releases 1.1 and 1.2 of the base,
where 800 spare cells were added, reports the front-end layers (Activ, GatPoly, Cont, pSD, NWell) with 3,100 added
instance shapes each, so it is seen to find a change below the metal.

Figures before and after
------------------------

Release 1.2 figures are those of its sign-off at 6edab48. Release 1.3 figures are from the ECO stage's own
extraction, the project's checks on the final layouts and the sign-off runs of both outlines in a clean clone at 54c6a7b (SIGNOFF PASS, 31 checks each; excerpts in
``runs/excerpts/release_1_3_base.txt`` and ``release_1_3_reduced.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2
     - Base 1.3
     - Reduced 1.2
     - Reduced 1.3
   * - Setup slack (ns)
     - +0.399 (sign-off)
     - +0.360 (sign-off; stage +0.493)
     - +0.621 (sign-off)
     - +0.620 (sign-off; stage +0.631)
   * - Hold slack (ns)
     - +0.096 (sign-off)
     - +0.036 (sign-off, fast; stage +0.089)
     - +0.081 (sign-off)
     - +0.081 (sign-off, fast; stage +0.083)
   * - Insertion delay, slow corner (ns)
     - 2.094
     - 2.095 (skew 0.322)
     - 2.107
     - 2.108 (skew 0.329)
   * - Idle power ratio
     - 3.1%
     - 3.2% (0.716 of 22.590 mW)
     - 3.0%
     - 3.1% (0.690 of 22.276 mW)
   * - Static IR drop
     - 0.052%
     - 0.052% (sign-off)
     - 0.039%
     - 0.039% (sign-off)

Failed runs
-----------

The first plan stopped with ``rebuffer3091 mixes the clear of the counters with other logic``. ``rebuffer3091`` is an
inverter of the ``cnt_clear`` buffer tree whose output feeds both counters and other loads. The plan now follows
inverters as it follows buffers and moves the loads behind an inverter to ``clear_edge_n``.

The second plan stopped with ``chain 0 breaks before u_sum_queue.entry_q[152]``: its walk of the scan chains passed
buffers only, and the chains also pass the hold repair's delay cells. The walk now passes any cell with one input,
and all eight chains walk to their reported last flop at their reported length.

The third plan built, but the equivalence check of the edited netlist, before routing, ended inconclusive:

.. code-block:: text

   diagnosis: suspect: spare_g29_mux2_1 (sg13g2_mux2_1) net metal_first_cnt_late, should be the golden's _426_[0]
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The late event has 32 leaves behind it, too many for a truth table, and the plan had taken ``_12812_``, the one net
with the event's values over the 4,096 random patterns. That net has four leaves: it is the abandon term alone,
and lacks the deadline and the last remodulated sample, whose compares of 16 and 12 bits the random patterns never
hit. The plan now takes such a net only when it lies behind none of the held leaves and the solver proves it equal,
and it chose the complement of ``_12972_``, which has exactly the event's 32 leaves. The edited netlist then
equalled the patched RTL in 67 s, and the routed final netlists of both outlines in 57 s and 59 s.

The first sign-off run of the base, in a clean clone of 8a51d52, passed 30 checks and failed only ``electrical``:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 5 pins over; worst spare_g29_buf_0/X 17 (at most 8), _37624_/Y 9 (at most 8)

The clearing edge's single buffer drove 17 pins, and four layout nets that the plan joined already had eight loads
(the symbol event, ``not read_start`` and two saturation terms). The plan now splits the clearing edge over buffers
of at most seven loads, grouped by place (three on the base), prefers among equal nets one with room for two more
pins, gives a full net's new pin and two of its own loads to a spare buffer (two on the base, for the saturation
terms ``_14344_`` and ``_14380_``, which have no equal net with room), takes scan links whose enable has room, and
stops if a changed net would still drive more than eight pins. The base then uses 25 spares and changes 74 nets.

The mutant proof ``hi_base_without_reset`` of ``make survivors`` ran inconclusive on release 1.3, because the
sequencer now has the free-running clock beside its gated one:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): control-hazard the golden has several clocks

With both clocks named, the control rule off as in the block's equivalence check and unset registers chosen after
the reset, it ran out of its budget (``budget-exhausted ... at 456 s``, and at 1003 s with a budget of 1,500 s and
each clock settling). With crossings taken at best effort it stopped on the control rule again. The proof now ties
``clk`` to ``gclk`` in the sequencer's frozen and mutated copy alike (``SURVIVOR_TIED_sequencer``). The mutant
changes ``hi_base`` alone, on ``gclk``, and neither new register reads or feeds it, so tying the clocks leaves the
question unchanged: a gated clock only drops edges of ``gclk``, whose inputs are free in the proof anyway. It is
then proved in 77 s, and ``make survivors`` on release 1.3 gives 7 caught, 2 proved and 0 failed in 538 s.

Sign-off
--------

The base's sign-off run with the fanout-safe plan gave SIGNOFF PASS, 31 checks passed, with ``levels``, ``faults``
and ``record`` not applicable (its figures were written to ``runs/signoff.csv``). ``frozen`` found no change of
ports, pins, pin order, outline or base layers, and ``goals`` 0 cells added, removed, moved or resized and 82
rerouted nets against the bound of 90. Setup slack is +0.360 ns and hold slack +0.036 ns at the fast corner in both
modes, against +0.096 ns on release 1.2. ``handoff_sdc`` then passed on both modes. The reduced outline's run, started after the base's had ended, gave SIGNOFF PASS with
31 checks: 0 cells changed, 78 rerouted nets against 91, setup +0.620 ns, hold +0.081 ns, IR drop 0.039%, power
24.08 mW, and ``handoff_sdc`` passed.

``make signoff`` in a fresh clone of 231939f, beside the locked limits and with an empty build folder, rebuilt
releases 1.0 to 1.3 of both outlines in 2 hours 16 minutes on eight threads and gave SIGNOFF PASS on both, 32
checks each with the lock and the record compared, and every project check passing (12 of 12 base, 13 of 13
reduced). The figures equal those above, and the final DEF and netlists equal the working folder's byte for byte.
``signoff run --release`` on the same layouts gave SIGNOFF PASS on both, 32 checks each (excerpts in
``runs/excerpts/make_signoff_231939f.txt`` and ``release_1_3_231939f.txt``).

The base's worst hold path is the new scan link from ``clear_seen`` (spare ``spare_g31_sdfrbpq_2``) to the scan
input of ``u_sequencer.cnt_corrected[12]``, the next register of chain 0. The new register is clocked from a leaf of
the free-running ``clk`` tree, while its successor sits on the gated sequencer tree, whose clock arrives 0.156 ns
later at the fast corner. The link is a direct wire from ``Q`` to ``SCD`` with no delay cell, so it holds with
+0.036 ns, read from the sign-off run's fast hold report:

.. code-block:: text

   0.8379 ^ spare_g31_sdfrbpq_2/CLK (sg13g2_sdfrbpq_1)
   0.9815 v u_sequencer.cnt_corrected[12]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
   0.9940 ^ u_sequencer.cnt_corrected[12]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   -0.0981 library hold time, 0.0500 clock uncertainty
   0.0356 slack (MET)

It meets, so nothing was changed. A later metal change that moves this link or loads that ``clk`` leaf must keep
its hold margin. On the reduced outline the worst hold path is a scan link inside the sample buffer
(``buffer_wdata[87]`` to ``buffer_wdata[86]``, +0.081 ns, the figure of release 1.2), and the nearest new one is the link
into ``spare_g17_sdfrbpq_0`` (+0.082 ns).

