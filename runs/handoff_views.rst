Hand-off constraints and timing models
======================================

The constraints of both modes take their port budgets from the mean clock arrival of the built tree, through the
procedures that the sign-off installation provides. The hand-off views now carry a plain SDC file for each mode, in
which every port delay is written out against its clock and a named register clock pin, so that the chip can read
the constraints without that installation. The files were checked against the last sign-off runs of both outlines,
and the Liberty models' port timing was compared with the block's own static timing. Everything ran on the final
databases of the last sign-off runs (base and reduced), with the scripts of this record uncommitted on top of
5a603c3.

Hand-off constraints
--------------------

``VIEW=sdc_func`` and ``VIEW=sdc_shift`` of ``flow/views.tcl`` read the final database, the libraries and the
view's parasitics of all three corners, set the clock-tree flag and read the mode's constraints as sign-off does
after the tree. Each clock's budgets therefore refer to the register clock pin nearest the mean arrival at all
three corners together. The timer's constraints are then written out, and every port setting is grouped again by
everything but its port, a whole bus as ``bus[*]``. The file keeps the clocks, uncertainties, derates, case
analysis, drivers and loads. Its first line is the header of the other views.

The hand-off files of both modes name the same pins. Sign-off reads each corner in a session of its own, so it
takes a pin for each corner, and on its own parasitics.

