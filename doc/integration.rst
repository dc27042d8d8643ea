Integration notes
=================

``echo_eq`` is delivered as a hard block in two outlines, which share one netlist and differ only in the height of
the die. Each outline comes with its GDS, routed netlist, LEF abstract, Liberty timing models for the slow, typical
and fast corners, parasitics (SPEF) for each corner, the constraints of both modes and the pin placement file. This
page states what the chip must provide around the block and what each view holds.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Die area (um²)
     - Rows
     - Utilization at placement
   * - base
     - 2,495.04 by 1,663.20
     - 4,149,750
     - 434
     - 52.19%
   * - reduced
     - 2,495.04 by 1,580.04
     - 3,942,263
     - 412
     - 54.94%

The reduced outline gives up a full-width strip of 83.16 um off the south edge, for the time deinterleaver below the
block. Its netlist is equivalent to the base's, with the scan chains stitched again by location. Memories, their
halos, the lane band and every pin on the north, east and west edges stay at the same distance from the north-west
corner, so they keep their absolute positions when both outlines are placed with the same north edge. South pins
keep their order and their x positions. The chip therefore places the reduced outline with its north edge where the
base's was, and the strip between the two south edges is free for the chip.

Pins
----

Every functional port is registered next to its pin, and its pin lies on the edge that faces its partner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Ports
   * - north
     - 86
     - Metal4
     - ``fft_`` (bursts to the FFT) and ``car_`` (carriers and estimates)
   * - east
     - 66
     - Metal3
     - ``dem_`` (equalized carriers) and ``rem_`` (remodulated samples)
   * - west
     - 27
     - Metal3
     - ``smp_`` (samples from the synchronizer)
   * - south
     - 120
     - Metal4
     - ``axi_``, ``clk``, ``clk_axi``, ``rst_n``, ``rst_axi_n``, ``scan_``

The pin placement file (``views/echo_eq-base.pins.tcl``, ``views/echo_eq-reduced.pins.tcl``) holds one OpenROAD
``place_pin`` command for each signal pin, with its layer, centre and size, grouped by edge. North, east and west
pins are given by their depth below the north edge of the die that sources the file, and south pins by their
absolute position. The file fixes every pin's edge, layer, position and size, so the chip's own pins or its
abutting blocks can be placed against it. The two files are equal line for line, because the south edge of both
outlines lies at y = 0 and the other pins are counted from the north edge. ``make pins`` compares them, and the two
final layouts, and fails if a north, east or west pin moves or a south pin leaves its order.

Input and output delays are budgeted from the mean clock arrival at the port registers, as the interface document's
electrical table gives them, with ``sg13g2_buf_4`` driving each input and 10 fF on each output.

Supplies and IR drop
--------------------

The block's supply pins are its TopMetal1 straps, 4 um wide, running the full height of the die, VDD and VSS
alternating every 30 um (60 um between straps of one net). Inside, Metal1 rails follow the rows, and Metal5 straps
over each memory cross its Metal4 supply columns. ``VDDARRAY!`` of the memories is joined to VDD. TopMetal2 is left
to the chip.

