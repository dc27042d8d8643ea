Stricter antenna deck on both outlines
======================================

The sign-off command judges antennas with OpenROAD's ``check_antennas`` on the routed database, and its DRC runs
the PDK's KLayout decks. The PDK's antenna deck gives a gate diode credit (the limits of Ant.e and Ant.f) when a
diode is anywhere on the finished net, even where only a higher metal joins the two, so it passes a gate that was
unprotected while the lower layers were etched. ``scripts/antenna_strict.py`` makes a stricter copy of that deck
at run time, in which a gate gets diode credit at a layer only where the diode is joined at that layer. The ratios
and the limits are the PDK's. The copy was run once on the final GDS of each outline, the layouts of the last
sign-off runs (GDS written on 23 December at 01:48 and 01:49 UTC), and both were clean.

Deck change
-----------

The script reads the PDK's ``antenna.drc``, applies four text edits and writes the copy to the folder that it is
given. It refuses a folder inside the repository, and it stops if any edit does not match exactly as often as
expected, so a new release of the deck is read again before it is used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line of the PDK's deck
     - Change and reason
   * - ``script_dir = ...``
     - Set to the PDK's rule deck folder, so the copy reads the PDK's rule values.
   * - Inputs of the per-layer ``evaluate_nets``
     - The diode layer is added to the inputs.
   * - Expression of the per-layer ``evaluate_nets``
     - A flag ``d_<layer>_ratio`` is stored beside each layer's ratio, with the deck's own diode area threshold of
       0.16 um², on the nets as joined up to that layer.
   * - Selections of Ant.b, Ant.e, Ant.d and Ant.f
     - The flag of the layer being checked replaces ``has_diode``, the flag of the finished net.

Ant.a, Ant.c, Ant.g, Ant.h and Ant.i do not use the diode flag and are unchanged.

Commands
--------

Each deck ran in one thread, pinned, with the report given as an absolute path. KLayout resolves a relative
report path against the folder of the input GDS, so the first two strict reports were written beside the GDS and
were then moved into ``build/antenna``.

.. code-block:: text

   python3 scripts/antenna_strict.py deck build/antenna
   klayout -b -r build/antenna/antenna_strict.drc -rd input=$PWD/build/echo_eq/final.gds -rd topcell=echo_eq \
       -rd report=$PWD/build/antenna/base/strict.lyrdb -rd threads=1
   klayout -b -r build/antenna/antenna_strict.drc -rd input=$PWD/build/echo_eq_reduced/final.gds -rd topcell=echo_eq \
       -rd report=$PWD/build/antenna/reduced/strict.lyrdb -rd threads=1
   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc \
       -rd input=$PWD/build/echo_eq/final.gds -rd topcell=echo_eq \
       -rd report=$PWD/build/antenna/kit/kit_base.lyrdb -rd threads=1
   python3 scripts/antenna_strict.py check --def build/echo_eq/final.def build/antenna/base/strict.lyrdb

``check`` reads a report and lists every marker with its ratio, its location in the top cell and, given the routed
DEF, the instance, pin and net of the gate. It exits 1 on any marker, on a report that cannot be read, and on a
report that lacks any of the deck's 31 rules, as a run cut short would.

Results
-------

.. list-table:: Runs on the final GDS
   :header-rows: 1

   * - Deck
     - Outline
     - Wall time
     - Peak memory
     - Markers
   * - Strict copy
     - base
     - 24 min 40 s
     - 7.0 GiB
     - 0 in 31 rules
   * - Strict copy
     - reduced
     - 17 min 31 s
     - 6.9 GiB
     - 0 in 31 rules
   * - PDK's deck, unmodified
     - base
     - 17 min 0 s
     - 5.3 GiB
     - 0 in 31 rules

Every rule (Ant.a, Ant.c, Ant.b and Ant.e on Metal1 to TopMetal2, Ant.d and Ant.f on Via1 to TopVia2, Ant.g,
Ant.h and Ant.i) had no marker on either outline:

.. code-block:: text

   PASS  build/antenna/base/strict.lyrdb: no markers in 31 rules
   PASS  build/antenna/reduced/strict.lyrdb: no markers in 31 rules
   PASS  build/antenna/kit/kit_base.lyrdb: no markers in 31 rules

The base holds no antenna diode cell, and the reduced outline holds three (``sg13g2_antennanp``). Every other
diode that the deck counts is a transistor's contacted source or drain, on a signal net mostly the driver's
drain. A marker is written where a ratio reaches its limit.

Margin
------

A clean report gives no ratio, so the margin was surveyed with a probe copy of the strict deck
(``deck --scale 0.5``), whose limits for Ant.b to Ant.f are half the PDK's. It is a survey, never a check. Every
marker of the probe was Ant.b, that is, a gate with no diode joined at that layer.

