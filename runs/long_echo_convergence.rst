Long-echo convergence
=====================

The bench's ``long_echo`` run stops after 14 symbols, while the canceller is still converging at about 1 dB a
symbol, so it shows neither the steady residual interference nor the time to reach it. The bit-exact reference
model was therefore run to steady state outside the bench with ``model/convergence.py``, on the model of commit
5a603c3.

Each run builds the long echo's channel exactly as ``model/gen_cases.py`` builds pool B (one echo at tap 319 with a
gain of 0.30 at 40°, 64-QAM on 3,409 carriers at an rms of 410, 1 LSB of noise in each part), but with 800
symbols from each of the seeds 1 to 8. Adaptation starts from zero taps. The residual interference of every
corrected burst is measured as the specification defines it, by the model's own ``residual_db``, and the figures
below are power means over the eight seeds. "Updates" counts the gradient phases before the burst, so the burst
after ``n`` updates is symbol ``n + 1`` after enable.

.. code-block:: text

   python3 model/convergence.py --symbols 800 --seeds 8 --mu 5 6 7 8 6:120,7 --ideal

``6:120,7`` is ``MU`` = 6 for the first 120 updates and 7 after them. The last column keeps the taps fixed at the
echo and gives the floor that the channel noise and the 12-bit rounding leave.

.. list-table:: Residual interference (dB) against updates, seeds 1 to 8
   :header-rows: 1

   * - Updates
     - ``MU`` 5
     - ``MU`` 6
     - ``MU`` 7
     - ``MU`` 8
     - ``MU`` 6, then 7
     - Taps at the echo
   * - 4
     - -0.1
     - -5.5
     - -3.7
     - -2.0
     - -5.5
     - -38.0
   * - 12
     - +1.7
     - -14.3
     - -10.5
     - -5.8
     - -14.3
     - -38.2
   * - 24
     - +4.2
     - -22.6
     - -18.5
     - -11.6
     - -22.6
     - -38.0
   * - 48
     - +11.7
     - -28.7
     - -25.2
     - -19.5
     - -28.7
     - -38.0
   * - 96
     - +18.5
     - -32.7
     - -30.2
     - -26.0
     - -32.7
     - -37.9
   * - 200
     - +19.6
     - -34.4
     - -33.3
     - -30.4
     - -34.7
     - -38.0
   * - 400
     - +19.3
     - -35.7
     - -35.7
     - -34.1
     - -36.2
     - -38.1
   * - 600
     - +19.1
     - -35.9
     - -36.3
     - -35.3
     - -36.4
     - -38.0
   * - Steady (updates 600 to 798)
     - diverged
     - -35.9
     - -36.4
     - -35.7, still falling
     - -36.6
     - -38.1
   * - Change from updates 401 to 599
     - +0.0
     - -0.1
     - -0.4
     - -0.8
     - -0.2
     - 0.0
   * - Updates to within 1 dB of steady
     - none
     - 212
     - 339
     - not steady
     - 244
     -
   * - Updates to -35 dB
     - none
     - 223
     - 279
     - 505
     - 174
     -
   * - Rate over updates 0 to 12 (dB/update)
     - rising
     - 1.19
     - 0.89
     - 0.50
     - 1.19
     -

The update counts are taken from a running mean over nine symbols. The same settings on seeds 9 to 16
(``--first-seed 9``) gave steady values of -35.9 dB at ``MU`` = 6 and -36.6 dB with the change to 7, within 1 dB
after 198 and 228 updates, and -35 dB after 210 and 145 updates. Other schedules on seeds 1 to 8 gave -36.5 dB
(change after 60 updates), -36.6 dB (after 200) and -36.4 dB (to ``MU`` = 8 after 120).

Steady state
------------