The chip feeds the block where its own TopMetal2 straps cross the TopMetal1 straps, with vias between the two
layers. The static IR drop of the block was judged with horizontal TopMetal2 straps taken as VDD and VSS
alternating every 100 um from the north edge, VDD first, 100 um below it, so each net has a strap every 200 um. Each
crossing of a TopMetal2 strap with a TopMetal1 strap of the same net is one feed point (``[power]`` in each
outline's sign-off configuration lists them). The chip's grid must have at least that density over the block.

The specification's limit of 3% per rail is the block's share of the drop, from its feed points to its cells. The
drop in the chip's own grid, from the supply to the feed points, adds to it and must be budgeted by the chip.

.. list-table:: Static IR drop, make signoff at 8eb03f8 from a clean checkout
   :header-rows: 1

   * - Outline
     - Worst static drop
     - Power at the workload (mW)
   * - base
     - 0.053% (0.633 mV)
     - 24.18
   * - reduced
     - 0.039% (0.473 mV)
     - 23.92

Clocks
------

``clk`` (109.714 MHz) and ``clk_axi`` (54.857 MHz) enter at the middle of the south edge, ``clk_axi`` at x =
1,235.52 um and ``clk`` at x = 1,259.52 um. ``clk_axi`` must be ``clk`` divided by two outside the block, with its
rising edges aligned with every other rising edge of ``clk`` at the block's pins. Every path between the two domains
is timed as synchronous, and no synchronizer stands between them.

Eight clock gates sit beside the clock pins, at the root of the block's tree: the symbol buffer, history store,
lanes, tap store, carrier equalizer, carrier port registers and sequencer on ``clk``, and the register file on
``clk_axi``. Their delay is part of the insertion delay. Behind the gates, trunks on Metal4 and Metal5 branch as an
H-tree to leaf buffers. The chip must balance its own clock tree against the block's insertion delay, which the
Liberty models carry in their clock-to-output arcs and which the sign-off command gives as the mean arrival at the
registers.

.. list-table:: Insertion delay, make signoff at 8eb03f8 from a clean checkout
   :header-rows: 1

   * - Outline
     - Clock
     - Mean arrival at the registers, slow (ns)
     - typical (ns)
     - fast (ns)
   * - base
     - ``clk``
     - 1.893
     - 1.251
     - 0.876
   * - base
     - ``clk_axi``
     - 1.956
     - 1.277
     - 0.894
   * - reduced
     - ``clk``
     - 1.871
     - 1.222
     - 0.845
   * - reduced
     - ``clk_axi``
     - 2.008
     - 1.306
     - 0.909

The specification's limit on insertion delay is 2.7 ns at the slow corner. The latest register of either clock is
reached at 2.057 ns on the base and 2.086 ns on the reduced outline (``make clock_report`` in the same run).

Resets
------

``rst_n`` (core) and ``rst_axi_n`` (AXI) may be asserted and released at any time. Each reaches only the two-stage
synchronizer of its domain, which asserts and releases the domain's reset on that domain's clock. ``rst_n`` must stay
low for at least 8 cycles of ``clk``, and ``rst_axi_n`` for at least 4 cycles of ``clk_axi``. What each reset clears,
and what the other domain sees, is given in the interface document.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on ``clk`` and hold 708 or 709 flops
each, and chain 7 is on ``clk_axi`` with 139 flops. Chains are stitched by location, so their order differs between
the outlines, while their ports and lengths stay the same. ``scan_en`` selects shift, and ``scan_mode`` opens every
clock gate and drives each domain's reset directly from its reset pin. Shift runs at 25 MHz with both clocks in
phase. The functional constraints hold both test inputs low.

Keep-outs and routing layers
----------------------------

Signals inside the block route on Metal2 to Metal5, and the LEF abstract obstructs Metal1 to Metal5 over the whole
outline. TopMetal1 carries the block's supply straps and no obstruction, so that the chip's vias from TopMetal2 can
land on them. The chip may route over the block on TopMetal2 only, where its supply straps leave room. No chip cell
or wire below TopMetal2 may lie inside the outline. The pins sit on the die edge, so the chip's wires reach them
from outside, on the pin's layer.

Hand-off views
--------------

``make views`` writes the views of one outline from its final database into ``build/echo_eq/views/`` (base) or
``build/echo_eq_reduced/views/`` (``make views VARIANT=reduced``). The LEF abstract, the timing models and the pin
placement file are committed under ``views/`` with the outline in their names, by ``make update_views``. The other
views are rebuilt from the layout and are never committed. Each outline's sign-off configuration holds its committed
views to the last ``make views`` of that outline: the LEF and the pin placement file word for word, and every
Liberty figure within 1% or 0.5 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Built file
     - Committed as
   * - LEF abstract
     - ``echo_eq.lef``
     - ``echo_eq-OUTLINE.lef``
   * - Timing model, slow, typical and fast
     - ``echo_eq_CORNER.lib``
     - ``echo_eq-OUTLINE_CORNER.lib``
   * - Pin placement
     - ``echo_eq.pins.tcl``
     - ``echo_eq-OUTLINE.pins.tcl``
   * - Parasitics, one file a corner
     - ``echo_eq_CORNER.spef``
     - not committed
   * - Routed netlist, without fill and decap cells
     - ``echo_eq.v``
     - not committed
   * - Layout
     - ``echo_eq.gds``
     - not committed
   * - Constraints of the functional and shift modes
     - ``echo_eq.func.sdc``, ``echo_eq.shift.sdc``
     - not committed

The abstract holds every signal pin as its Metal3 or Metal4 shape at the die edge, and VDD and VSS as their
TopMetal1 straps.

Each timing model is written in a session that loads the libraries of its corner alone, reads the parasitics
extracted for that corner and times the functional constraints with propagated clocks. The ``set_driving_cell``
line is removed from those constraints first, because the model would otherwise count the driver of the clock port
into every arc. The clock-to-output arcs include the insertion delay of the block's clock tree. The kit's extraction
rules are nominal only, so the slow and fast parasitics scale every capacitance of the nominal extraction, as the
sign-off extraction does.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Memories
     - Capacitance scale
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.00
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88

The models cover the functional mode only, because its constraints hold ``scan_en`` and ``scan_mode`` low. Scan
shift at the chip is timed from the netlist, the parasitics and the shift constraints.

The constraints of both modes (``echo_eq.func.sdc``, ``echo_eq.shift.sdc``) are written by ``make views`` from the
final layout of each outline. The port budgets, which the block's own constraints take from the mean clock arrival
through procedures of the sign-off installation, are resolved there with the parasitics of all three corners loaded.
Every input and output delay is written against its clock with one named register clock pin as its reference
(``-reference_pin``), the same pin at every corner, and the files keep the clocks, uncertainties, derates, case
analysis, drivers and loads. They hold SDC commands and object queries alone and load in OpenSTA without the
sign-off installation. ``scripts/check_handoff_sdc.tcl`` reads them with the routed netlist and the parasitics
views, refuses ``source``, and found on both outlines the port settings equal to sign-off's own and every kind of
worst slack within 2% of the clock period of sign-off's at the slow and fast corners (run record "Hand-off
constraints and timing models", section "Check of the hand-off constraints", and ``make handoff_sdc`` in
``make signoff`` at 8eb03f8, which gave the same figures).

