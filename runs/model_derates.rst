Timing model derates
====================

The timing models of every release take their setup and hold checks from the block's derated timing, but their
clock-to-output arcs leave the 5% on-chip variation out. The release 1.2 views were to carry the sign-off derates in
those arcs too. This record gives what was tried on the release 1.2 base (``build/echo_eq_spares``, views written
by ``flow/views.tcl`` into a folder of their own, slow corner unless named) and why the models still leave the
derates out.

Model writer
------------

Each output of the model has an early and a late clock-to-output group for each clock (the early one carries an
``sdf_cond``), and both hold the underated delays: for ``scan_out[5]`` at slow they start at 4.035 ns (early) and
4.039 ns (late). To see which settings reach them, the model constraints were read without their derates and
with a late derate of 1.5 and an early one of 0.5 of each kind. Every setting moved the session's own arrival at
``scan_out[5]``, and none changed any clock-to-output group.

.. list-table::
   :header-rows: 1

   * - Derate
     - Session's arrival, late / early (ns)
     - Groups that changed
   * - none
     - 4.087 / 4.028
     - (reference)
   * - design-wide, after the parasitics
     - 6.131 / 2.014
     - setup 166 of 166, hold 166 of 166, pulse width and period; clock-to-output 0 of 224
   * - design-wide, before the parasitics
     - 6.131 / 2.014
     - the same; clock-to-output 0 of 224
   * - ``-data``, ``-clock``, ``-cell_delay``, ``-net_delay``, ``-rise``
     - 5.251 / 2.894 to 4.189 / 3.926
     - checks only; clock-to-output 0
   * - ``-cell_check``
     - 4.087 / 4.028
     - checks only
   * - on every cell, library cell or net
     - up to 6.029 late
     - clock-to-output 0
   * - with corners defined, for one corner or scene
     - 6.131 / 2.014
     - clock-to-output 0

``write_timing_model`` takes only ``-scene``, ``-library_name``, ``-cell_name`` and ``-corner``. In OpenSTA's
source the model writer sets the derating factors aside while it times the arcs, on purpose, so that a chip that
derates the model's instance does not derate it twice. The models therefore leave the derates out, and the integration notes keep
their instruction to the chip.

Scaling the early and late tables by 0.95 and 1.05 after the writer was tried as well. It is exact for this block,
whose constraints derate every cell and wire alike, and it brought every output within 5 ps of the block. It was
not adopted, because the chip would then have to leave the block's instance out of its own derates for release
1.2 while applying them to the models of releases 1.0 and 1.1, and a chip that derated it as usual would time the
outputs 0.215 ns late.

Check of the instruction
------------------------

``scripts/compare_models.py`` now times each model as the integration notes tell the chip to: with the
constraints' early and late cell derates on the model's instance. It fails when any clock-to-output figure differs
from the block's derated arrival by more than 10 ps. On the release 1.2 base:

.. code-block:: text

   slow_1p08V_125C  output delay    224   +0.005  dem_i[10]        clk      early fall     2.380    2.375
   typ_1p20V_25C    output delay    224   +0.004  scan_out[4]      clk      early rise     2.158    2.154
   fast_1p32V_m40C  output delay    224   +0.003  scan_out[5]      clk      early fall     1.486    1.484

About 3 ps of the early gap is the driver of the clock port, which only the block's session derates. On models
whose tables were scaled as above, the same check fails, since the chip's derates then count twice:

.. code-block:: text

   slow_1p08V_125C  output delay    224   +0.215  scan_out[5]      clk      late rise      4.617    4.402
   FAIL slow_1p08V_125C: 448 of 448 clock-to-output figures differ from the block's arrivals by more than 0.010 ns

The item stays open: the models' clock-to-output arcs carry no derates, and the chip must apply its own 5% to
the model's instance.
