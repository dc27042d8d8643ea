First routed layout and sign-off
================================

The flow ran from synthesis to GDS on ``LANES`` = 3 (working tree) with the designed clock tree, and the
sign-off command ran in full on the result. Detailed routing on Metal2 to Metal5 closed with no violation, one
antenna diode was added, and the ECO stage found setup and hold met on its own extraction (setup 0.632 ns, hold
0.022 ns), so it made no change. The sign-off run took 17 minutes and passed DRC, LVS, IR drop, power, the
clock checks, routing, gate simulation and the equivalence checks. It failed on five checks:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": ...
         fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ...
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 50956 loaded nets have no or partial parasitics (unrouted or open?): _00472_
   FAIL  electrical   12 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 16 pins over; worst history_leaf_00110926/X 44 (at most 8), ...
         fail port_buffers: 187 ports meet logic with no buffer or pad between: axi_araddr[2], ...
   FAIL  slack        40 of 42 items passed
         fail hold/func/fast_1p32V_m40C: -0.015653 ns (at least 0), scan_in[7] to u_axi_reset.first_stage$_DFF_P_/SCD
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for echo_eq: run once with --record, and commit it

Diagnosis and fixes:

- The constant outputs are ``axi_bresp`` and ``axi_rresp``, which always answer OKAY, and the unread inputs are
  address bits 1 and 0 and the top byte of ``axi_wdata`` with its strobe, which no register field reaches. All
  are listed under ``[[allow]]`` with the interface document's reason.
- The tree builder kept the fanout limit of 8 at the leaf clusters but let the root of a leaf tree drive up to
  44 cluster buffers. The clock tree stage now sets the fanout limit on the design before the tree is built,
  and the leaf trees then have two levels where they need them.
- No port had a buffer of its own. The placement stage now buffers every port, and the test inputs under case
  analysis (``scan_en``, ``scan_mode``) by hand.
- The hold miss lies on a scan input that goes straight to the first flop of the ``clk_axi`` chain. The ECO
  stage met hold by 22 ps on its own extraction, and the sign-off extraction read 38 ps less. The ECO stage now
  also runs when hold slack is under 0.05 ns, and the port buffer adds delay on this path as well.
- The net without parasitics was routed and connected (the routing check found no open), but the sign-off
  extraction gave it no segments. It did not recur on the next layout, whose routing differs, and was not
  traced further.
- The record row is written by a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - After the fixes
   * - Setup slack, slow corner (ns)
     - 0.593
     - 0.452
   * - Hold slack, fast corner (ns)
     - -0.016
     - 0.022
   * - Clock pins over the fanout limit
     - 16
     - 0
   * - Ports without a buffer
     - 187
     - 0
   * - Nets without parasitics
     - 1
     - 0

The second column comes from ``signoff run --only structure,parasitics,electrical,slack,clocks`` on the rebuilt
layout, which passed all five.

A full run with ``--record`` on the rebuilt layout then passed in 18 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=7.6527e+05 wire_length_um=2.9643e+06 power_mw=24.168 period_ns=9.1145
            setup_slack_ns=0.45161 hold_slack_ns=0.021591 ...
   SIGNOFF PASS echo_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its clock figures are a mean latency of 1.96 ns, a skew of 0.26 ns and 0.14 ns between the port registers and
their mean, with a clock slew of 53 ps at the typical corner. The static drop is 0.05% of the supply at 24.2 mW.

Not checked in this run: the PDK's extra DRC rules, which the configuration leaves out for a die of this size,
and the record check, which only writes the figures on a run with ``--record``. No ``[[fault]]`` is listed, so
the faults check did not run.

``make signoff`` then rebuilt every stage, with the ECO stage now removing the wires of the six nets that its hold
repair touched, and ran the sign-off command and the project's own checks in 26 minutes. The command passed
with the same slack and area, and its record check held the figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS echo_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_report: build/echo_eq/final.def meets the insertion limit of 2.7 ns
   idle_power: PASS, idle 0.523 mW is 10.9% of workload 4.786 mW (limit 15%, ...)
   8 passed, 0 failed