.. list-table:: Reference pins, the clock pin of each register named (names without the register's suffix)
   :header-rows: 1

   * - Outline
     - Clock
     - Hand-off file, all corners
     - Sign-off, slow / typical / fast
   * - base
     - ``clk``
     - ``history_banks[3].u_bank.rdata[6]``
     - ``u_sample_buffer.queue_word[80]``, ``u_sum_queue.entry_i[303]``, ``u_sample_buffer.head_row[0]``
   * - base
     - ``clk_axi``
     - ``u_axi_regs.tap_data_i[11]``
     - ``u_axi_regs.tap_data_q[10]`` at every corner
   * - reduced
     - ``clk``
     - ``u_tap_store.operand_q[49]``
     - ``u_sum_queue.entry_base[26]``, ``u_sample_buffer.head_pair_i[0]``, ``u_tap_store.operand_q[3]``
   * - reduced
     - ``clk_axi``
     - ``u_axi_reset.first_stage``
     - ``u_axi_regs.axi_rdata[9]``, ``axi_rdata[9]``, ``axi_rdata[8]``

The arrivals at the two base pins in the three-corner session equal those of OpenSTA sessions with one corner each,
to 0.5 ps at every corner.

Check of the hand-off constraints
---------------------------------

``scripts/check_handoff_sdc.tcl`` runs in OpenSTA (``sta``) for one mode. It reads the final netlist, the slow and
fast libraries and the view's parasitics, and fails on any of the following:

- the file names ``/opt/signoff``, ``source`` or the budget procedures, holds a command that is not SDC, a nested
  command other than an object query, or a variable outside a braced name;
- reading it gives an error or a warning, or uses ``source`` (refused while the file is read);
- a port setting as the timer holds it (port, side, edge, clock, delay, with or without reference pin, driver,
  load) or a clock, uncertainty, case or derate line differs from sign-off's effective constraints of the same
  mode and corner;
- ``check_setup`` reports an unconstrained endpoint, an input or output without delay, an unclocked register, a
  loop, or a clock problem;
- a worst slack of any kind (setup, recovery, output setup, hold, removal, output hold) lies further from
  sign-off's item than 2% of the period of ``clk`` in the mode, which is 0.182 ns in ``func`` and 0.800 ns in
  ``shift``.

.. code-block:: text

   MODE=func BLOCK=echo_eq BUILD=build/echo_eq VIEWS=build/handoff/base/views SIGNOFF_OUT=build/signoff/echo_eq \
       sta -no_init -no_splash -threads 2 -exit scripts/check_handoff_sdc.tcl

All eight lines passed, and every mode and corner held 893 port settings and 12 other lines as sign-off's. The
setup and hold columns are the worst of the three late and the three early kinds. Logs are in
``build/handoff/OUTLINE/check_handoff_sdc.MODE.log``.

.. list-table:: Worst slack from the hand-off constraints against sign-off (ns)
   :header-rows: 1

   * - Outline
     - Mode
     - Corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
     - Largest difference, kind
   * - base
     - func
     - slow
     - 0.337
     - 0.452
     - 0.363
     - 0.369
     - -0.115, setup
   * - base
     - func
     - fast
     - 2.952
     - 2.777
     - 0.105
     - 0.092
     - +0.175, setup
   * - base
     - shift
     - slow
     - 26.608
     - 26.639
     - 0.363
     - 0.369
     - +0.089, removal
   * - base
     - shift
     - fast
     - 29.939
     - 29.967
     - 0.105
     - 0.092
     - +0.039, removal
   * - reduced
     - func
     - slow
     - 0.461
     - 0.626
     - 0.366
     - 0.335
     - -0.165, setup
   * - reduced
     - func
     - fast
     - 3.119
     - 2.978
     - 0.114
     - 0.081
     - +0.141, setup
   * - reduced
     - shift
     - slow
     - 26.397
     - 26.351
     - 0.366
     - 0.335
     - +0.046, setup
   * - reduced
     - shift
     - fast
     - 30.208
     - 30.216
     - 0.114
     - 0.081
     - +0.033, hold

Most of the difference comes from the parasitics. The view's parasitics come from the layout tool's extraction,
while sign-off extracts its own. A copy of the check outside the repository, reading sign-off's parasitics in place
of the view's, gave sign-off's worst setup and hold at slow exactly (0.452 and 0.369 on the base, 0.626 and 0.335 on
the reduced outline) and its hold at fast (0.092, 0.081). What remained lies on items whose worst path starts or
ends at a port, and comes from the reference pins: at most 0.079 ns on the base (output setup in shift at slow, and
0.072 ns on output hold at slow in both modes) and 0.017 ns on the reduced outline. Note that on the base at fast
and the reduced outline at slow the setup difference is within 7 and 17 ps of the tolerance, so a small change of
layout can fail the check on extraction alone.

Liberty models against the block's own timing
---------------------------------------------

``scripts/compare_models.py`` times the block in OpenSTA from the final netlist, each corner's parasitics and the
hand-off functional constraints less their port delays. A second session times the corner's model alone, in a
wrapper with the block's ports, under the same clocks, drivers (``sg13g2_buf_4``) and loads (10 fF), with
propagated clocks. Both put a delay of 0 on every port against one clock at a time and keep the paths launched and
captured by that clock. An input's setup figure is its worst data arrival less the capture clock's arrival plus
the check, and its hold figure the reverse. An output's figures are its late and early arrivals. The difference is
the model's figure less the block's, so a positive setup or hold difference and a negative early output difference
are pessimistic. Every setup, hold and clock-to-output group of the model must find both figures, and every port
that the block times must have a group, or the script fails. The clock pin groups (pulse width, period and clock
tree path, 8 at each corner) are not compared.

.. code-block:: text

   python3 scripts/compare_models.py --build build/echo_eq --views build/handoff/base/views \
       --out build/handoff/base/models
   python3 scripts/compare_models.py --build build/echo_eq --views build/handoff/base/views \
       --out build/handoff/base/models_without_derates --without-derates

Each corner compared 166 setup, 166 hold and 224 clock-to-output groups on both outlines, and nothing failed to
compare. Logs are in ``build/handoff/OUTLINE/compare_models.log``.

.. list-table:: Worst difference, model less block (ns)
   :header-rows: 1

   * - Outline
     - Corner
     - Input setup
     - Input hold
     - Output delay
   * - base
     - slow
     - +0.007, ``axi_wvalid`` fall
     - +0.035, ``axi_arvalid`` fall
     - -0.209, ``scan_out[5]`` late rise (4.201 against 4.409)
   * - base
     - typical
     - +0.008, ``axi_wvalid`` fall
     - +0.021, ``axi_awvalid`` rise
     - +0.127, ``scan_out[5]`` early rise (2.527 against 2.400)
   * - base
     - fast
     - +0.007, ``axi_araddr[6]`` fall
     - +0.015, ``axi_arvalid`` fall
     - +0.080, ``scan_out[5]`` early rise (1.588 against 1.508)
   * - reduced
     - slow
     - +0.007, ``axi_araddr[6]`` fall
     - +0.032, ``axi_wvalid`` rise
     - -0.202, ``scan_out[5]`` late rise (4.057 against 4.259)
   * - reduced
     - typical
     - +0.007, ``axi_araddr[7]`` rise
     - +0.024, ``smp_valid`` fall
     - +0.125, ``scan_out[5]`` early rise (2.472 against 2.347)
   * - reduced
     - fast
     - +0.007, ``axi_araddr[6]`` fall
     - +0.015, ``fft_ready`` fall
     - +0.078, ``scan_out[5]`` early rise (1.560 against 1.482)

The input checks of the models follow the block to 8 ps in setup and 35 ps in hold, on the pessimistic side. The
clock-to-output arcs do not: over all 672 figures of each side and outline the late arcs are 4.6 to 4.8% shorter and
the early arcs 5.2 to 5.4% longer than the block's arrivals, which is the constraints' on-chip variation derate
(1.05 late, 0.95 early). With the derates left out of the block's timing (``--without-derates``) the outputs agree
to 4 ps at every corner and the inputs move apart by up to 0.270 ns. The models thus carry the derates in their
setup and hold checks but leave them out of their clock-to-output arcs. Scaled by the same derates, the models'
output figures give the block's arrivals to 5 ps (from the two sessions' logs), so a chip that derates the model's
cell delays by 5% gets them back. One that does not sees the outputs up to 0.209 ns early at the slow corner, on
``scan_out[5]``, the latest output.

