Clock tree: stock builder against a designed trunk
==================================================

The first tree for ``clk`` and ``clk_axi`` was built on the placed database of ``LANES`` = 3 (working tree) in two
ways and timed at the slow corner on placement estimates, without derates. The stock run gave the tree builder
both clocks with leaves of 8 sinks and a skew limit of 150 ps. It met its own skew inside each tree, but it did
not balance the two clocks against each other:

.. code-block:: text

   clk      n=4967 min=1.433 p5=1.527 mean=1.714 p95=1.924 max=2.290
   clk_axi  n=139  min=0.832 p5=0.899 mean=0.940 p95=0.985 max=0.986

``clk_axi`` arrived 0.77 ns before ``clk``, and every path between the register file and the core would have
carried that difference. The tree builder also reached the clock gates 1.39 ns before the last register of
``clk``. The first designed trunk (an H-tree of four levels with a tap buffer in each of sixteen
regions) was slower and no better balanced, because the leaf trees below the taps differ in depth with their
number of sinks:

.. code-block:: text

   clk      n=4967 min=1.592 p5=1.860 mean=2.180 p95=2.401 max=2.447
   clk_axi  n=139  min=1.654 p5=1.654 mean=1.759 p95=1.882 max=1.882

The trunk was cut to three levels, with the leaf buffer of each region doubling as the root of its leaf tree, and
a root buffer beside each gate. Early leaf trees are now padded with ``sg13g2_buf_4`` chains until their mean
arrival is within half a buffer of the latest tree. A first version padded after the leaf buffer, where a
``sg13g2_buf_4`` then drove the whole leaf tree, and its delay per step varied so much that the padded trees
overtook the latest one round after round (2.09, 2.51, 2.62 ns and on). Padding ahead of the leaf buffer, with the
step measured again on each tree, settled in two rounds.

The memories were left in their leaf trees at first. Their data inputs hold for 0.98 ns after the clock at the
slow corner, and 954 endpoints missed hold before repair, 750 of them memory data and mask inputs (worst
-0.48 ns). The memories now get leaf buffers of their own, balanced 0.8 ns ahead of the registers.

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` latest (ns)
     - ``clk_axi`` mean against ``clk`` mean (ns)
     - Spread of leaf tree means (ns)
     - Hold buffers
   * - stock
     - 2.29
     - -0.77
     - not measured
     - not repaired
   * - trunk, 4 levels, no balance
     - 2.45
     - -0.42
     - 0.80
     - 1,945
   * - trunk, 3 levels, balanced, memories 0.8 ns early
     - 1.99 (routed)
     - +0.09 (routed)
     - 0.17
     - 1,291

The last row is routed and extracted (``scripts/clock_report.tcl``), with the late derate included. The same
script failed as it should when given a limit of 0.1 ns:

.. code-block:: text

   FAIL: insertion delay of clk is 1.993 ns, over the limit of 0.100 ns
   FAIL: insertion delay of clk_axi is 1.997 ns, over the limit of 0.100 ns
   clock_report: 2 failures in build/echo_eq/final.def

The spread of 0.31 ns between the earliest and the latest register after routing is wider than the 0.17 ns seen
on placement estimates, because the balance is struck before routing. It was not reduced further.