The models' setup and hold checks follow the block's own timing, with the constraints' on-chip variation derates, to
8 ps in setup and 35 ps in hold at every corner on both outlines, on the pessimistic side (worst on the AXI inputs,
for example ``axi_arvalid`` hold at slow on the base). Their clock-to-output arcs leave the derates out in every
release, because the model writer sets the derates aside while it times the arcs, so that a chip that derates
the instance does not derate it twice (run record Timing model derates). The late
arcs are 4.6 to 4.8% shorter and the early arcs 5.2 to 5.4% longer than the block's arrivals. The worst case is
``scan_out[5]``, whose late arc is 0.209 ns shorter than the block's late arrival at the slow corner (base, 0.202 ns
on the reduced outline) and whose early arc is 0.127 ns longer than the early arrival at the typical corner. The
chip must therefore apply late and early cell derates of 5% to the model's arcs, which brings the outputs to the
block's arrivals within 5 ps, and must time the models with propagated clocks, because with ideal clocks OpenSTA
takes the models' clock tree delay off every check and arc (run record "Hand-off constraints and timing models",
section "Liberty models against the block's own timing", ``scripts/compare_models.py`` on the views of both
outlines). From release 1.2 on, ``make compare_models`` times each model in this way, with the cell derates on its
instance, and fails when any clock-to-output figure differs from the block's derated arrival by more than 10 ps.

Changes in release 1.1
----------------------

Release 1.1 adds the step-size schedule (interface document, section Step-size schedule) as an ECO on the routed
release 1.0 layout of each outline. For the chip it changes the following, and nothing else:

- Registers. ``CTRL`` gains ``MU_TRACK`` in bits 20 to 16, which reset to 7, so ``CTRL`` resets to 0x00070600.
  ``STATUS`` gains ``TRACKING`` in bit 2, and ``SCHEDULE`` (0x38) and ``CNT_UPDATES`` (0x3C) are new. ``ID``
  reads 0x45510002. With ``SCHEDULE`` at its reset value the data path behaves exactly as in release 1.0. Firmware
  that wrote ``MU`` = 7 after 120 corrected symbols should instead write ``SCHEDULE`` = 120 with ``CTRL`` =
  0x00070603 once at configuration.
- Ports, pins, outline, power grid and placement. Unchanged: the sign-off configurations of release 1.1 hold the
  ports, the pin shapes and order, the die and core and the place of every release 1.0 cell to those of release
  1.0. The LEF abstracts keep every pin of release 1.0. The reduced outline's is the same file, and on the base
  outline the antenna figures of seven pins differ, because nets behind them were routed again.
- Scan. Chain 7 (``clk_axi``) is 160 flops long instead of 139. On the base outline chain 1 and on the reduced
  outline chain 2 (``clk``) gain 16 flops, so the longest chain has 724 flops instead of 709. Test patterns must
  be generated again from the release 1.1 netlist.
- Timing. The port budgets, clocks and constraints are those of release 1.0. The timing models of release 1.1
  must replace those of release 1.0, because arcs through the register file's read path change.

Changes in release 1.2
----------------------

Release 1.2 adds spare cells to the routed release 1.1 layout of each outline, for a later functional change by
the metal and via layers alone (specification, section Spare cells). The function, the registers and the ``ID``
value 0x45510002 are those of release 1.1. For the chip it changes the following, and nothing else:

- Spare cells. 32 groups of 25 cells, 800 cells on each outline, all named ``spare_g00_`` to ``spare_g31_``
  followed by the cell and its index (``spare_g07_sdfrbpq_2``). A group holds 3 ``sg13g2_sdfrbpq_1``, 3
  ``sg13g2_mux2_1``, 2 ``sg13g2_a21oi_1``, 1 ``sg13g2_o21ai_1``, 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, 2
  ``sg13g2_inv_1``, 1 ``sg13g2_xor2_1``, 1 ``sg13g2_xnor2_1``, 1 ``sg13g2_buf_2`` and 1 ``sg13g2_tiehi``, and the
  6 ``sg13g2_tielo`` cells that hold every spare input low on the nets ``spare_gNN_tie_K``. Spare outputs are
  unconnected. The groups lie among the cells of every unit, five among the symbol buffer's, nine in the
  carrier equalizer and nine among the lanes (``doc/spares_base.png``), so that every register of the block is
  within 600 um of a spare flip-flop.