With ideal clocks OpenSTA subtracts the model's clock tree delay (its clock tree path groups) from every check and
clock-to-output arc, so the models give the figures above only with propagated clocks.

Faults
------

Each deliberate bad input was applied to a copy of the base's views in ``build/handoff/fault_*`` and failed as
intended:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``tests/cases/faults/handoff_input_delay_removed.sed``: ``smp_first`` loses its late input delay
     - exit 1. The constraint comparison failed at both corners (``missing set_input_delay smp_first max both``).
       ``check_setup`` and every slack line passed, because the port keeps its early delay and other ports reach
       the same registers.
   * - ``tests/cases/faults/handoff_signoff_sourced.sed``: the file sources ``/opt/signoff/sdc.tcl``
     - exit 1. The text check named ``/opt/signoff`` and ``source``, reading stopped at the refused ``source``
       (``the hand-off constraints source /opt/signoff/sdc.tcl``), and both corners were reported as not timed.
   * - ``tests/cases/faults/handoff_model_wrong_clock.sed``: the slow model times ``axi_arvalid`` against ``clk``
     - exit 1 (slow corner only). Eight lines: the model's four ``clk`` figures are missing from the block's
       timing, and the block's four ``clk_axi`` figures have no group in the model.

Not run, and weaknesses
-----------------------

- The check compares the slow and fast corners only. The typical corner was compared for the models alone.
- Minimum pulse width and period are compared neither with sign-off nor with the models.
- The check can't hide ``/opt/signoff`` from the session. It refuses ``source`` while the file is read and checks
  the text, so a file that needs the installation fails, but nothing keeps the rest of the session away from it.
- The reference pins are chosen on the view's parasitics, not on sign-off's, and once for all corners. On the same
  parasitics this moved port slack by up to 0.079 ns against sign-off's choice (base, output setup in shift at
  slow).
- The views were written into ``build/handoff/OUTLINE/views`` through a scratch makefile with the rules proposed
  for the Makefile. The corner views and model constraints written there are byte for byte those of
  ``build/echo_eq/views`` and ``build/echo_eq_reduced/views``, so the new ``VIEWS`` setting leaves the default
  output unchanged. ``make views`` itself was not run, and no sign-off run was made on these files.
- A timing model was written from an empty model constraints file without an error (seen once, when that file was
  empty in the scratch folder): the log only says that no path is timed, with infinite slacks. The corner view
  does not fail on it.
