Release 1.2 spare cells
=======================

Release 1.2 places 32 groups of spare cells on the routed release 1.1 layout of each outline
(``flow/eco_spares.tcl``, settings in ``flow/echo_eq/spares.tcl``; specification, section Spare cells). This record
gives the runs of the ECO stage on commits 3e019b2 to 6edab48, what failed on the way, and the sign-off figures
before and after. Each run of the stage takes about 10 s on eight threads.

Spares planned and placed
-------------------------

The plan was written into the specification before the first run, from the stage's plan mode
(``SPARES_PLAN_ONLY=1``), which computes the group sites on the release 1.1 layout and stops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Base
     - Reduced
   * - Groups
     - 32
     - 32
     - 32
   * - Spare cells
     - 608
     - 608
     - 608
   * - Tie cells holding their inputs
     - 192
     - 192
     - 192
   * - Cells added (stage report)
     - 800
     - 800
     - 800
   * - ``cells_added`` (sign-off ``frozen``)
     - at most 800
     - 768
     - 768
   * - Tie nets
     - 192
     - 192
     - 192
   * - Reach to the group sites
     - 517 um (base), 395 um (reduced)
     - 517 um
     - 395 um
   * - Reach to the nearest spare flip-flop (``make spares``)
     - at most 600 um
     - 497.2 um
     - 399.6 um

The sign-off command counts 32 cells fewer than the stage. The 32 spare ``sg13g2_tiehi`` cells have no connection
at all, and the frozen check leaves such cells out of ``cells_added``, as it does with fill cells.

Fill cells give way. Every fill cell is removed before the spares are placed and placed again afterwards, so the
fill cells of release 1.2 are new instances (base 425,770 before and 422,355 after, reduced 369,554 and 366,093),
and the 7,072 sites of the spares are taken from them. The frozen check counts no fill cell among the removed cells
(``cells_removed`` = 0 on both outlines), so the configurations list none.

Nets routed
-----------

.. list-table::
   :header-rows: 1

   * - Nets whose wires changed
     - Base
     - Reduced
   * - Tie nets, new
     - 192
     - 192
   * - Neighbouring nets moved aside by the router
     - 5
     - 1
   * - Nets that took an antenna bridge
     - 3
     - 3
   * - ``nets_rerouted`` (sign-off, bound 210)
     - 200
     - 196

The counts come from a comparison of every net's routing in the DEF of release 1.1 and release 1.2, and agree with
the sign-off command's ``nets_rerouted``.

Failures on the way
-------------------

The first stage placed each group's cells at the group's site and let the legalizer take them to the nearest free
sites. It placed all 800 cells, but the router moved the wires of 228 neighbouring nets, all within 65 um of a
spare, and the frozen check, run alone on that layout, gave ``nets_rerouted`` = 420 against the 192 tie nets
(``frozen`` passed, since the goals were not judged in that run):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 67 s
           note: netlist: frozen.except allows 768 changes
           note: clock_tree: frozen.except allows 96 changes
   report.json figures: cells_added 768, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 420

The changes were short Metal2 jogs: a vertical Metal2 wire of release 1.1 ran over a free site and, once a spare sat
there, over one of its pins, and the router stepped the wire aside to reach the pin.

.. code-block:: text

   _00577_
   -      NEW Metal2 ( 546240 435960 ) ( * 477120 )
   +      NEW Metal2 ( 546240 444780 ) ( * 477120 )
   +      NEW Metal2 ( 546240 435960 ) ( * 443100 )
   +      NEW Metal2 ( 545760 443100 ) ( * 444780 )

Marking every start net as ``dont_touch`` during detailed routing changed nothing (the router still moved 228
nets). The stage therefore places the spares itself. It reads every Metal2 wire and Via1 and Via2 of the routed
nets by row, and each cell, largest first, takes the free place nearest its group's site where no such shape lies
within 0.5 um of a pin that will be joined, across the height of the row. With a clearance of 0.25 um and the pin's
own height 10 neighbouring nets still moved. With 0.5 um over the whole row 5 moved on the base and 1 on the
reduced outline. A wider clearance did not bring the count lower (4 with 1.0 um), so the rest is the router's
choice of track for the tie nets, and the bound on rerouted nets was set to the tie nets and 18 more.

