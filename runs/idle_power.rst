Idle power
==========

The first measurement on the routed layout (``make idle_power``: power of the final netlist with extracted
parasitics at the typical corner, activity from the bench's ``idle`` and ``workload`` runs, standard cells only)
failed the 15% limit:

.. code-block:: text

   idle_power: FAIL, idle 2.826 mW is 43.1% of workload 6.561 mW (limit 15%)

All six clock gates were closed in the idle window. The idle figure was 1.43 mW of clock tree and 1.15 mW in the
542 registers left on the free-running clocks (469 on ``clk``, 73 on ``clk_axi``): the port data registers and
output slices of every interface, the whole sequencer and the AXI capture and read-data registers. The port
registers sit at all four edges, so their free clock also pulled tree buffers and wire across the die.

The fix, in the RTL before the freeze, moved every register that does not need the free clock behind a gate. The
port data registers now load through their unit's gate, which the valid at the pin opens; the input delays leave
the gate's latch more than 1 ns of slack (``rem_valid``, the tightest). The carrier equalizer's port registers and
the sequencer got gates of their own, so the block has eight. 18 registers stay on the free clocks: the valid and
ready handshake registers and the reset synchronizers. A copy of the design with the gated sequencer beside an
ungated one matched on every output in all bench runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Registers on free clocks
     - 542
     - 18
   * - Idle power (mW)
     - 2.826
     - 0.523
   * - Workload power (mW)
     - 6.561
     - 4.786
   * - Ratio (limit 15%)
     - 43.1%
     - 10.9%
   * - Synthesized cells
     - 42,199
     - 42,264
   * - Setup slack after the ECO stage (ns)
     - +0.645
     - +0.598

The after figures were repeated by ``make own_checks`` on the signed-off layout of commit 90ea8ad:
``idle_power: PASS, idle 0.523 mW is 10.9% of workload 4.786 mW``. Of the idle figure, 0.480 mW is the clock tree
up to the gates and to the 18 free registers.

Both measurements of this record, the 43.1% before the fix and the 10.9% after it, were made the same way as the
release 1.0 figures. Each net's toggles were divided by the span of the whole dump file, which ran on past the
window to the end of the simulation, and the power analysis saw no wires. Both workload figures therefore
understate full load, and both ratios are too high. They were not measured again on these earlier layouts. The
corrected check and its figures are in the run record "Activity window of the idle power check".
