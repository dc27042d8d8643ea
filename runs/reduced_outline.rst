Reduced outline
===============

The reduced outline is the base flow run on 412 rows instead of 434, from the base's synthesized netlist, into
``build/echo_eq_reduced``. ``make reduced`` builds it and ``make signoff_reduced`` signs it off, both through
``VARIANT=reduced`` in the Makefile, which sets ``CORE_ROWS`` and the build folder. No flow script, constraint or
RTL file changed, and the base still rebuilds from the same stage inputs. The sign-off configuration takes the
outline's files, feed points and frozen items from ``signoff/echo_eq.base.toml`` or
``signoff/echo_eq.reduced.toml``, chosen by ``-D variant`` (``base`` when it is not given).

Placement and global route
--------------------------

Placement and global route were judged before detailed routing. The removed strip held no memory, halo or east
and west pin, so the same cells spread over 22 fewer rows. The lane band fills 53.3% of its area after placement
(52.1% on the base). Global route left no track over the real capacity. Against the reduced capacity of the layer
adjustments the overflow was slightly lower than on the base, and the tightest spot is the same place in the
buffer channel, measured from the north-west corner.

.. code-block:: text

   utilization: 54.94% (cells 711316 um2, macros 1403841 um2, core 3849794 um2) in 7_place
   [INFO GRT-9010] 804 gcell edges exceed the adjusted capacity by 2247 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (777.6, 1094.4) (806.4, 1123.2) um: 138% of what detailed routing can fill;
                   0.5% of the die is above 100%.

.. list-table:: Layout stages, worst slack from the layout's own timing (ns)
   :header-rows: 1

   * - Stage
     - Base setup
     - Base hold
     - Reduced setup
     - Reduced hold
   * - Placement (ideal clocks)
     - 0.577
     - -0.711
     - 0.694
     - -0.716
   * - Clock tree
     - 0.338
     - 0.100
     - 0.600
     - 0.100
   * - Global route
     - 0.624
     - 0.093
     - 0.711
     - 0.065
   * - Detailed route, extracted
     - 0.598
     - 0.015
     - 0.694
     - -0.006
   * - After the ECO round
     - 0.598
     - 0.075
     - 0.694
     - 0.057

Detailed routing closed with no violation and no antenna. The ECO round added 6 hold buffers (1 on the base).

Pins
----

``make pins`` compares every pin of the final DEF with the base's final DEF. North, east and west pins are
compared by layer and shape measured from the north-west corner, and south pins by their order along the edge.
The supply straps are compared by their place across the die.

.. code-block:: text

   pins: PASS, 179 north, east and west pins at the same place and layer from the north-west corner, 120 south
   pins in the same order (120 at the same x), die 2495.04 by 1580.04 um against 2495.04 by 1663.20 um

The sign-off ``frozen`` check holds the ports and the pin order against the base's final DEF. Its ``logic`` key
is not used. A trial run with it failed on 4,815 flops, because the chains are stitched again by location and each
of these flops takes its scan input from another flop than on the base. The equivalence with the base is carried
by ``equiv``, which proves the final netlist against the base's synthesized netlist with scan held off, and by
``rtl`` and ``equivalence_final``.

Sign-off
--------