- Netlist. The routed netlist holds the spares and their ties. They drive nothing, so the chip's equivalence check
  must leave them out or treat them as unobserved, and the chip's scan insertion must leave the spare flip-flops
  alone: their clock, reset, scan enable and scan input are tied low and they are on no chain.
- Ports, pins, outline, power grid, placement, netlist of the function and clock tree. Unchanged: the sign-off
  configurations of release 1.2 hold them to release 1.1, except the cells and nets named ``spare_``. The pin
  placement files and the LEF abstracts are those of release 1.1.
- Timing and power. The spares add no arc and 0.14 uW of leakage. Timing differs from release 1.1 by the
  coupling of the tie nets alone, within a few picoseconds. The timing models of release 1.2 replace those of
  release 1.1.

Changes in release 1.3
----------------------

Release 1.3 is a metal-only change on the spare cells of the routed release 1.2 layout of each outline
(specification, section Release 1.3). For the chip it changes the following, and nothing else:

- Registers. ``ID`` reads 0x45510003. ``STATUS[3]`` is ``TAPS_CLIPPED``, set when a tap update saturates and held
  until the next ``CNT_CLEAR`` write with [0] = 1 or a core reset. ``CNT_CLEAR`` clears the five counters at one
  ``clk`` edge, and an event at that edge or the next is counted (interface document, section Counter clear and
  clipped taps). Software that read ``STATUS`` with a mask of 0x7 is unaffected. The other registers and their
  reset values are those of release 1.1.
- Mask layers. A layer-by-layer comparison of the GDS files of releases 1.2 and 1.3 (``make mask_layers``) finds
  differences on Metal1 to Metal5 and Via1 to Via4 of both outlines. Metal1 changes only by the landing pads of new
  Via1 cuts. Every front-end layer, TopVia1, TopMetal1 and the cells, fill included, are those of release 1.2, so the
  change needs new masks for these nine layers only.

  .. list-table::
     :header-rows: 1

     * - Layer
       - Base, shapes removed and added
       - Reduced outline, shapes removed and added
     * - Metal1 (Via1 pads)
       - 23, 48
       - 19, 44
     * - Via1
       - 23, 48
       - 19, 44
     * - Metal2
       - 311, 451
       - 298, 462
     * - Via2
       - 141, 207
       - 131, 223
     * - Metal3
       - 261, 547
       - 240, 511
     * - Via3
       - 42, 164
       - 31, 128
     * - Metal4
       - 104, 385
       - 79, 352
     * - Via4
       - 20, 97
       - 19, 107
     * - Metal5
       - 30, 145
       - 29, 158

- Spares. 25 of the 800 spare cells are in use on each outline, in groups g02, g17, g18, g29 and g31
  (``doc/metal_base.png``). Two of the 96 spare flip-flops are now registers on the free-running ``clk``, in scan
  chains that grow by one or two flops (chain report in the build). 775 spares are left, and every register of the
  block is still within 498 um (base) or 400 um (reduced) of a free spare flip-flop. The plan report of each
  outline names the spares in use.
- Netlist. The used spares keep their ``spare_`` names, so the chip's equivalence check must map the two new
  registers by function (``u_sequencer.clear_seen`` and ``u_sequencer.taps_clipped`` of the RTL). The unused spares
  remain unobserved as in release 1.2.
- Ports, pins, outline, power grid and clock tree. Unchanged, apart from the two new sinks on one free-running clock
  leaf. The LEF abstracts and pin placement files equal those of release 1.2. The timing models of release 1.3
  replace those of release 1.2.

Changes in release 2.0
----------------------

Release 2.0 is a new layout of both outlines, from synthesis on, with the function of release 1.3 and about 11% less
power at full load (specification, section Release 2.0). The registers, their reset values and ``ID`` (0x45510003)
are those of release 1.3. For the chip it changes the following:

- Power. The figures below are the sign-off command's ``power`` (whole workload run, typical corner, memories
  included) and ``ir`` checks, and the idle power check, from the clean run named in the README.

  .. list-table::
     :header-rows: 1

     * - Outline
       - Full load, release 1.3 (mW)
       - Full load, release 2.0 (mW)
       - Idle, share of full load
       - Static IR drop, worst rail
     * - base
       - 24.305
       - 21.613
       - 2.9%
       - 0.048% (VSS)
     * - reduced
       - 24.082
       - 21.239
       - 2.7%
       - 0.040% (VDD)