At the reset value ``MU`` = 6 the residual settles at -35.9 dB, 2.2 dB above the floor of -38.1 dB, and is within
1 dB of that after about 200 updates (198 and 212 on the two seed sets), which is 90 to 97 ms at 451.5 us a
symbol. The fast part ends near -26 dB after 32 updates. From there the residual falls by about 0.05 dB an update
up to 200 updates, and more slowly after that.

``MU`` = 6 for 120 updates and 7 after them settles 0.7 dB lower, at -36.6 dB, and reaches -35 dB 50 to 65 updates
sooner (174 and 145 updates against 223 and 210). It is within 1 dB of its own steady value after 228 to 244
updates. ``MU`` = 7 from the start ends almost as low but needs 336 to 339 updates, ``MU`` = 8 is still falling
after 800 symbols, and ``MU`` = 5 diverges.

Cause
-----

The step size, the gradient scaling and formats, the block structure and the echo level were each tested with the
same script against the bit-exact run at ``MU`` = 6, and so was the occupied band of the signal. The
floating-point runs (``--float``) repeat the loop with the same scaling and no rounding, truncation or saturation
anywhere, which also allows a fractional ``MU`` and any number of errors in a gradient.

.. list-table:: Figures at ``MU`` = 6 unless stated, seeds 1 to 8
   :header-rows: 1
   :widths: 40 20 14 26

   * - Run
     - dB/update, updates 0 to 12
     - Updates to -30 dB
     - Steady (dB), last quarter of the run
   * - Bit-exact, the long echo, 800 symbols
     - 1.19
     - 55
     - -35.9
   * - Floating point, 800 symbols
     - 1.19
     - 54
     - -36.2
   * - Floating point, 200 symbols, ``MU`` = 5.5 / 5.75 / 6 / 6.5
     - 0.90 / 1.11 / 1.19 / 1.10
     - 58 / 53 / 54 / 67
     - -33.7 / -34.5 / -34.7 / -34.4
   * - Floating point, 200 symbols, 180 errors a gradient
     - 1.72
     - 30
     - -35.7
   * - Floating point, 200 symbols, 320 errors, ``MU`` = 6 / 6.5
     - 1.97 / 1.96
     - 20 / 20
     - -36.1 / -36.9
   * - Bit-exact, 400 symbols, every carrier occupied (4,095)
     - 1.37
     - 27
     - -36.4, within 1 dB after 48
   * - Bit-exact, 400 symbols, no channel noise
     - 1.17
     - 48
     - -40.5, still falling
   * - Bit-exact, 400 symbols, echo gain 0.1 / 0.5
     - 1.15 / 1.17
     - none / 49
     - -26.6 / -38.9, floors -28.6 / -42.5

The rows come from these commands (the first also gives the bit-exact row):

.. code-block:: text

   python3 model/convergence.py --symbols 800 --seeds 8 --mu 5 6 7 8 --ideal --outside
   python3 model/convergence.py --float --symbols 800 --seeds 8 --mu 6 7 8
   python3 model/convergence.py --float --symbols 200 --seeds 8 --mu 5 5.25 5.5 5.75 6 6.5 7
   python3 model/convergence.py --float --errors 180 --symbols 200 --seeds 8 --mu 5.5 6 6.5 7
   python3 model/convergence.py --float --errors 320 --symbols 200 --seeds 8 --mu 5.5 6 6.5 7 8
   python3 model/convergence.py --carriers 4095 --symbols 400 --seeds 8 --mu 6 --ideal --outside
   python3 model/convergence.py --noise 0 --symbols 400 --seeds 8 --mu 6 --ideal --outside
   python3 model/convergence.py --gain 0.1 --symbols 400 --seeds 8 --mu 6 --ideal
   python3 model/convergence.py --gain 0.5 --symbols 400 --seeds 8 --mu 6 --ideal
   python3 model/convergence.py --level 0.1 --symbols 400 --seeds 8 --mu 4 5 6 --ideal
   python3 model/convergence.py --symbols 800 --seeds 8 --mu 6 6:60,7 6:120,7 6:200,7 6:120,8
   python3 model/convergence.py --symbols 800 --seeds 8 --first-seed 9 --mu 6 7
   python3 model/convergence.py --symbols 800 --seeds 8 --first-seed 9 --mu 6:120,7 6:200,7