.. list-table:: Probe at half the limits (Ant.b limit 200)
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Wall time
     - 17 min 8 s
     - 19 min 6 s
   * - Markers (each gate has two, and repeats on each layer)
     - 754
     - 768
   * - Nets with a ratio of 150 or more
     - 59
     - 68
   * - Nets with a ratio of 190 or more
     - 8
     - 9
   * - Worst ratio, Metal2
     - 123.22 (an SRAM pin)
     - 160.83
   * - Worst ratio, Metal3
     - 199.92
     - 197.42
   * - Worst ratio, Metal4
     - 196.94
     - 196.57

The worst nets are ordinary nets between standard cells:

.. code-block:: text

   Ant.b_Metal3   199.92 at (1344.085, 95.350) _61424_ (sg13g2_a22oi_1) pin A2, net net6827
   Ant.b_Metal4   196.94 at (1413.345, 89.560) _39938_ (sg13g2_nand2_1) pin B, net lanes[0].u_lane.product_real[56]
   Ant.b_Metal3   197.42 at (1130.605, 1150.135) hold12413 (sg13g2_dlygate4sd3_1) pin A, net u_sample_buffer.buffer_wdata[220]

``check_antennas -net`` in OpenROAD, on the base DEF with the LEF views, gives the same picture for the first two.
``_61424_/A2`` is at 198.54 on Metal3 against a required 200, which rises to 14,172 from Metal4 on, where the
driver joins. ``_39938_/B`` is at 196.43 on Metal4, and its driver joins on Metal5. On both nets most of the area
is one long Metal3 run. The base's worst net passes the stricter reading by 0.04%, so a small routing change can
break it. The flow repairs antennas with a margin of 30% after global route, but after detailed routing only
where a violation is left, so a net that detailed routing brings close to the limit stays there.

On the base, ``rst_n`` reaches 111.55 on Metal5 with no diode at all, since its driver is outside the block. The
wiring at the top level adds to that net.

Memory pins
-----------

The GDS holds the PDK's SRAM layouts, not black boxes. Only the bit-cell kit's cells that the PDK ships empty
(``RM_IHPSG13_1P_BITKIT_16x2_TAP``, ``_EDGE_TB``, ``_CORNER``, ``_TAP_LR``, ``_POWER_ramtap`` and the three
``_LE_con_*`` cells) have no shapes. At a memory input pin the deck therefore judges the whole net: the drawn input
gates inside the macro, the macro's own wiring and the top's routing, with a diode only where one is joined at the
layer. ``check_antennas`` instead judges the pin by the gate and inner metal areas that the macro's LEF gives. For
``history_banks[2]`` pin ``A_ADDR[5]`` (net ``net13625``) on the base, with 0.20085 um² of gate and 13.9269 um² of
inner Metal2 in the LEF, ``check_antennas`` gives 52.64 on Metal2, where the probe gives 123.22. How much of the
difference comes from the gate area and how much from the inner wiring was not measured.

The probe found memory pin nets at up to 123.22 on the base (5 nets) and 173.75 on the reduced outline
(``history_banks[2]`` pin ``A_ADDR[1]``, net ``net3713``, on Metal4; 8 nets). It also flagged two inner nets of
the memories, at 122.02 (512x64) and 118.23 (1024x64) on Metal2. These are the PDK's own layout and hold in every
placement of that memory. The deck cannot see a gate or wire that is inside an empty bit-cell kit cell, and it
cannot name a pin. ``check`` names it from the macro's own top-level pin labels, and the net from the DEF.

Test of the deck and the checker
--------------------------------

``python3 scripts/antenna_strict.py fault build/antenna/faults`` writes a small GDS (top cell
``deliberate_test_bug``) with three gates of 0.5 um², each with 150 um² of Metal1 (ratio 300). The first has an n+
diode joined only on Metal2, the second has no diode, and the third has a diode joined on Metal1.

.. list-table::
   :header-rows: 1

   * - Gate
     - PDK's deck
     - Strict copy
   * - Diode joined on Metal2
     - no marker
     - Ant.b_Metal1
   * - No diode
     - Ant.b on Metal1 to TopMetal2
     - Ant.b on Metal1 to TopMetal2
   * - Diode joined on Metal1
     - no marker
     - no marker

Each deck took 2 s on it, and ``check`` exited 1 on both reports (7 and 8 markers). The first row shows the
stricter reading at work, and that the copy forms the nets again for each layer. The first gate has no Ant.b
marker at Metal2, where its diode joins. ``check`` also exited 1 on
``tests/cases/faults/antenna_deliberate_test_bug_one_marker.lyrdb`` (a report with every rule and one marker), on a
missing report, and on a clean report with the Ant.i rule removed.

