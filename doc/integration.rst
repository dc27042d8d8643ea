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
