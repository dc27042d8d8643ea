Runs
====

Each run that decided something has a record in this folder. Figures are those of the sign-off command where it
ran, else of the flow's own reports. Setup and hold slack are the worst over both modes and all corners, and
overflow counts tracks over the real capacity after global route. Cell area leaves out the memories and the
fill cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``LANES``
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC count
     - Cell area (mm²)
     - Utilization
   * - :doc:`outline_lanes3`
     - before 90ea8ad (flow uncommitted)
     - 3
     - global route
     - 0 (slack 0.628)
     - 0
     - -0.714 (ideal clocks, before hold repair)
     - 0
     - not run
     - 0.706
     - 52.0%
   * - :doc:`clock_tree`
     - before 90ea8ad (flow uncommitted)
     - 3
     - clock tree
     - 0 (slack 0.897)
     - 0
     - 0.100 (margin of the repair)
     - not run
     - not run
     - 0.745
     - 53.0%
   * - :doc:`first_signoff`, first layout
     - before 90ea8ad (flow uncommitted)
     - 3
     - sign-off, FAIL
     - 0 (slack 0.593)
     - 0
     - -0.016
     - 0
     - 0
     - 0.763
     - 53.4%
   * - :doc:`first_signoff`, after the fixes
     - 90ea8ad (RTL 3447489)
     - 3
     - sign-off, PASS
     - 0 (slack 0.452)
     - 0
     - 0.022
     - 0
     - 0
     - 0.765
     - 53.5%
   * - :doc:`first_signoff`, ``make signoff``
     - 90ea8ad (RTL 3447489)
     - 3
     - sign-off, PASS, own checks 8 of 8
     - 0 (slack 0.452)
     - 0
     - 0.022
     - 0
     - 0
     - 0.765
     - 53.5%
   * - :doc:`idle_power`
     - 3447489
     - 3
     - final, own checks
     - 0 (slack 0.598)
     - 0
     - 0.075
     - 0
     - not run
     - not recorded
     - not recorded
   * - :doc:`clean_rebuild`
     - 1f90bbf
     - 3
     - sign-off, PASS, own checks 8 of 8
     - 0 (slack 0.452)
     - 0
     - 0.022
     - 0
     - 0
     - 0.765
     - 53.5%
   * - :doc:`reduced_outline`
     - after d149868 (variant uncommitted)
     - 3
     - sign-off, OPEN (one hold path)
     - 0 (slack 0.626)
     - 0
     - -0.002
     - 0
     - 0
     - 0.764
     - 56.3%
   * - :doc:`eco_port_timing`
     - 29c8d80
     - 3
     - sign-off, FAIL on rebuilt only (views updated after)
     - 0 (slack 0.452)
     - 0
     - 0.092
     - 0
     - 0
     - 0.768
     - 53.5%
   * - :doc:`reduced_outline`, second run
     - 29c8d80
     - 3
     - sign-off, 29 passed, slack failed on stale pending rows only
     - 0 (slack 0.626)
     - 0
     - 0.081
     - 0
     - 0
     - 0.766
     - 54.94% placed
   * - :doc:`release_1_0`, base
     - 8eb03f8
     - 3
     - sign-off, PASS (release), own checks 11 of 11
     - 0 (slack 0.452)
     - 0
     - 0.092
     - 0
     - 0
     - 0.768
     - 52.19% placed
   * - :doc:`release_1_0`, reduced
     - 8eb03f8
     - 3
     - sign-off, PASS (release), own checks 12 of 12
     - 0 (slack 0.626)
     - 0
     - 0.081
     - 0
     - 0
     - 0.766
     - 54.94% placed
   * - :doc:`eco_schedule`, base, first sign-off
     - before c751cbc (stage uncommitted)
     - 3
     - ECO, sign-off FAIL (slack, frozen, equiv, rtl, record)
     - -0.093
     - -0.093
     - 0.095
     - 0
     - 0
     - 0.772
     - 53.7% final
   * - :doc:`eco_schedule`, base
     - 49754e0
     - 3
     - ECO, sign-off PASS, own checks 10 of 10
     - 0 (slack 0.401)
     - 0
     - 0.096
     - 0
     - 0
     - 0.772
     - 53.66% final
   * - :doc:`eco_schedule`, reduced
     - 49754e0
     - 3
     - ECO, sign-off PASS, own checks 11 of 11
     - 0 (slack 0.626)
     - 0
     - 0.081
     - 0
     - 0
     - 0.770
     - 56.48% final
   * - :doc:`spares`, base, first layout
     - 3e019b2
     - 3
     - spare ECO, frozen ``nets_rerouted`` 420 over the bound
     - 0 (slack 0.501, router's extraction)
     - 0
     - 0.111
     - 0
     - 0
     - 0.785
     - 53.98% final with the spares
   * - :doc:`spares`, base
     - 6edab48
     - 3
     - spare ECO, sign-off PASS, own checks 12 of 12
     - 0 (slack 0.399)
     - 0
     - 0.096
     - 0
     - 0
     - 0.785
     - 53.66% final, 53.98% with the spares
   * - :doc:`spares`, reduced
     - 6edab48
     - 3
     - spare ECO, sign-off PASS, own checks 13 of 13
     - 0 (slack 0.621)
     - 0
     - 0.081
     - 0
     - 0
     - 0.783
     - 56.48% final, 56.81% with the spares
   * - :doc:`metal_eco`, base, first plan
     - 8a51d52
     - 3
     - metal ECO, sign-off FAIL on ``electrical`` alone (fanout over 8 on five pins)
     - 0 (slack 0.398)
     - 0
     - 0.033
     - 0
     - 0
     - 0.785
     - 53.66% final
   * - :doc:`metal_eco`, base
     - 54c6a7b
     - 3
     - metal ECO, sign-off PASS (31 checks), own checks 12 of 12
     - 0 (slack 0.360)
     - 0
     - 0.036
     - 0
     - 0
     - 0.785
     - 53.66% final
   * - :doc:`metal_eco`, reduced
     - 54c6a7b
     - 3
     - metal ECO, sign-off PASS (31 checks), own checks 13 of 13
     - 0 (slack 0.620)
     - 0
     - 0.081
     - 0
     - 0
     - 0.783
     - 56.48% final
   * - :doc:`metal_eco`, base, ``make signoff`` in a clean clone
     - 231939f
     - 3
     - releases 1.0 to 1.3 rebuilt, sign-off PASS (32 checks), own checks 12 of 12
     - 0 (slack 0.360)
     - 0
     - 0.036
     - 0
     - 0
     - 0.785
     - 53.66% final
   * - :doc:`metal_eco`, reduced, ``make signoff`` in a clean clone
     - 231939f
     - 3
     - releases 1.0 to 1.3 rebuilt, sign-off PASS (32 checks), own checks 13 of 13
     - 0 (slack 0.620)
     - 0
     - 0.081
     - 0
     - 0
     - 0.783
     - 56.48% final
   * - :doc:`power_recovery`, base, port registers gated
     - before 9ae1df5 (flow uncommitted)
     - 3
     - sign-off FAIL (clocks: port skew 0.609 ns, clock slew 193.6 ps), 21.10 mW
     - 0 (slack 0.294)
     - 0
     - 0.089
     - 0
     - 0
     - 0.762
     - 51.63% placed
   * - :doc:`power_recovery`, base
     - 9ae1df5 (working build)
     - 3
     - sign-off PASS (30 checks), own checks 15 of 15, 21.61 mW
     - 0 (slack 0.676)
     - 0
     - 0.038
     - 0
     - 0
     - 0.766
     - 51.64% placed
   * - :doc:`power_recovery`, reduced
     - 9ae1df5 (working build)
     - 3
     - sign-off PASS (31 checks), own checks not finished, 21.24 mW
     - 0 (slack 0.662)
     - 0
     - 0.063
     - 0
     - 0
     - 0.764
     - 54.43% placed
   * - :doc:`power_recovery`, base, ``make signoff`` in a clean clone
     - ae22199
     - 3
     - release 2.0 rebuilt, sign-off PASS (31 checks), own checks 15 of 15, 21.61 mW
     - 0 (slack 0.676)
     - 0
     - 0.038
     - 0
     - 0
     - 0.766
     - 51.64% placed
   * - :doc:`power_recovery`, reduced, ``make signoff`` in a clean clone
     - ae22199
     - 3
     - release 2.0 rebuilt, sign-off PASS (32 checks), own checks 16 of 16, 21.24 mW
     - 0 (slack 0.662)
     - 0
     - 0.063
     - 0
     - 0
     - 0.764
     - 54.43% placed
   * - :doc:`compact_outline`, run 1, clock and test pins either side of the tap memory
     - before 9ce072b (flow uncommitted)
     - 3
     - sign-off FAIL (parasitics: one net open after a metal bridge), 21.16 mW
     - 0 (slack 0.770)
     - 0
     - 0.057
     - 0
     - 0
     - 0.763
     - 62.05% placed with spares
   * - :doc:`compact_outline`, run 2, every south pin west of the tap memory, diodes after routing
     - 9ce072b (working build)
     - 3
     - sign-off PASS (30 checks), own checks 15 of 15, one net at 99.9% of an antenna limit, 21.52 mW
     - 0 (slack 0.608)
     - 0
     - 0.077
     - 0
     - 0
     - 0.769
     - 62.06% placed with spares
   * - :doc:`compact_outline`, run 3, antenna pass again after the ECO round
     - 1b41b7b (working build)
     - 3
     - sign-off PASS (30 checks), stricter antenna deck clean at 100% and 99%, 21.52 mW
     - 0 (slack 0.608)
     - 0
     - 0.077
     - 0
     - 0
     - 0.769
     - 62.06% placed with spares
   * - :doc:`compact_outline`, ``make signoff`` in a clean clone
     - 5fb6ffc
     - 3
     - release 3.0 rebuilt, sign-off PASS (31 checks), own checks 15 of 15, 21.52 mW
     - 0 (slack 0.608)
     - 0
     - 0.077
     - 0
     - 0
     - 0.769
     - 62.06% placed with spares
   * - :doc:`memory_test`, run 1, multiplexers on the functional port (flow trial)
     - before 3bf9bf5 (RTL of the first plan)
     - 3
     - global route, stopped for setup
     - -1.920
     - not reported
     - 0.061
     - 0
     - not routed
     - 0.756 placed
     - 63.6% placed with spares
   * - :doc:`memory_test`, run 2, the test port
     - 3bf9bf5 (working build)
     - 3
     - final layout; ``clk`` port fanout 9 of 8
     - 0 (slack 0.772, flow)
     - 0
     - 0.117 (flow)
     - 0
     - 0
     - 0.809
     - 63.26% placed with spares
   * - :doc:`memory_test`, run 3, root buffers on ``clk``
     - 223ca27 (working build)
     - 3
     - final layout; sign-off's layout and timing groups 19 of 19
     - 0 (slack 0.760)
     - 0
     - 0.040
     - 0
     - 0
     - 0.809
     - 63.26% placed with spares
   * - :doc:`memory_test`, ``make signoff`` in a clean clone
     - faebabb
     - 3
     - release 4.0 built, sign-off PASS (31 checks), own checks passing, 21.85 mW
     - 0 (slack 0.760)
     - 0
     - 0.040
     - 0
     - 0
     - 0.809
     - 63.26% placed with spares
   * - :doc:`free_slot`, run 1, a new layout with ``ID`` raised
     - before 46cc32e (working build)
     - 3
     - global route; stopped on the core reset's recovery path
     - -0.694 (flow)
     - -10.189 (flow)
     - 0.098 (flow)
     - 4 gcell edges over their free tracks
     - not routed
     - 0.810
     - 65.8% at global route
   * - :doc:`free_slot`, run 2, a new layout
     - before 46cc32e (working build)
     - 3
     - final layout; sign-off FAIL, ``electrical`` (3 pins) and ``goals`` (22.143 mW)
     - 0 (slack 0.636)
     - 0
     - 0.069
     - 0
     - 0
     - 0.816
     - 63.18% placed with spares
   * - :doc:`free_slot`, run 3, ECO on release 4.0's layout
     - d40af8a (working build)
     - 3
     - release 4.1 built, sign-off PASS (31 checks) with ``--record``, 21.851 mW
     - 0 (slack 0.760)
     - 0
     - 0.040
     - 0
     - 0
     - 0.809
     - 63.26% placed with spares (release 4.0's placement)
   * - :doc:`free_slot`, ``make signoff`` in a clean clone
     - c893b19
     - 3
     - release 4.1 built, sign-off PASS (32 checks), own checks passing, 21.851 mW
     - 0 (slack 0.760)
     - 0
     - 0.040
     - 0
     - 0
     - 0.809
     - 63.26% placed with spares (release 4.0's placement)
   * - :doc:`mutation_survivors`, ``make signoff`` in a clean clone, testbench with ``full_scale``
     - 2602f3c
     - 3
     - release 4.1 built, sign-off PASS (32 checks), own checks passing, 21.851 mW
     - 0 (slack 0.760)
     - 0
     - 0.040
     - 0
     - 0
     - 0.809
     - 63.26% placed with spares (release 4.0's placement)

Records of checks outside the layout runs:

- :doc:`release_history`: releases 1.0 to 3.0, their commits, clean runs and figures.
- :doc:`mutation_survivors`: every mutant that survived the mutation check, settled by ``make survivors``.
- :doc:`long_echo_convergence`: the reference model run to steady state on the long echo.
- :doc:`antenna_strict`: the stricter antenna deck on both outlines' GDS.
- :doc:`handoff_views`: the hand-off constraints without the sign-off installation, and the timing models against
  the block's own timing.
- :doc:`extra_drc_rules`: the kit's full DRC deck with its extra rules on both outlines' GDS of release 1.0 and on
  the base of release 1.2, in three attempts, none finished.
- :doc:`model_derates`: what the model writer does with the derates, and the check of the chip's instruction.
- :doc:`idle_power_window`: the idle power check corrected to its activity window and the extracted wires, and rerun
  on both outlines.
- :doc:`adapt_window`: when ``ADAPT`` decides the error pass of a symbol, read from the sequencer's RTL, and the
  documents corrected to it.