``make signoff_reduced THREADS=6 SIGNOFF_FLAGS=--record`` ran the whole sign-off command on the reduced layout in
16 minutes and wrote its 15 record rows (``echo_eq-reduced``) to ``runs/signoff.csv``. The base's rows were
renamed ``echo_eq-base``, which is the base's configuration name since the variants were introduced. Every check
passed except ``slack``, whose two misses are listed in ``signoff/pending``.

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 142 s
         fail hold/func/fast_1p32V_m40C: -0.002221 ns (at least 0), scan_in[7] to
              u_axi_regs.write_word[5]$_DFFE_PP0P_/SCD; 1 of 10820 endpoints miss, by 0.002221 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.002221 ns (at least 0), scan_in[7] to
              u_axi_regs.write_word[5]$_DFFE_PP0P_/SCD; 1 of 10820 endpoints miss, by 0.002221 ns in all
   PASS  frozen       2 of 2 items passed, 168 s
   PASS  ir           2 of 2 items passed, 868 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN echo_eq-reduced (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels,
   faults, record

The failing path runs from ``scan_in[7]`` through its port buffer (``sg13g2_buf_8`` driving 143 fF) to the scan
input of the first flop of the ``clk_axi`` chain. The ECO stage did not see it. That stage, like global and
detailed routing, reads the constraints without the clock tree flag that the clock tree stage sets, so its port
budgets do not count from the mean clock arrival at the registers as they do at sign-off. With the flag set, read
again and the clocks propagated, the layout tool reads +0.028 ns on this path, where the ECO stage had reported a
worst hold slack of 0.057 ns. A larger hold margin does not help: a round with 0.1 ns left the path as it was.

The fix was tried on a copy of the flow in the build folder, with ``eco.tcl`` setting the flag, reading the
constraints again and propagating the clocks after it loads the routed database. The round then added 246 hold
buffers, and the sign-off command passed ``slack``, ``electrical`` and ``routing`` on the result (setup 0.626 ns,
hold 0.081 ns). DRC, LVS and the other checks were not run on it. The change belongs in the flow that the base
shares, and the base would then have to be rebuilt and signed off again, so it was not made here.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Die (um)
     - 2,495.04 by 1,663.20
     - 2,495.04 by 1,580.04
   * - Core area (mm²)
     - 4.055
     - 3.850
   * - Cell area (mm²)
     - 0.765
     - 0.764
   * - Utilization, routed
     - 53.5%
     - 56.3%
   * - Setup slack, slow corner (ns)
     - 0.452
     - 0.626
   * - Hold slack, fast corner (ns)
     - 0.022
     - -0.002
   * - Wire length (m)
     - 2.96
     - 2.85
   * - Power, workload (mW)
     - 24.17
     - 23.92
   * - Static IR drop
     - 0.05%
     - 0.04%
   * - DRC and router violations
     - 0
     - 0

Own checks
----------

The own checks ran on the reduced build, with their output under ``build/echo_eq_reduced/checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Reduced
   * - ``clock_report``, latest arrival (ns, limit 2.7)
     - 2.057 (skew 0.284)
     - 2.086 (skew 0.307)
   * - ``idle_power`` (limit 15%)
     - 10.9% (0.523 of 4.786 mW)
     - 10.5% (0.506 of 4.796 mW)
   * - ``scan_shift``
     - PASS
     - PASS, 8 chains, 139 to 709 flops
   * - ``equivalence_final``
     - PASS
     - PASS in 24 s
   * - ``pins``
     - not run
     - PASS
   * - ``utilization`` (band 50% to 54%)
     - 52.19%
     - FAIL, 54.94%
   * - ``check`` (floorplan)
     - PASS
     - FAIL, aspect 1.58

Both failures are bands of the base outline written into the checks. The reduced outline is sized for 55% and its
aspect follows from the fixed width. Both are listed in ``signoff/pending``, and the checks need the targets of
the outline that they judge. ``startup_x`` and ``latency`` run on the RTL alone and were not repeated.

Not checked
-----------

The hand-off views of the reduced outline were built (``build/echo_eq_reduced/views``) but are not committed or
compared by ``rebuilt``. The committed views in ``views/`` are the base's. The record rows were written by the
same run that they describe, so ``record`` has not yet compared a later run against them.

Second run, after the ECO stage change
--------------------------------------

The first whole run missed hold by 2 ps on one scan input path (``echo_eq-reduced:slack:hold``, both modes), which
the ECO stage had not seen. After the ECO stage was changed to time the ports from the mean clock arrival (commit
29c8d80), both outlines were rebuilt from that stage. ``make signoff_reduced`` then gave:

.. code-block:: text

   figures: die_area_um2=3.9423e+06 core_area_um2=3.8498e+06 cell_area_um2=7.6555e+05 power_mw=23.925
            setup_slack_ns=0.62593 hold_slack_ns=0.08116
   SIGNOFF FAIL echo_eq-reduced (not signed off): 29 passed; failed: slack
         fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row

The only failure was the two pending rows of the first run, under which nothing failed any more. With the rows
removed, ``signoff run -D variant=reduced --only slack`` passed 42 of 42 items (setup 0.626 ns, hold 0.081 ns). A
whole run with the rows removed was not made in this session. The own checks on this layout: ``check`` (floorplan,
with the reduced outline's targets), ``clock_report``, ``equivalence_final``, ``scan_shift`` and ``utilization``
(54.94% against 55%) passed, and so did ``startup_x``, ``latency`` and ``idle_power`` (0.506 mW, 10.5% of
full load): 7 of 7.