The thirteen commands took about 5 minutes together, two at a time on one core each. The 180- and 320-error runs
are no option of the RTL, whose error pass always forms 90 errors. They only show what the error count is worth.

Step size. The fastest step in the floating-point scan is ``MU`` = 6 (1.19 dB/update), and fractional steps from
5.5 to 6.5 are slower. ``MU`` = 5.25 converges at only 0.47 dB/update and ``MU`` = 5 diverges, so the loop is near
its stability bound below 6. No register setting makes acquisition faster.

Gradient scaling and formats. The floating-point loop matches the bit-exact one within 0.1 dB over the first 96
updates and lies 0.3 dB lower at steady state. That difference is the rounding of the tail estimate to an integer,
which adds 1/12 LSB² in each part to a floor of 2.33 LSB². At steady state the errors are still 1.5 to 1.7 LSB rms
in each part and the update ``g >>> 6`` of taps 89 to 319 is about 420 LSB rms (seed 1, updates 289 to 298, from a
one-off probe with the model's ``gradient``), so the
half-LSB bias of the truncation and the 13-bit error and 24-bit tap formats set neither the rate nor the steady
value.

Block structure. An update is formed from the errors of head samples 0 to 89 only, and so sees at most 90 of the
320 directions of the tap error. On average one update can therefore remove at most 90/320 of the tap error's
energy, 1.4 dB, and the loop reaches 1.19 dB/update. The same loop with 180 errors reaches 1.72
dB/update and with all 320 errors 1.97, and reaches -30 dB after 30 and 20 updates instead of 55. This sets the
acquisition rate. Changing it needs a different error pass in the RTL, which is outside this study.

Occupied band. The slow second phase comes from the signal. The test signals occupy 3,409 of the 4,096 carriers,
and the part of the tap error at frequencies without carriers is hardly excited by the history from which the
gradient is formed, so the updates remove little of it. The head still sees it, because head sample ``k`` is
formed only from taps ``j >= k``, so over the head the filter is not a full convolution of the history. The
share of the tap error energy outside the occupied band (320-point DFT of the tap error, ``--outside``) grows from
17% at the start to 88% after 48 updates and 95% after 200. With every carrier occupied the same loop reaches -35
dB after 42 updates instead of 223 and is flat from about 48 updates on. Without channel noise the second phase is
as slow (-30.0 dB after 48 updates, -35.1 dB after 96, and -40.5 dB after 400, still falling), so it is not set by
the noise.

Echo level. The rate in dB per update is the same for echo gains of 0.1, 0.3 and 0.5 (1.15 to 1.19). The steady
value against the echo follows the noise floor, which lies 20 log(0.3/a) dB higher for a weaker echo. The signal
level does change the rate, because the loop gain follows its power: at an rms of 205 (``--level 0.1``) ``MU`` =
4 gives 1.16 dB/update and ``MU`` = 6 only 0.49.

Recommendation
--------------

Program ``CTRL`` = 0x00000603 (``ENABLE``, ``ADAPT`` and ``MU`` = 6, the reset value of ``MU``) for acquisition.
Once ``CNT_CORRECTED`` has reached 120, write ``CTRL`` = 0x00000703 (``MU`` = 7). ``MU`` is sampled when a
gradient phase starts, so the exact symbol of the change does not matter: changes after 60 and 200 updates ended
within 0.1 dB of the same steady value. The gain is small (0.7 dB of steady residual and 50 to 65 symbols to -35
dB), and a fixed ``MU`` = 6 is an acceptable setting. With an input 6 dB below the test signals the acquisition
step is ``MU`` = 4, which converges at 1.16 dB/update there. The schedule was not tried at that level.

Bench
-----

The bench is unchanged. The ``long_echo`` run already uses the recommended acquisition setting, and the change to
``MU`` = 7 takes effect only after 120 updates, so over the run's 14 symbols it would give the same heads and the
same level. A run long enough to show the change or the steady state needs at least 122 symbols (about 250 for
steady state), which exceeds the testbench's limits of 16 pool symbols, 64 stream segments and 64 bursts and its
watchdog of 1,500,000 ``clk`` cycles (14 symbols take 494,186). It would also add some 9 to 18 s of Verilator time
(0.999 s for the present 14 symbols on a quiet machine) to a bench of 7.0 s that the mutation and gate-level
checks repeat, and about 5.8 MB of vectors for every 100 symbols of pool B.

A longer run at ``MU`` = 6 would hold a better level. The generator's own functions, called from a one-off probe
with pool B lengthened and nothing written to ``tests/cases/``, give:

.. list-table::
   :header-rows: 1

   * - Symbols in the run
     - Last two bursts (dB)
     - Level held (dB)
   * - 14 (present)
     - -14.1, -15.4
     - -11.1
   * - 30
     - -25.0, -24.5
     - -21.5
   * - 40
     - -27.7, -28.5
     - -24.7
   * - 60
     - -31.0, -29.4
     - -26.4

At about 35,300 ``clk`` cycles a symbol, 40 symbols would take an estimated 1.41 million of the watchdog's 1.5
million cycles and about 2 s more than now, and 60 symbols would exceed the watchdog. None of these was built or
run, because each needs ``POOL_SYMBOLS``, a testbench constant that all runs share, raised above 16.

The bench was run unchanged with ``signoff run signoff/echo_eq.toml --only design,bench``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 27 s
   long echo: residual interference of burst 12 is -14.1 dB (limit -11.1 dB)
   long echo: residual interference of burst 13 is -15.4 dB (limit -11.1 dB)

The 27 s of that run were taken on a loaded machine (load average 12), where the eleven runs took 13.0 s of
simulation. The same command on a quiet machine earlier took 14 s in all and 6.96 s of simulation, 0.999 s of it
for ``long_echo``.

Schedule in the registers (release 1.1)
---------------------------------------

Release 1.1 takes the same schedule into the block: ``TRACK_AFTER`` = 120 and ``MU_TRACK`` = 7, written once
with ``MU`` = 6. The patched model of the release 1.1 copy was run with the schedule written through its registers:

.. code-block:: text

   python3 build/eco/schedule/model/convergence.py --symbols 800 --seeds 8 --mu 6 --track-after 120 --mu-track 7

   updates     MU 6:120,7 regs
   4                      -5.5
   12                     -14.3
   24                     -22.6
   48                     -28.7
   96                     -32.7
   200                    -34.7
   400                    -36.2
   steady                 -36.6
   settled                 244
   to -35 dB               174

Every figure equals the "6, then 7 after 120 updates" row of the table in the specification (section Adaptation),
which came from the timed write of ``MU``. The interface document therefore recommends ``SCHEDULE`` = 120 with ``CTRL`` = 0x00070603 in place of the
timed write.

Not covered
-----------

- The RTL was not simulated beyond the 14 symbols of the bench. The long runs rely on the model being bit-exact,
  which the bench checks on every corrected head of its runs.
- The schedule was tried only in the model, and in release 1.1 in the bench's ``schedule`` test with a switch
  after two updates.
- Only the single echo at tap 319 was studied, at one signal level with the level and gain probes above, with
  error-free remodulated samples and no echo of several taps.
- The steady values are means over updates 600 to 798 and still fall by 0.1 to 0.4 dB between the last two
  quarters. ``MU`` = 8 is not at steady state after 800 symbols.
- The split of the tap error into occupied and empty band uses a 320-point DFT, which leaks between the two, so
  its shares are approximate.
