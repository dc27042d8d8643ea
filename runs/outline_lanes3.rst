Outline for LANES = 3
=====================

``LANES`` moved from 4 to 3, the value whose cell count comes nearest the planned size of the block. The flow was
run to global route on the outline of ``LANES`` = 4 first, to measure the cells after placement, and the outline
was then derived again from that figure.

.. code-block:: text

   utilization 49.7% (cells 706620 um2, macros 1403841 um2)
   lane band density 48.6% (393413 of 809655 um2)

The core for 52% is (1.404 + 0.707) / 0.52 = 4.06 mm². At an aspect of 1.5 with the fixed margins this gives
434 rows of 3.78 um and 5,150 sites of 0.48 um (die 2,495.04 by 1,663.20 um). Only these two counts in the
setup changed. The memories, the north, east and west pins and the lane band keep their places from the
north-west corner, and the tap memory moved up with the south strip.

.. list-table::
   :header-rows: 1

   * - Outline
     - Rows
     - Sites
     - Utilization after placement
     - Lane band density
   * - ``LANES`` = 4 outline
     - 444
     - 5,268
     - 49.7%
     - 48.6%
   * - ``LANES`` = 3 outline
     - 434
     - 5,150
     - 52.0%
     - 51.0%

Global route on the new outline left no track over the real capacity. Against the reduced capacity that the
layer adjustments leave, 1,169 tracks were over on 341 gcell edges, all with free tracks beside them, and the
tightest spot was the buffer channel where the memories' read data leaves. Detailed routing of the later runs
closed without a violation, so the adjustments were kept.

The floorplan check passed on the new outline. The clock tree and hold repair later add about 0.06 mm², and the
routed block stands at 53.4%.
