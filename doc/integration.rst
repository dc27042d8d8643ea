Integration notes
=================

``echo_eq`` is delivered as a hard block with its GDS, a LEF abstract, Liberty timing views for the slow, typical
and fast corners, the routed netlist, its parasitics (SPEF), the constraints of both modes and the pin placement
file. This page states what the chip must provide around it.

Supplies
--------

The block's supply pins are its TopMetal1 straps, VDD and VSS, which run the full height of the block. TopMetal2 is
left to the chip. The chip feeds the block where its own TopMetal2 straps cross the TopMetal1 straps, with vias
between the two layers. Static IR drop was judged with VDD and VSS straps alternating every 100 um from the north
edge, so the chip's grid must have at least that density over the block. The drop limit of 3% per rail is the
block's share. A chip's own drop on TopMetal2 and above adds to it and must be budgeted by the chip.

The SRAMs' array supply (``VDDARRAY!``) is joined to VDD inside the block.

Clocks and resets
-----------------

``clk`` (109.714 MHz) and ``clk_axi`` (``clk`` divided by two) enter at the middle of the south edge. The chip must
deliver them with their rising edges aligned at the block's pins, because every path between the two domains is
timed as synchronous and no synchronizer stands between them. The insertion delay inside the block is at most
2.7 ns at the slow corner, and the chip balances its own tree against the latency given in the Liberty views.

``rst_n`` and ``rst_axi_n`` may be asserted and released at any time. Each passes a two-stage synchronizer of its
domain. Each must stay low for at least 8 cycles of ``clk`` (4 of ``clk_axi`` for ``rst_axi_n``).

Ports
-----

Every functional port is registered next to its pin. Input and output delays are budgeted from the mean clock
arrival at the port registers, as the interface document's electrical table gives them, with ``sg13g2_buf_4`` as
the driver of each input and 10 fF on each output. The pin placement file lists each pin's edge, layer and position.
North, east and west pins keep their exact positions in the reduced outline, and south pins keep their order.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, seven on ``clk`` and one on ``clk_axi``. In test mode
(``scan_mode`` high) every clock gate is open and each reset input drives its domain directly. Shift runs at
25 MHz with ``scan_en`` high and both clocks in phase.

Hand-off views
--------------

``make views`` writes the hand-off views from the final database into ``build/echo_eq/views/``. The LEF abstract,
the timing models and the pin placement file are committed under ``views/``. The others are rebuilt from the layout
and are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - LEF abstract
     - ``echo_eq.lef``
     - yes
   * - Timing model, slow, typical and fast
     - ``echo_eq_slow_1p08V_125C.lib``, ``echo_eq_typ_1p20V_25C.lib``, ``echo_eq_fast_1p32V_m40C.lib``
     - yes
   * - Pin placement
     - ``echo_eq.pins.tcl``
     - yes
   * - Parasitics (SPEF), one file a corner
     - ``echo_eq_CORNER.spef``
     - no
   * - Routed netlist, without fill and decap cells
     - ``echo_eq.v``
     - no
   * - Layout
     - ``echo_eq.gds``
     - no
   * - Constraints of the functional and shift modes
     - ``echo_eq.func.sdc``, ``echo_eq.shift.sdc``
     - no

The abstract holds every signal pin as its Metal3 or Metal4 shape at the die edge, and VDD and VSS as their
TopMetal1 straps. Metal1 to Metal5 are obstructed over the whole outline. TopMetal1 carries no obstruction, so the
chip's vias from TopMetal2 can land on the straps.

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

The pin placement file is a Tcl file of OpenROAD ``place_pin`` commands, one for each signal pin, with its layer,
centre and size, grouped by edge. North, east and west pins are placed at their depth below the north edge of the
die that sources the file, and south pins at their absolute position. The file therefore reproduces the final pin
positions on the base outline, and on the reduced outline it keeps the north, east and west pins at their distance
from the north edge and the south pins where they are.

Every committed view starts with a comment line saying that ``make views`` generated it. ``make update_views``
copies the views of the last ``make views`` into ``views/``. The sign-off configuration lists the committed files
as rebuilt views, and sign-off compares each with the file of the same name in ``build/echo_eq/views/``. The LEF and
the pin placement file must be equal word for word, and every Liberty figure must lie within 1% or 0.5 ps. After a
change of the layout, ``make views`` and ``make update_views`` are run and the views are committed with the change.