- Clock tree. The eight unit gates, their trunks and H-trees are those of release 1.3. Behind them, synthesis
  infers 248 clock gates (``sg13g2_slgcp_1``) for registers with a load enable, and the layout moves each beside its
  registers and copies it for every group of four, 518 gates on the base and 516 on the reduced
  outline. The port registers stay on the unit clocks. A register behind an inferred gate is clocked about one gate
  delay after the free registers of its leaf tree, so the skew between registers grows from 0.32 to 0.78 ns on the
  base. The latest register is reached at 2.240 ns on the base and 2.074 ns on the reduced
  outline (``make clock_report``), against the specification's 2.7 ns.

  .. list-table:: Mean clock arrival at the port registers (sign-off ``clocks``), release 2.0
     :header-rows: 1

     * - Outline
       - Clock
       - slow (ns)
       - typical (ns)
       - fast (ns)
     * - base
       - ``clk``
       - 1.952
       - 1.286
       - 0.896
     * - base
       - ``clk_axi``
       - 1.784
       - 1.165
       - 0.812
     * - reduced
       - ``clk``
       - 1.878
       - 1.228
       - 0.849
     * - reduced
       - ``clk_axi``
       - 1.810
       - 1.172
       - 0.810

- Timing models. The models of release 2.0 hold the same 452 arcs as those of release 1.3: the same pins, arc types
  and related clocks. Their values change with the new layout. At the slow corner and the smallest slew and load of
  each table, the clock-to-output delays move by -0.55 to +0.64 ns on the base and by -1.48 to +0.67 ns on the
  reduced outline, and the longest clock tree path of ``clk`` grows from 1.83 to 2.00 ns on the base and from 1.83
  to 1.87 ns on the reduced outline. Every port still meets its budget in the block's own sign-off, but the chip must
  time its paths to the block again with the models of release 2.0.
- Netlist. The instance names come from a new synthesis and differ from those of release 1.3. The two registers
  that release 1.3 made on spare flip-flops are ordinary cells with their RTL names (``u_sequencer.clear_seen`` and
  ``u_sequencer.taps_clipped``). The chip's equivalence check against the RTL must treat the inferred gates as clock
  gating, in which a register behind a gate loads exactly when the gate's enable is high. The block's own check
  (``make equivalence_final``) maps them so.
- Scan. Chains 0 to 6 hold 710 or 711 flops and chain 7 holds 160. ``scan_mode`` opens every inferred gate as it
  opens the unit gates, so the shift protocol is that of release 1.3.
- Spares. The 32 groups of release 1.2, with the same cells, names and group sites, are placed before the clock tree
  and routed with the block. All 800 are unused. Every register lies within 360 um (base) or 383 um
  (reduced outline) of a spare flip-flop.
- Mask layers. Every layer is new.

The die, the pins and their layers, the pin placement files (equal to those of release 1.3, ``make drop_in``), the
supply straps and the port budgets do not change. The hand-off constraints of both modes differ from those of
release 1.3 only in the register clock pins that the port delays name as their reference. The LEF abstracts of
release 2.0 differ from those of release 1.3 in the antenna figures of the pins alone, so the chip's antenna check
must read the abstracts of release 2.0.

Compact outline (release 3.0)
-----------------------------

Release 3.0 is release 2.0's netlist laid out in a compact outline for a cost-reduced product (specification, section
Release 3.0). The function, the registers, ``ID`` (0x45510003), the netlist and its instance names, the port budgets,
the supply and ground pins' layer and the order of the pins along every edge are those of release 2.0. For the chip
it changes the following:

- Outline. The die is 2,284.80 by 1,523.34 um (3,480,528 um², 83.9% of the base's 4,149,750 um²). There is no
  reduced variant, so the block gives up no south strip and the tap memory reaches down to 11.34 um from the south
  edge.
- Pins. Every pin keeps its edge, layer (Metal4 on the north and south edges, Metal3 on the east and west edges),
  size (0.3 by 1.2 um) and order, but the positions are new and come from the compact outline's own pin placement
  file (``views/echo_eq-compact-3.0.pins.tcl``). The north, east and west stretches are placed from the north-west
  corner as on the base, so the ``smp_``, ``fft_``, ``dem_`` and ``rem_`` pins keep their distance from that corner
  and the ``car_`` stretch ends 60 um from the north-east corner. Every south pin lies between 60.0 and 690.7 um
  from the west edge, ``clk_axi`` at 450.7 um and ``clk`` at 474.7 um (``make pins`` checks edges, order, layers and
  sizes against the release 2.0 base).
- Straps and feed points. The TopMetal1 straps keep their width and their places from the west edge, VDD and VSS
  alternating every 30 um, 37 VDD and 38 VSS straps instead of 41 each, and run the compact die's full height. The block is judged with the chip's TopMetal2 straps taken
  every 100 um from the north edge, VDD first, which gives 296 VDD and 266 VSS feed points
  (``signoff/echo_eq.compact.power.toml``).
- Power. The sign-off ``power`` figure at full load is 21.518 mW (21.613 mW on the release 2.0 base), idle is 3.0%
  of full load, and the worst static IR drop is 0.036% (VSS).
- Clock. The latest register is reached at 2.214 ns at the slow corner, and the skew between registers is 0.268 ns.
  The mean clock arrival at the port registers (sign-off ``clocks``) is 2.014, 1.308 and 0.902 ns for ``clk`` and
  2.115, 1.365 and 0.946 ns for ``clk_axi`` at the slow, typical and fast corners.
- Timing models. The models hold the same 452 arcs as those of the release 2.0 base: the same pins, arc types and
  related clocks (``scripts/compare_libs.py``). At the slow corner and the smallest slew and load of each table, the
  clock-to-output delays move by -0.86 to +0.96 ns and the setup and hold constraints by -0.84 to +0.87 ns. Every
  port still meets its budget in the block's own sign-off, but the chip must time its paths to the block with the
  models of release 3.0.
- Views. The LEF abstract, the Liberty models at three corners, the pin placement file, the netlist, the SPEF and
  the constraints of both modes are new, and every mask layer is new.

The function, the netlist's logic, the scan chains (0 to 6 on ``clk`` with 710 or 711 flops, 7 on ``clk_axi`` with
160), the spare groups (800 cells, every register within 354 um of a spare flip-flop), the port budgets, the pin
edges and their order do not change.

Memory test (release 4.0)
-------------------------

Release 4.0 adds a memory built-in self-test of the nine SRAMs in the compact outline of release 3.0 (specification,
section Release 4.0: memory test; interface document, section Memory test). It is a drop-in for release 3.0: the
die, the pin placement file (``views/echo_eq-compact-4.0.pins.tcl`` equals ``views/echo_eq-compact-3.0.pins.tcl``,
``make drop_in``), the supply straps and feed points and the port budgets do not change.

Running the test. The chip's test program, or its processor, runs the test over AXI4-Lite:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Wait for
   * - 1
     - write ``CTRL`` with ``ENABLE`` = 0
     - the function idle: a burst in progress ends once the FFT has taken it, an error pass and a gradient phase
       already started or due complete (8,325 cycles of gradient at three lanes), and a discarded filter phase ends
       its group of taps (at most 332 cycles). A ``START`` written before then is refused, and step 3 repeats it.
   * - 2
     - write ``MBIST_CTRL`` = 0x00000001 (``START``)
     - nothing
   * - 3
     - read ``MBIST_STATUS``
     - ``DONE`` ([17]) set, 28,681 ``clk`` cycles (261 us) after the write; ``REFUSED`` ([18]) set means that step 1
       was not complete, so repeat from step 2
   * - 4
     - read ``MBIST_STATUS`` and ``MBIST_FIRST``
     - ``FAIL`` ([8:0]) zero for good memories; otherwise the memory and word of the first failing read
   * - 5
     - read ``STATUS``, then set ``ENABLE`` again
     - ``TAPS_READY``, 320 cycles after ``DONE``: the taps read zero, as after a core reset

``MBIST_CTRL.CHECK`` with ``CHECK_MEMORY`` and ``CHECK_ADDRESS`` written together with ``START`` makes the comparison
of one memory fail at one word, so a test program can see each memory's fail path on good silicon.

- Test power. A test at full speed takes 64.99 mW at the typical corner, 47.75 mW of it in the memories, against
  the full-load figure below. The worst static drop at that power is 0.350% on VDD and 0.350% on VSS, within the 3%
  per rail of the block. Both figures come from the test's own activity on the final netlist with extracted wires,
  from the START write to ``DONE`` (``make test_power``), with the block fed at the same points as for sign-off.
  The chip's supply for the tester must allow for the test's power, about three times the full-load figure, over
  261 us.
- Power. The sign-off ``power`` figure at full load, with the test idle, is 21.85 mW (21.518 mW on release 3.0),
  within the goal of 21.87 mW, and the worst static drop is 0.048% (VSS). The test logic is clock-gated while idle.
- Clock. The latest register is reached at 2.255 ns at the slow corner, and the skew between registers is 0.309 ns.
  The mean clock arrival at the port registers is 2.047, 1.334 and 0.925 ns for ``clk`` and 2.088, 1.347 and 0.932
  ns for ``clk_axi`` at the slow, typical and fast corners. Each memory's ``A_BIST_CLK`` is on the clock net of its
  ``A_CLK``.
