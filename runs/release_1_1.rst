Release 1.1
===========

``make signoff`` ran in a fresh clone of commit 9b94446 beside the specification's locked limits, with an empty build
folder and eight threads. It synthesized the release 1.0 RTL, built both outlines of release 1.0 to their final
layouts, made the patched copy and synthesized it, applied the ECO stage to each outline, wrote GDS and views, and
ran the sign-off command and the project's own checks on each ECO outline, the base first. It took 3,111 s.

.. code-block:: text

   SIGNOFF PASS echo_eq-base-schedule: 32 passed; not applicable: levels, faults
   base: 10 passed, 0 failed
   SIGNOFF PASS echo_eq-reduced-schedule: 32 passed; not applicable: levels, faults
   reduced: 11 passed, 0 failed
   release 1.1, outlines failed: 0 of 2

The clone lay beside the locked limits, so the lock was compared, and the record was compared with the rows of
``runs/signoff.csv`` that the working folder's first passing runs wrote. The final DEF, the final netlists and the
views of both ECO outlines, and the final DEF and netlist of release 1.0, are byte for byte those of the working
folder; the GDS files differ only in their time stamps. ``signoff run --release`` then judged both outlines in the
same clone, on the same layouts, with the kit's extra DRC rules left out as the command does for a release of over
10,000 cells:

.. code-block:: text

   SIGNOFF PASS echo_eq-base-schedule: 32 passed; not applicable: levels, faults
   SIGNOFF PASS echo_eq-reduced-schedule: 32 passed; not applicable: levels, faults

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of 9b94446 with an empty ``HOME`` in 186 s, with
the patched bench among its steps (run with four threads beside the sign-off run).

.. list-table:: Own checks of the clean run
   :header-rows: 1

   * - Check
     - Base
     - Reduced
   * - ``clock_report``
     - insertion 2.094 ns, skew 0.321 ns
     - insertion 2.107 ns, skew 0.329 ns
   * - ``equivalence_final``
     - final netlist equals the patched RTL
     - final netlist equals the patched RTL
   * - ``scan_shift``
     - 8 chains, 160 to 724 flops
     - 8 chains, 160 to 724 flops
   * - ``startup_x``
     - no control output unknown
     - no control output unknown
   * - ``latency``
     - 8 cycles worst over 12 runs
     - 8 cycles worst over 12 runs
   * - ``survivors``
     - 7 caught, 2 proved
     - 7 caught, 2 proved
   * - ``utilization``
     - 53.66% in the final database
     - 56.48% in the final database
   * - ``idle_power``
     - 3.1% (0.705 of 22.571 mW)
     - 3.0% (0.677 of 22.257 mW)
   * - ``handoff_sdc``
     - every mode and corner within tolerance, slow setup 0.323 against 0.401 ns
     - every mode and corner within tolerance, slow setup 0.461 against 0.626 ns
   * - ``compare_models``
     - setup within 7 ps, hold within 32 ps; ``scan_out[5]`` 0.208 ns short at slow without derates
     - passed, figures in the excerpt
   * - ``pins``
     -
     - 179 north, east and west pins in place from the north-west corner, 120 south pins in order, in the final
       layout and the committed pin file

The excerpt ``runs/excerpts/make_signoff_9b94446.txt`` holds the check lines of both sign-off runs and the own
checks' result lines. The floorplan check (``check``) is not part of release 1.1's own checks, because it judges a
placed database that the ECO does not rebuild. The stricter antenna deck and the kit's extra DRC rules were not run
on the release 1.1 layouts.

Release 1.0 was judged again in the same clone afterwards, by ``make signoff_1.0``, with the sign-off configuration
split into shared files and the corrected idle power check. It took 2,869 s, with the layouts already built:

.. code-block:: text

   SIGNOFF PASS echo_eq-base: 31 passed; not applicable: frozen, levels, faults
   base: 11 passed, 0 failed
   SIGNOFF PASS echo_eq-reduced: 32 passed; not applicable: levels, faults
   reduced: 12 passed, 0 failed
   release 1.0, outlines failed: 0 of 2
