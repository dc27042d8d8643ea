Rebuild from a clean checkout
=============================

``make signoff`` ran in a fresh clone of commit 1f90bbf with an empty build folder: synthesis, every layout stage
to the GDS, the whole sign-off run, then the project's own checks. It took 22 minutes 39 seconds on eight threads.
Every figure equals that of the earlier run on the working build, because each stage is deterministic at a fixed
thread count.

.. code-block:: text

   figures: bench_symbol_cycles=49536 synth_cells=42255 die_area_um2=4.1498e+06 core_area_um2=4.0554e+06
            cell_area_um2=7.6527e+05 wire_length_um=2.9643e+06 power_mw=24.168 period_ns=9.1145
            setup_slack_ns=0.45161 hold_slack_ns=0.021591
   SIGNOFF PASS echo_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   equivalence_final: PASS
   scan_shift: PASS, 8 chains, 128 bits each checked after exactly 139 to 709 shifts
   startup_x: PASS, no control output unknown over 1192 clk cycles after the reset release
   latency: PASS, worst equalizer latency 8 cycles over 11 runs
   utilization: PASS, 52.19% (cells 712769 um2, macros 1403841 um2, core 4055365 um2) in 7_place
   idle_power: PASS, idle 0.523 mW is 10.9% of workload 4.786 mW
   8 passed, 0 failed

The hand-off views and their ``rebuilt`` check were added after this commit, so this run did not build or judge
them.
