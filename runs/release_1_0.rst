Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 8eb03f8 with no build folder. It synthesized
the RTL, took the base outline and then the reduced outline through every layout stage to GDS and their hand-off
views, ran the sign-off command on each and then the project's own checks of each. It took 54 minutes on
eight threads, with the two layouts taking about six minutes each and each sign-off run about 15. Both outlines
passed. ``--record`` wrote the same 15 figures of each outline that ``runs/signoff.csv`` already held, so the file
did not change.

The clone lay outside the folder that holds the specification's locked limits, so its ``lock`` check had nothing to
compare and was not applicable, and ``record`` was not compared because the run wrote the figures. Both were then
judged by ``signoff run --release`` on each outline in the working checkout, whose build folder holds the same
layouts: the synthesized and final netlists, the final DEF files and every view are byte for byte those of the
clean run, and the GDS files were copied from it.

.. code-block:: text

   SIGNOFF PASS echo_eq-base: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS echo_eq-reduced: 30 passed; not applicable: lock, levels, faults, record
   base: 11 passed, 0 failed
   reduced: 12 passed, 0 failed
   outlines failed: 0 of 2

.. code-block:: text

   signoff run signoff/echo_eq.toml -D variant=base --release
   SIGNOFF PASS echo_eq-base: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/echo_eq.toml -D variant=reduced --release
   SIGNOFF PASS echo_eq-reduced: 32 passed; not applicable: levels, faults

The release runs passed ``lock`` and ``record`` (17 of 17 figures within 2% of ``runs/signoff.csv``) on both
outlines, with nothing listed as open. The full check lists are in ``runs/excerpts/release_base.txt`` and
``runs/excerpts/release_reduced.txt``, and the lines of the clean run in
``runs/excerpts/make_signoff_8eb03f8.txt``.

Worst paths
-----------

.. list-table:: Worst setup and hold, sign-off command, both modes, all corners
   :header-rows: 1
   :widths: 12 14 10 64

   * - Outline
     - Check
     - Slack (ns)
     - Startpoint to endpoint
   * - base
     - setup, func, slow
     - 0.452
     - ``lanes[0].u_lane.product_imag[37]`` to ``lanes[0].u_lane.acc_imag[35]``
   * - base
     - hold, shift, fast
     - 0.092
     - ``u_sample_buffer.burst_word_pipe[14]`` to ``u_sequencer.shadow_offset[8]`` (scan input)
   * - reduced
     - setup, func, slow
     - 0.626
     - ``lanes[2].u_lane.product_imag[0]`` to ``lanes[2].u_lane.acc_imag[35]``
   * - reduced
     - hold, func, fast
     - 0.081
     - ``u_sample_buffer.buffer_wdata[87]`` to ``u_sample_buffer.buffer_wdata[86]`` (scan input)

Setup is bound by the lanes' one-cycle accumulator add, as the specification plans, and hold by scan paths between
neighbouring flops at the fast corner.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Base
     - Reduced
   * - ``check``
     - floorplan and scan targets met, 8 chains
     - floorplan and scan targets met, 8 chains
   * - ``clock_report`` (limit 2.7 ns)
     - latest register 2.057 ns, mean 1.933 ns, skew 0.285 ns
     - latest register 2.086 ns, mean 1.910 ns, skew 0.307 ns
   * - ``equivalence_final``
     - final netlist equals the RTL, 22 s
     - final netlist equals the RTL, 25 s
   * - ``scan_shift``
     - 8 chains, 128 bits each after 139 to 709 shifts
     - 8 chains, 128 bits each after 139 to 709 shifts
   * - ``startup_x``
     - no control output unknown over 1,192 cycles
     - no control output unknown over 1,192 cycles
   * - ``latency`` (limit 12 cycles)
     - 8 cycles worst over 12 runs
     - 8 cycles worst over 12 runs
   * - ``survivors``
     - 7 caught, 2 proved, 0 failed
     - 7 caught, 2 proved, 0 failed
   * - ``utilization``
     - 52.19% at placement
     - 54.94% at placement
   * - ``idle_power`` (limit 15%)
     - 0.523 of 4.786 mW, 10.9%
     - 0.506 of 4.796 mW, 10.5%
   * - ``handoff_sdc``
     - every mode and corner within 0.182 ns of sign-off, worst setup 0.337 ns against 0.452 ns
     - every mode and corner within 0.182 ns of sign-off, worst setup 0.461 ns against 0.626 ns
   * - ``compare_models``
     - 166 setup, 166 hold and 224 output arcs a corner, worst output arc 0.209 ns short
     - 166 setup, 166 hold and 224 output arcs a corner, worst output arc 0.202 ns short
   * - ``pins``
     - not run (reduced outline only)
     - 179 north, east and west pins in place, 120 south pins in order, in the final layouts and in the committed pin placement files

The ``idle_power`` figures in this table were later found wrong. Full load was understated by a factor of 4.6 to
4.7, because the check divided each net's toggles by the span of the whole simulation rather than by the workload
window, and its power analysis saw no wires. Rerun on the same layouts after the fix, the check gives 3.1% on both
outlines (run record "Activity window of the idle power check").

``startup_x``, ``latency`` and ``survivors`` run on the RTL and gave the same result for both outlines. The
stricter antenna deck (``make antenna_strict``) is not part of ``make signoff``. It was run on these same layouts
(``runs/antenna_strict.rst``) and found no marker.

Not run: the kit's extra DRC rules, which the sign-off command leaves out for a block of over 10,000 cells.
