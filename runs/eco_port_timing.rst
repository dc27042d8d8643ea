ECO stage timing the ports from the mean clock arrival
======================================================

The first sign-off of the reduced outline missed hold by 2 ps at the fast corner, in both modes, on one path:
``scan_in[7]`` through its port buffer to the scan input of the first flop of the ``clk_axi`` chain. The ECO stage
had not seen it, because it read the constraints without the clock-tree flag, so its port delays counted from the
ideal clock edge rather than from the mean clock arrival at the registers, as sign-off's do. The stage now sets the
flag, reads the constraints again and propagates the clocks before it judges slack. The change is in the base flow
as well, so both outlines were rebuilt from the ECO stage on.

.. list-table:: Worst slack, whole sign-off runs (ns)
   :header-rows: 1

   * - Figure
     - Base before (90ea8ad)
     - Base after (29c8d80)
   * - Setup, slow
     - 0.452
     - 0.452
   * - Hold, fast
     - 0.022
     - 0.092
   * - Cell area (um²)
     - 765,269
     - 767,530

The ECO round rerouted 36 nets on the base and 22 on the reduced outline. On the base, the whole run passed 29
checks and failed ``rebuilt``, since the committed views were those of the earlier layout:

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed
         fail views/echo_eq.lef: differs from build/echo_eq/views/echo_eq.lef
   SIGNOFF FAIL echo_eq-base (not signed off): 29 passed; failed: rebuilt

``make update_views`` copied the new views, and ``signoff run --only rebuilt`` then passed 5 of 5. A whole run on
the updated views was not made in this session. The own checks passed 8 of 8 on the new layout (idle power 10.9%,
utilization 52.19%, latency 8 cycles).