- Timing models. The models hold the same 452 arcs as those of release 3.0 (``scripts/compare_libs.py``). At the
  slow corner and the smallest slew and load of each table, the clock-to-output delays move by -0.80 to +0.94 ns and
  the setup and hold constraints by -0.71 to +0.78 ns. The chip must time its paths to the block with the models of
  release 4.0.
- Netlist and scan. The netlist comes from a new synthesis of the patched RTL, so its instance names differ from
  those of release 3.0. Chains 0 to 6 on ``clk`` hold 765 or 766 flops and chain 7 on ``clk_axi`` holds 176. No
  memory is enabled during shift.
- Views and masks. The LEF abstract, the Liberty models at three corners, the netlist, the SPEF and the constraints
  of both modes are new, and every mask layer is new.

Slot choice (release 4.1)
-------------------------

Release 4.1 stores a symbol that arrives after a cleared ``ENABLE`` in the free slot of the symbol buffer, where
release 4.0 dropped it while a burst held the other slot (specification, section Symbol schedule). It is a
functional ECO on release 4.0's final layout and a drop-in for release 4.0: the die, the pin placement file
(``views/echo_eq-compact-4.1.pins.tcl`` equals release 4.0's, ``make drop_in``), the registers, ``ID`` (0x45510004,
so software cannot tell the two releases apart by ``ID``), the supply straps and feed points, the port budgets and
the scan chains do not change. Every cell of release 4.0 keeps its place and name but one gate, which is removed, and
19 gates are added.

- Figures. Full-load power is 21.851 mW against the goal of 21.87 mW, setup slack +0.760 ns and hold slack +0.040
  ns, as on release 4.0. The latest register is reached at 2.256 ns at the slow corner, with 0.310 ns of skew.
- Timing models. ``fft_ready`` now also reaches the register of the slot choice, through the new gates, so its
  setup constraint at the slow corner and the smallest slew grows from 0.345 to 1.900 ns, and sign-off meets it
  with the input budget of 4.10 ns. The setup of ``car_i[11]`` moves by up to 0.20 ns, and every other arc by 3 ps
  or less. The chip must time its paths to the block with the models of release 4.1.
- Views and masks. The netlist, Liberty models, SPEF and GDS are new, and the LEF abstract equals release 4.0's. The
  new gates take the place of fill cells, so 17 GDS layers differ, base layers included (``make mask_layers``).

Release
-------

Release 4.1 holds the compact outline with the memory test and the mended slot choice. Release 4.0 holds the
compact outline with the memory test. Release 3.0 holds the compact outline of release 2.0's
netlist. Release 2.0 holds both outlines laid out anew for
power with the function of release 1.3, release 1.3 both
outlines with the counter clear and ``TAPS_CLIPPED`` made on the spares, release 1.2 both outlines with the
step-size schedule and the spare cells, release 1.1 both outlines without the spares, and release 1.0 both outlines
without the schedule. The committed views are listed below, and
everything else is rebuilt from the repository with the kit and the tools that the README names.

