Mutation survivors
==================

The sign-off command's mutation check passed at the last whole run (26 of 30 mutants over all modules, 18 of 20
in control logic), but mutants survived in that draw and in the earlier draws (three runs of the default draw and
one of a second seed). The specification argued the earlier ones to show at no port. Each one is now a patch
in ``tests/cases/mutants/`` against ``rtl/``, and ``make survivors`` settles it on the frozen RTL by a run that
fails or by an equivalence proof. The RTL, the sign-off bench and ``design.json`` are the same at 38e7f93 as at
the freeze (commit 3447489).

Five mutants change behaviour that the specification defines inside the block, but none of the bench's runs shows
it at a port. Their rules are stated as assertions in ``tb/echo_eq_assertions.sv`` and bound into the design, so
no design file changes. The simulator runs them four-state with the bench over the eleven runs of
``design.json`` and the ``queued`` run below. All twelve runs pass on the frozen RTL. The rule for masked lanes
was already in the specification. The other four (memory accesses, symbol-buffer reads, clock gates in reset, the
tap store's gate without work) are new sentences for it, each read against the RTL first.

The mutant of the sequencer's ``front`` register is the one that the specification's table did not list yet. It
leaves every one of the eleven runs unchanged. A probe bound into the sequencer counted no symbol opening while
the other slot still waited for its burst, and only then does the mutant differ. This happens when a filter phase
ends after the next symbol has started, for example with samples faster than the line rate and a late loop. The
``queued`` run, written from the reference model by ``model/gen_queued.py``, sends samples every 8
cycles and closes the first loop at ``BUDGET - 1``. Symbols 2 and 3 each open while the symbol before them still
waits for its burst, and the probe counted both. The frozen RTL passes the run. The mutant moves the front to the
new symbol, and the second burst does not carry symbol 1:

.. code-block:: text

   front_on_every_open: CAUGHT by the bench's port checks in 1 of 12 runs (queued); queued: burst 1 sample 0:
   got ea2 0bf first 1, expected f94 f70

Two mutants are proved equal to the frozen RTL at the ports of their module. The checker takes a gate netlist as
its second design, so the mutated module is synthesized with every register kept, and its netlist is proved
against the frozen RTL and against the mutated RTL. Both jobs start from a reset of two clock ticks and run in
mode replace with registers free. The second seed's slot mutant no longer survives at the current bench. The
``enable`` run, which clears and sets ``ENABLE`` during a burst held in slot 0, catches it.

.. list-table:: Outcome of ``make survivors``, THREADS=3, working tree on 38e7f93
   :header-rows: 1
   :widths: 24 22 14 40

   * - Mutant (patch)
     - Draw and argument before
     - Settled by
     - Result
   * - ``tap_memory_read_during_write``: tap memory read enable held high, also in writes
     - default draw (and second seed as ``'!write'`` stuck at 1, the same change); argued
     - assertion ``memory_one_access``
     - caught in 12 of 12 runs
   * - ``tap_update_compare_bit6``: bit 6 forced in the tap update's compare against -2^24
     - default draw; argued
     - proof at the ports of ``tap_store``
     - equivalent, 1 s for both jobs
   * - ``buffer_select_every_macro``: every symbol-buffer memory selected in every cycle
     - default draw; argued
     - assertion ``buffer_read_for_burst_or_writeback``
     - caught in 12 of 12 runs
   * - ``front_on_every_open``: front moved to every symbol that opens
     - default draw at the current RTL; not listed
     - bench port checks, ``queued`` run
     - caught in 1 of 12 runs (``queued``)
   * - ``buffer_gate_reset``: sample buffer gate not forced open in reset
     - default draw; argued
     - assertion ``gate_open_in_reset``
     - caught in 3 of 12 runs (``reset_core``, ``reset_both``, ``idle``)
   * - ``lane_mask_every_cycle``: lane mask reloaded in every cycle
     - default draw; argued
     - assertion ``lane_masked_operand_zero``
     - caught in 12 of 12 runs (lane 2 of group 318 in the gradient phase)
   * - ``hi_base_without_reset``: high base register of the sequencer without reset
     - earlier default draws; argued
     - proof at the ports of ``sequencer``
     - equivalent, 90 s for both jobs
   * - ``tap_gate_stuck_open``: tap store gate held open
     - second seed; argued
     - assertion ``tap_gate_closed_when_quiet``
     - caught in 12 of 12 runs
   * - ``occupied_flush_slot0``: a flush frees slot 0 while it is burst
     - second seed; not listed
     - bench port checks, ``enable`` run
     - caught in 1 of 12 runs (``enable``)

The whole target took 290 s (long lines wrapped):

.. code-block:: text

   frozen RTL: PASS, 12 runs with the assertions bound
   tap_memory_read_during_write: CAUGHT by memory_one_access in 12 of 12 runs (workload long_echo late reset_core
       reset_axi reset_both idle backpressure tap_access realign_drop enable queued); workload: ASSERTION FAIL
       memory_one_access: echo_eq_tb.dut.u_tap_memory.u_macro.u_memory_checks.memory_one_access read and written in
       one cycle
   buffer_select_every_macro: CAUGHT by buffer_read_for_burst_or_writeback in 12 of 12 runs (workload long_echo late
       reset_core reset_axi reset_both idle backpressure tap_access realign_drop enable queued); workload: ASSERTION
       FAIL buffer_read_for_burst_or_writeback: memory 0 read outside a burst and a write-back
   buffer_gate_reset: CAUGHT by gate_open_in_reset in 3 of 12 runs (reset_core reset_both idle); reset_core:
       ASSERTION FAIL gate_open_in_reset: a core gate is closed in reset (enables 011111)
   lane_mask_every_cycle: CAUGHT by lane_masked_operand_zero in 12 of 12 runs (workload long_echo late reset_core
       reset_axi reset_both idle backpressure tap_access realign_drop enable queued); workload: ASSERTION FAIL
       lane_masked_operand_zero: lane 2 of group 318 has operand fd1000 00c000
   tap_gate_stuck_open: CAUGHT by tap_gate_closed_when_quiet in 12 of 12 runs (workload long_echo late reset_core
       reset_axi reset_both idle backpressure tap_access realign_drop enable queued); workload: ASSERTION FAIL
       tap_gate_closed_when_quiet: the tap store's gate is open with no tap work
   front_on_every_open: CAUGHT by the bench's port checks in 1 of 12 runs (queued); queued: burst 1 sample 0: got ea2
       0bf first 1, expected f94 f70
   occupied_flush_slot0: CAUGHT by the bench's port checks in 1 of 12 runs (enable); enable: burst 4 sample 10: got
       10c 0bc first 0, expected e16 091
   tap_update_compare_bit6: PROVED equivalent at the ports of tap_store (LANES=3), from a reset: the mutant's netlist
       equals both the frozen and the mutated RTL in 1 s
   hi_base_without_reset: PROVED equivalent at the ports of sequencer (LANES=3), from a reset: the mutant's netlist
       equals both the frozen and the mutated RTL in 90 s
   survivors: 7 caught, 2 proved, 0 failed in 290 s

Each way of failing was seen once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Result
   * - The tap store's rule tightened to one cycle without tap work
     - ``frozen RTL: FAILED`` in all 11 runs, because the frozen RTL keeps the gate open for one cycle after the
       work ends
   * - ``front_on_every_open`` without the ``queued`` run
     - ``FAILED, no run fails on the bench's port checks``
   * - ``hi_base_without_reset`` expected to fail a run
     - ``FAILED, no run fails on the bench's port checks``
   * - ``front_on_every_open`` as a proof at the ports of ``sequencer``
     - ``FAILED``, NOT-EQUIVALENT (exit 1)
   * - ``tap_gate_stuck_open`` as a proof at the ports of ``tap_store``
     - ``FAILED``, NOT-EQUIVALENT (exit 1)

Commands, with ``tools/survivors.mk`` read through ``MAKEFILES`` because the Makefile did not include it yet,
and every process pinned to three CPUs:

.. code-block:: text

   python3 model/gen_queued.py
   MAKEFILES=tools/survivors.mk taskset -c 0-2 make survivors THREADS=3
   MAKEFILES=tools/survivors.mk taskset -c 0-2 make survivors THREADS=3 SURVIVOR_ASSERTIONS=<copy with [*1]> \
       SURVIVOR_EXTRA_RUNS= SURVIVOR_RUNS="front_on_every_open:bench hi_base_without_reset:bench" \
       SURVIVOR_PROOFS="front_on_every_open:sequencer tap_gate_stuck_open:tap_store"
   MAKEFILES=tools/survivors.mk taskset -c 0-2 make survivors THREADS=3 SURVIVOR_EXTRA_RUNS= \
       SURVIVOR_RUNS=front_on_every_open:bench SURVIVOR_PROOFS=

Limits and open points:

- ``front_on_every_open`` is caught only by the ``queued`` run. After the runs above, that run was made the
  twelfth run of the sign-off bench (``+test=queued`` in ``design.json``, vectors in ``tests/cases/queued/``), so
  the sign-off command's mutation check sees it too, and ``make survivors`` takes it from ``design.json`` with no
  extra run. With it, ``signoff run --only coverage,mutants`` caught 27 of 30 mutants over all modules and 18 of
  20 in control logic (90% and 90%), and the ``front`` mutant (number 32 of the default draw) no longer survives.
- ``buffer_gate_reset`` is caught only in the three runs that hold ``smp_valid`` low during a reset. In the others
  the sample held across the reset opens the gate through ``smp_valid``.
- The tap store's rule is checked in one direction only (no work for two cycles, then the gate is closed). It
  says nothing about a gate that stays closed while work is pending.
- The proofs cover the module's ports from a reset. A proof of the lane mask mutant at the ports of
  ``sequencer``, tried before the assertion was written, ran out of its budget after 531 s without an answer
  (INCONCLUSIVE, exit 2). It is not used.
- A simulator process with ``--threads 1 --build-threads 1`` used about 1.3 CPUs (6.8 s of CPU time in 5.1 s for
  ``workload``), so three side by side need more than three CPUs. The runs above were pinned with ``taskset``,
  and the target itself does not pin.
- A probe outside the target ran ``reset_both`` two-state from a random start (``--two-state=random:N`` for
  seeds 1 to 6). With seeds 2, 3, 5 and 6, ``gate_open_in_reset`` failed at the first ``clk_axi`` edge of the
  AXI reset, because the register that opens the register file's gate had not been clocked yet. With seed 3 the
  bench also failed on two carriers at ``dem_`` with none in flight. The carrier pipeline's gate is closed in
  reset, so its valid registers keep their random start values when no reset edge reaches them. Both registers
  have an asynchronous reset, which the RTL simulation applies only on a falling edge of the reset, and a start
  with the reset already low has none. The flops of the netlist clear while their reset input is low, and the
  sign-off command's gate-level runs from three random starts and from all ones pass. The RTL is frozen, and
  neither result was pursued further.

Release 4.0
-----------

Release 4.0's sign-off bench, run by ``make ci`` at b6a6d58 (``signoff run --only lock,design,bench,coverage,
mutants``), passed the mutation check with four survivors: the tap memory's test-port read enable held high
(``sram_512x64.sv``, ``test_write`` stuck at 0 in ``!test_write``, number 19 of the full draw), and three that
earlier releases' draws already had (``tap_update_compare_bit6``, ``buffer_gate_reset`` and
``lane_mask_every_cycle``). The new survivor changes nothing that the bench sees: a test write then also reads, and
the read data register is compared only after a test read. Release 4.0's ``make survivors`` binds the locked
``memory_checks`` to each memory's test port as well (``tests/cases/mutants/memory_test_checks.sv``), so that one
access a cycle is checked on both ports, and runs the mutant as ``tap_memory_test_read_during_write``. The tap store
survivor's patch needs release 4.0's gate enable, which also takes the tap clear after a test, and runs as
``tap_gate_stuck_open_release4``.