Conclusion
----------

Both outlines pass the stricter antenna reading with no marker, as they pass the PDK's deck and
``check_antennas``. No fix is needed. The margin is thin on a few nets (199.92 of 200 on the base). Where a later
layout change breaks one, the flow's antenna repair would either place an ``sg13g2_antennanp`` diode at the gate
or jump the long Metal3 or Metal4 run up a layer near the gate, so that the driver joins below the long segment.
The flow was not changed.

Not covered: the probe's ratios of the standard cells come from drawn gate areas, which were not compared cell by
cell with the LEF's gate areas. The sign-off command does not run this deck, and nothing in ``make`` runs it yet.

Release 1.2
-----------

The strict copy ran with ``make antenna_strict`` (base) and ``make antenna_strict VARIANT=reduced`` on the final GDS
of both release 1.2 outlines, once on the layouts of the spare stage at 3e019b2 and again on those of 6edab48,
whose stage bridges the nets near a limit. Each run found no marker:

.. code-block:: text

   PASS  build/antenna/echo_eq_spares.lyrdb: no markers in 31 rules
   PASS  build/antenna/echo_eq_reduced_spares.lyrdb: no markers in 31 rules

A probe with the limits of Ant.b to Ant.f at 99% (``deck --scale 0.99``) found on the first base layout the one
gate within 1% of its limit, ``_61424_`` pin A2 on ``net6827`` at 199.92 on Metal3, the worst net of release 1.0,
and nothing on the reduced outline. The spare stage now bridges every net within 2% of a limit by the router's
reading next to its gate (three nets on each outline, among them ``net6827`` and the 196.94 net
``lanes[0].u_lane.product_real[56]``), and the same probe on the bridged layouts of both outlines found no marker
(run record Release 1.2 spare cells, section Antenna margin). No net of release 1.2 is within 1% of its limit in
the strict reading.

Release 1.3
-----------

``make antenna_strict`` and ``make antenna_strict VARIANT=reduced`` ran on the final GDS of both release 1.3
outlines (layouts of 54c6a7b, equal byte for byte to those of the clean ``make signoff`` at 231939f), and the 99%
probe ran on the same files with ``deck --scale 0.99``. None found a marker:

.. code-block:: text

   PASS  build/antenna/echo_eq_metal.lyrdb: no markers in 31 rules
   PASS  build/antenna/echo_eq_reduced_metal.lyrdb: no markers in 31 rules
   PASS  build/antenna99/echo_eq_metal.lyrdb: no markers in 31 rules
   PASS  build/antenna99/echo_eq_reduced_metal.lyrdb: no markers in 31 rules

No net of release 1.3, the 82 and 78 rerouted nets included, is within 1% of its limit in the strict reading. Each
strict run took 31 minutes on one thread.

Release 2.0
-----------

``make antenna_strict`` and ``make antenna_strict VARIANT=reduced`` ran on the final GDS of both release 2.0
outlines in the working build (flow of commit 9ae1df5). The clean ``make signoff`` of the README rebuilt the same
final DEF and netlist byte for byte. The 99% probe ran on the same files with ``deck --scale 0.99``.

.. code-block:: text

   PASS  build/antenna/echo_eq_release2.lyrdb: no markers in 31 rules
   PASS  build/antenna/echo_eq_reduced_release2.lyrdb: no markers in 31 rules
   FAIL  build/antenna99/echo_eq_release2.lyrdb: 6 markers
   FAIL  build/antenna99/echo_eq_reduced_release2.lyrdb: 2 markers

The strict deck finds no marker on either outline. The 99% probe finds three nets within 1% of a limit of Ant.b,
each marked at both ends of its gate's pin:

.. code-block:: text

   Ant.b_Metal4  199.96 at (1526.755, 660.465) rebuffer3693 (sg13g2_buf_1) pin A, net u_history_store.port_q[7]
   Ant.b_Metal3  199.16 at (1526.755, 660.465) rebuffer3693 (sg13g2_buf_1) pin A, net u_history_store.port_q[7]
   Ant.b_Metal4  198.11 at (1268.625, 652.980) u_history_store.bank_wdata[72]$_DFF_P_ (sg13g2_sdfrbpq_1) pin D, net net3682
   Ant.b_Metal3  198.72 at (1180.525, 1216.145) hold11851 (sg13g2_dlygate4sd3_1) pin A, net net9182   (reduced)

Release 2.0 is routed anew, and its flow has no stage that bridges nets near a limit after detailed routing, as the
spare stage of release 1.2 did. The margin is as thin as on release 1.0 (199.92 of 200). The nets pass both the
sign-off antenna check and the strict deck, and no repair was made. Each strict run and each probe took 32 minutes
on one thread, two of them side by side.