On the reduced outline the first search window (30 rows and 400 sites around the site) held no place with clear
pins for group g00 in the buffer channel, and the stage stopped. The window is now 60 rows and 600 sites, and a cell
without a clear place would take the nearest free one and be counted in the report. None needed it on either
outline.

Two smaller faults: the first stage marked the spares ``dont_touch`` before it joined their tie nets, which the
database refuses (``ODB-0369``), and the specification gave a group's area as 465 um² where the cells take 401 um²,
as the sign-off cell area shows (772,327 um² before, 785,158 um² after on the base, 12,831 um² for 32 groups).

Antenna margin
--------------

The stricter antenna deck found no marker on the spare layouts before the bridges. A probe of it with every limit
at 99% (``antenna_strict.py deck --scale 0.99``) found the one gate within 1% of its limit, on the base:

.. code-block:: text

   Ant.b_Metal3         199.92 at (1344.085, 95.350) _61424_ (sg13g2_a22oi_1) pin A2, net net6827
   FAIL  build/antenna/probe99/echo_eq_spares.lyrdb: 2 markers

The net was routed in release 1.0, with most of its area in one long Metal3 run to the gate. The stage now ends with
a bridge repair of every net within 2% of a limit by the router's own reading, which put ``net6827`` at 198.54 of
200. The repair cut the Metal3 run next to the gate and joined it over a 0.52 um Metal4 bridge, on three nets of
each outline, and added no cell. The 99% probe then found no marker on either outline, and the sign-off DRC,
antenna, routing and frozen checks passed on the bridged layouts.

Timing, power and IR drop
-------------------------

Sign-off figures of release 1.1 (``make signoff`` at 9b94446) against the first release 1.2 sign-off runs, before
the antenna bridges. The spares add no timed path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Base 1.2
     - Reduced 1.1
     - Reduced 1.2
   * - Setup slack (ns)
     - +0.401
     - +0.399
     - +0.626
     - +0.621
   * - Hold slack (ns)
     - +0.096
     - +0.096
     - +0.081
     - +0.081
   * - Power at the workload (mW)
     - 24.284
     - 24.288
     - 24.061
     - 24.063
   * - Leakage (mW)
     - 0.01400
     - 0.01414
     - 0.01396
     - 0.01410
   * - Static IR drop (%)
     - 0.053
     - 0.052
     - 0.039
     - 0.039
   * - Utilization, all cells (%)
     - 53.66
     - 53.98
     - 56.48
     - 56.81
   * - Wire length (m)
     - 3.027
     - 3.038
     - 2.906
     - 2.916

Both first runs gave SIGNOFF PASS with 31 checks passed (``--record``, so the record was not judged), and the
flow's ECO round found no violation after the stage (routed extraction: setup +0.493 ns and hold +0.111 ns on the
base, +0.631 ns and +0.115 ns on the reduced outline), so it changed nothing.

Sign-off from a clean checkout
------------------------------

``make signoff`` in a fresh clone of 6edab48 beside the locked limits, with an empty build folder, rebuilt releases
1.0 and 1.1 and the spares of both outlines in 65 minutes on eight threads and gave SIGNOFF PASS for
``echo_eq-base-spares`` and ``echo_eq-reduced-spares``, 32 checks each with the lock and the record judged, and
own checks 12 of 12 and 13 of 13 (excerpt in ``excerpts/make_signoff_6edab48.txt``). Its DEF and netlists equal the
working folder's byte for byte. Its figures on the bridged layouts are those of the table above within 1 ps and
0.1 uW, except ``nets_rerouted`` (200 and 196). ``handoff_sdc`` read the worst setup of the reduced outline at
the slow corner 0.166 ns below sign-off's, within the 0.182 ns allowed. ``signoff run --release`` in the same clone
then gave SIGNOFF PASS on both outlines, 32 checks each (``excerpts/release_1_2_base.txt``,
``excerpts/release_1_2_reduced.txt``).

Own checks
----------

The first base run passed ten of twelve own checks. ``handoff_sdc`` failed because the timer reported the 96 spare
flip-flops, whose clock pins are tied low, as unclocked registers, and the check now lists unclocked register
clock pins apart and fails on any that is not a spare's. ``compare_models`` failed because it ran while its
derate handling was being changed (run record Timing model derates). Both passed when run again.

Not run
-------

The stricter antenna deck at its full limits was run again on the bridged layouts (section Antenna margin); the
kit's extra DRC rules were not judged (run record The kit's full DRC deck with its extra rules).