.. code-block:: text

   tap_memory_test_read_during_write: CAUGHT by memory_one_access in 5 of 12 runs (late,memory_pass+queued reset_core,memory_check reset_axi,memory_reset_axi reset_both,memory_reset_both enable+memory_busy)
   tap_gate_stuck_open_release4: CAUGHT by tap_gate_closed_when_quiet in 12 of 12 runs
   survivors: 8 caught, 2 proved, 0 failed in 727 s

The new check is caught only in the five runs that run a memory test, and it is bound only by the survivor runs.

Release 4.1
-----------

Release 4.1's sign-off bench, run by the sign-off command with ``--record`` on the working build of d40af8a, passed
the mutation check (28 of 30 caught in the full draw, 18 of 20 in the control draw) with four survivors, each one
that release 4.0's draw already had: the tap memory's test-port read enable (19), the tap update's compare bit
(23), the symbol buffer's gate enable in reset (96) and the lane mask's group start (102). ``make survivors``
settles them as for release 4.0. The flush survivor of earlier draws, ``occupied_flush_slot0``,
no longer applies to the changed flush, so release 4.1 runs the same fault on the line that now holds it, as
``occupied_flush_slot0_release4_1``:

.. code-block:: text

   occupied_flush_slot0_release4_1: CAUGHT by the bench's port checks in 2 of 12 runs (realign_drop,free_slot_enable,free_slot_reset_axi enable+memory_busy)
   survivors: 8 caught, 2 proved, 0 failed in 557 s