.. list-table::
   :header-rows: 1

   * - Release and outline
     - Committed views
   * - 4.1, compact
     - ``views/echo_eq-compact-4.1.lef``, ``views/echo_eq-compact-4.1_slow_1p08V_125C.lib``,
       ``views/echo_eq-compact-4.1_typ_1p20V_25C.lib``, ``views/echo_eq-compact-4.1_fast_1p32V_m40C.lib``,
       ``views/echo_eq-compact-4.1.pins.tcl``
   * - 4.0, compact
     - ``views/echo_eq-compact-4.0.lef``, ``views/echo_eq-compact-4.0_slow_1p08V_125C.lib``,
       ``views/echo_eq-compact-4.0_typ_1p20V_25C.lib``, ``views/echo_eq-compact-4.0_fast_1p32V_m40C.lib``,
       ``views/echo_eq-compact-4.0.pins.tcl``
   * - 3.0, compact
     - ``views/echo_eq-compact-3.0.lef``, ``views/echo_eq-compact-3.0_slow_1p08V_125C.lib``,
       ``views/echo_eq-compact-3.0_typ_1p20V_25C.lib``, ``views/echo_eq-compact-3.0_fast_1p32V_m40C.lib``,
       ``views/echo_eq-compact-3.0.pins.tcl``
   * - 2.0, base
     - ``views/echo_eq-base-2.0.lef``, ``views/echo_eq-base-2.0_slow_1p08V_125C.lib``,
       ``views/echo_eq-base-2.0_typ_1p20V_25C.lib``, ``views/echo_eq-base-2.0_fast_1p32V_m40C.lib``,
       ``views/echo_eq-base-2.0.pins.tcl``
   * - 2.0, reduced
     - ``views/echo_eq-reduced-2.0.lef``, ``views/echo_eq-reduced-2.0_slow_1p08V_125C.lib``,
       ``views/echo_eq-reduced-2.0_typ_1p20V_25C.lib``, ``views/echo_eq-reduced-2.0_fast_1p32V_m40C.lib``,
       ``views/echo_eq-reduced-2.0.pins.tcl``
   * - 1.3, base
     - ``views/echo_eq-base-1.3.lef``, ``views/echo_eq-base-1.3_slow_1p08V_125C.lib``,
       ``views/echo_eq-base-1.3_typ_1p20V_25C.lib``, ``views/echo_eq-base-1.3_fast_1p32V_m40C.lib``,
       ``views/echo_eq-base-1.3.pins.tcl``
   * - 1.3, reduced
     - ``views/echo_eq-reduced-1.3.lef``, ``views/echo_eq-reduced-1.3_slow_1p08V_125C.lib``,
       ``views/echo_eq-reduced-1.3_typ_1p20V_25C.lib``, ``views/echo_eq-reduced-1.3_fast_1p32V_m40C.lib``,
       ``views/echo_eq-reduced-1.3.pins.tcl``
   * - 1.2, base
     - ``views/echo_eq-base-1.2.lef``, ``views/echo_eq-base-1.2_slow_1p08V_125C.lib``,
       ``views/echo_eq-base-1.2_typ_1p20V_25C.lib``, ``views/echo_eq-base-1.2_fast_1p32V_m40C.lib``,
       ``views/echo_eq-base-1.2.pins.tcl``
   * - 1.2, reduced
     - ``views/echo_eq-reduced-1.2.lef``, ``views/echo_eq-reduced-1.2_slow_1p08V_125C.lib``,
       ``views/echo_eq-reduced-1.2_typ_1p20V_25C.lib``, ``views/echo_eq-reduced-1.2_fast_1p32V_m40C.lib``,
       ``views/echo_eq-reduced-1.2.pins.tcl``
   * - 1.1, base
     - ``views/echo_eq-base-1.1.lef``, ``views/echo_eq-base-1.1_slow_1p08V_125C.lib``,
       ``views/echo_eq-base-1.1_typ_1p20V_25C.lib``, ``views/echo_eq-base-1.1_fast_1p32V_m40C.lib``,
       ``views/echo_eq-base-1.1.pins.tcl``
   * - 1.1, reduced
     - ``views/echo_eq-reduced-1.1.lef``, ``views/echo_eq-reduced-1.1_slow_1p08V_125C.lib``,
       ``views/echo_eq-reduced-1.1_typ_1p20V_25C.lib``, ``views/echo_eq-reduced-1.1_fast_1p32V_m40C.lib``,
       ``views/echo_eq-reduced-1.1.pins.tcl``
   * - 1.0, base
     - ``views/echo_eq-base.lef``, ``views/echo_eq-base_slow_1p08V_125C.lib``,
       ``views/echo_eq-base_typ_1p20V_25C.lib``, ``views/echo_eq-base_fast_1p32V_m40C.lib``,
       ``views/echo_eq-base.pins.tcl``
   * - 1.0, reduced
     - ``views/echo_eq-reduced.lef``, ``views/echo_eq-reduced_slow_1p08V_125C.lib``,
       ``views/echo_eq-reduced_typ_1p20V_25C.lib``, ``views/echo_eq-reduced_fast_1p32V_m40C.lib``,
       ``views/echo_eq-reduced.pins.tcl``

``make signoff`` synthesizes release 1.3's RTL with inferred clock gates and lays out the compact outline of release
3.0 from a clean checkout, writes GDS and views into ``build/echo_eq_compact/`` and judges it. ``make signoff_2.0``
lays out and judges both outlines of release 2.0, the base first. ``make signoff_1.3`` rebuilds release 1.0 of both
outlines, applies the release 1.1 ECO, the spares and the release 1.3 metal change to each and judges release 1.3,
and ``make signoff_1.2``, ``make signoff_1.1`` and ``make signoff_1.0`` judge the earlier releases. ``make views``
rebuilds the views of the compact outline, ``make views RELEASE=2.0`` (base) and ``make views VARIANT=reduced``
those of one release 2.0 outline from its final database into
``build/echo_eq_release2/views/`` or ``build/echo_eq_reduced_release2/views/``, and ``make update_views`` with the
same ``VARIANT`` copies the committed ones to ``views/``. With ``RELEASE=1.3``, ``1.2``, ``1.1`` or ``1.0`` the same
commands serve the earlier releases from the folders ``build/echo_eq_metal``, ``build/echo_eq_spares``,
``build/echo_eq_schedule`` and ``build/echo_eq`` and their reduced twins. GDS, netlist, SPEF and the constraints of
both modes are taken from those folders. The routed netlists of releases 1.2, 1.3 and 2.0 hold the spares.
