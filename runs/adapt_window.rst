ADAPT and the pending error pass
================================

The interface document said that ``ADAPT`` is sampled when the error pass of a symbol starts, and the symbol
schedule of the specification that the error pass runs if ``ADAPT`` is set. The RTL decides it over a window
instead, and the documents now state the rule as the RTL implements it. No RTL, test or layout changed.

Cause
-----

The sequencer (``rtl/sequencer.sv``) sets ``adapt_candidate`` at the edge at which the remodulated symbol of a
corrected symbol completes within the budget. It clears the flag when the error pass starts, and also at every
``clk`` edge at which ``ADAPT`` is clear. The error pass starts only while the flag and ``ADAPT`` are both set, so
``ADAPT`` must stay set from the last remodulated sample until the error pass starts. A clear in that window skips
the update, even if ``ADAPT`` is set again before the error pass could start.

The error pass starts at the first edge at which the engine is idle, the tap clear is over and no capture of
``c[0..89]`` runs. The window is therefore short at the line rate, and long only while the FFT holds a corrected
burst within its first 90 samples, which keeps the capture open. The old wording promised an update whenever
``ADAPT`` was set again before the capture ended.

The behaviour was kept. No requirement governs ``ADAPT``, a skipped update costs one step of adaptation, and the
procedure of the interface document for changing ``MU`` and ``SCHEDULE`` for the same gradient phase (clear
``ADAPT``, write both, set ``ADAPT``) still holds.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Document, section
     - Before
     - After
   * - Interface, Configuration changes
     - ``ADAPT`` is sampled when the error pass of a symbol starts.
     - The error pass of a corrected symbol runs only if ``ADAPT`` stays set from the transfer of its last
       remodulated sample until the error pass starts. A clear in between skips it.
   * - Specification, Symbol schedule, step 5
     - If ``n`` was corrected and ``ADAPT`` is set, the error pass forms ``e[0..89]``.
     - If ``n`` was corrected and ``ADAPT`` stays set until its error pass starts, the error pass forms
       ``e[0..89]``.

Not run
-------

The rule was read from the RTL. No simulation of the case was made for this record, and no run of the testbench
clears ``ADAPT`` inside the window, so no test checks that such a clear skips the update. The reference model
takes ``ADAPT`` as it stands when the remodulated symbol completes and does not model the window.