Remodulated Q of the even sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault outside the sign-off command's draws passed every run of release 4.1's bench: the LMS error of the even
sample reading the remodulated Q part from its low 11 bits (``rtl/tap_store.sv``, ``remod_pair_q[10:0]`` for
``remod_pair_q[11:0]`` in ``error_even_q``). It changes the error only where that part lies outside -1,024 to
1,023. Among the first 90 remodulated samples of their symbols, the sample pools A and B hold one part out of that
range, an I part of 1,057 in pool A's symbol 2, and no Q part, so no run could show the fault.

Release 4.1's testbench now carries the run ``full_scale`` in its ``queued`` line, on pool C, whose symbol 1 has
received and remodulated error samples over the whole 12-bit range in every part (specification, section Test
signals). The taps after its update and the corrected head of the next symbol show the error. ``make survivors``
runs the fault as ``error_even_q_remod_11_bits`` (THREADS=6, working tree equal to 2602f3c):

.. code-block:: text

   error_even_q_remod_11_bits: CAUGHT by the bench's port checks in 1 of 12 runs (queued,full_scale); queued,full_scale: burst 2 sample 0: got 54a 7ff first 1, expected 7ff 7ff
   survivors: 9 caught, 2 proved, 0 failed in 516 s

The same fault in the other three error parts and on the head side was run in a scratch copy of release 4.1's
sources, over the twelve lines in Verilator, and in the simulator for ``full_scale`` alone with the bench's stop
after ten errors raised, so that the tap read-back also counts. Both simulators gave the same first error. These
runs are not part of ``make survivors``.

.. list-table:: Faults in the error parts, ``full_scale`` alone
   :header-rows: 1
   :widths: 36 34 30

   * - Fault
     - ``full_scale``
     - Other runs
   * - ``error_even_q``, remodulated Q from ``[10:0]``
     - 313 head errors in burst 2, all 320 taps wrong in I and Q
     - all pass
   * - ``error_odd_i``, remodulated I from ``[22:12]``
     - 312 head errors, all taps wrong
     - all pass
   * - ``error_odd_q``, remodulated Q from ``[22:12]``
     - 311 head errors, all taps wrong
     - all pass
   * - ``error_even_i``, remodulated I from ``[10:0]``
     - 313 head errors, all taps wrong
     - the lines of ``workload``, ``late``, ``idle``, ``backpressure``, ``tap_access`` and ``queued`` fail
   * - Head parts of even or odd samples, I or Q, from ``[10:0]``
     - 311 to 314 head errors, all taps wrong
     - the ``tap_access`` line fails, and for the even I part five lines more
   * - Head parts from ``[11:0]`` instead of 13 bits
     - passes
     - all pass

The last row changes no output. The tap store writes each head part sign-extended from 12 to 13 bits, so bit 12
of a stored head always equals bit 11.
