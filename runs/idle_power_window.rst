Activity window of the idle power check
=======================================

The idle power check (``make idle_power``) compares the standard-cell power of the final netlist in two windows of
bench runs at the typical corner: the idle stretch of the ``idle`` run and one symbol period of the ``workload``
run. In release 1.0 it gave 10.9% on the base and 10.5% on the reduced outline, against a limit of 15%. Both
figures were wrong, for two reasons.

Cause
-----

Each run dumps the netlist's top-level nets from the start of its window and switches the dump off at the window's
end, but the simulator writes the file's last time stamp only when the run ends. The power analysis divides every
net's toggles by the span of the file. The workload window (2,260,595.547 to 2,712,066.651 ns, 451 us) was therefore
averaged over 1,819 us, up to the end of the run at 4,079,822.859 ns. The idle window (21,477 to 203,757 ns) ran on
to 1,238,706.525 ns in the same way, but the idle figure is almost all clock tree and did not move.

The power script extracted the routed parasitics but never read them back, so the power analysis saw no wire
capacitance. The flow's ECO stage writes its extraction to a SPEF and reads it back for this reason. The fault
showed when the corrected window was set against the sign-off command's power check, which gives 24.18 mW on the
base over the whole workload run, 2.46 mW of it in macros. Its 21.72 mW in standard cells, an average over the
whole run, lay above the 18.01 mW that the full-load window gave without wires.

Fix
---

The bench's window module prints its window to the picosecond (``WINDOW 2260595.547 2712066.651``, in ns). Before
the power runs, ``scripts/vcd_window.py cut`` truncates each dump at its window's end, which drops the switched-off
values and the late time stamp, so the file ends at the window's end. ``scripts/vcd_window.py check`` then fails
unless the dump's first and last time stamps equal the printed window exactly. It also fails on a log without
exactly one ``WINDOW`` line with times, and the cut fails on a dump that is switched off inside its window or ends
before it. ``scripts/power.tcl`` writes the extraction to a SPEF beside its report and reads it back, and writes
the report with four decimals in place of two.

Results
-------

``make idle_power THREADS=4`` and ``make idle_power VARIANT=reduced THREADS=4`` ran side by side on the final
layouts in the build folder, those of release 1.0, in 264 and 262 s:

.. code-block:: text

   idle_power: PASS, idle 0.702 mW is 3.1% of workload 22.477 mW (limit 15%, standard cells, extracted parasitics, typical corner)
   idle_power: PASS, idle 0.676 mW is 3.1% of workload 22.132 mW (limit 15%, standard cells, extracted parasitics, typical corner)

.. list-table:: Standard-cell power at the typical corner
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Window only
     - After
   * - Base, idle (mW)
     - 0.523
     - 0.524
     - 0.702
   * - Base, workload (mW)
     - 4.786
     - 18.014
     - 22.477
   * - Base, ratio (limit 15%)
     - 10.9%
     - 2.9%
     - 3.1%
   * - Reduced, idle (mW)
     - 0.506
     - 0.507
     - 0.676
   * - Reduced, workload (mW)
     - 4.796
     - 18.078
     - 22.132
   * - Reduced, ratio (limit 15%)
     - 10.5%
     - 2.8%
     - 3.1%

The release 1.0 column is from the section "Own checks" of the run record "Release 1.0". The window-only column is
the earlier power script, with four decimals in its report, run by hand on the cut dumps of the two runs above. With
the wires, the base's workload window comes to 22.48 mW in standard cells, 3.5% above the sign-off command's average
of 21.72 mW over the whole run, and the reduced outline's 22.13 mW is 3.1% above its 21.46 mW (23.92 mW less 2.46 mW
of macros). Idle rises by a third with the wires, nearly all of it in the clock tree (0.480 to 0.659 mW on the
base).

Fault test
----------

``tests/cases/faults/idle_power_span_past_window.vcd`` is a small dump of the workload window that is switched off
at the window's end and runs on to the end of the simulation, as the release runs did. The log beside it holds its
``WINDOW`` line. The check refused it with exit 1:

.. code-block:: text

   python3 scripts/vcd_window.py check tests/cases/faults/idle_power_span_past_window.vcd tests/cases/faults/idle_power_span_past_window.log
   idle_power: FAIL, tests/cases/faults/idle_power_span_past_window.vcd: the dump spans 2260595.547 to 4079822.859 ns, not its run's window 2260595.547 to 2712066.651 ns

A copy of the fault dump passed the check after ``cut``. The check also refused the reduced outline's release 1.0
dumps before the rerun replaced them. Their logs still printed whole nanoseconds.

.. code-block:: text

   idle_power: FAIL, build/echo_eq_reduced/checks/idle_power/idle.vcd: the dump spans 21477 to 1238706.525 ns, not its run's window 21477 to 203757 ns
   idle_power: FAIL, build/echo_eq_reduced/checks/idle_power/workload.vcd: the dump spans 2260595.547 to 4079822.859 ns, not its run's window 2260595 to 2712066 ns

The cut was also run on small hand-written dumps. It failed on a dump switched off inside its window, on one that
ends before it, on one with no time stamp inside the window and on a window off the dump's time step. On random
dumps read in blocks of 1 byte to 16 MB it gave the same file as a plain cut line by line.

Not run
-------

- No sign-off run was made. The sign-off figures are from the reports of the release 1.0 runs.
- Only ``idle_power`` was rerun, not ``make own_checks`` or ``make signoff``.
- The activity still comes from runs without cell delays, so glitch power is left out, as in the sign-off command's
  power check.
- The earlier layouts of the run record "Idle power" were not measured again. The records of earlier runs that
  quote 10.9% and 10.5% were left as they were, apart from a note in the release 1.0 record.
