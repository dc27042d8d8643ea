The kit's full DRC deck with its extra rules
============================================

The sign-off command runs the kit's KLayout DRC deck without its extra rules, as it does for a block of over 10,000
cells, so they were run once outside it. The kit's own runner took the final GDS of each outline of release 1.0,
both byte for byte in their DEF and netlist to the clean ``make signoff`` at 8eb03f8, with every rule table, the
extra ones included, and without the density rules, which need fill:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/echo_eq/final.gds \
       --topcell=echo_eq --mp=4 --run_dir=build/extra_drc/echo_eq --no_density

and the same for ``build/echo_eq_reduced/final.gds``, both side by side from 06:32.

Every table of rules that the sign-off run also checks (36 reports on each outline) found nothing, and so did the
table of acute angles. The off-grid table found 5,632 markers on each outline, all of the rule
``metal1_pin_Offgrid``.

.. list-table:: Off-grid markers, both outlines alike
   :header-rows: 1

   * - Cell reported
     - Markers
     - Where
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1,024
     - Metal1 pin shapes of the kit's tap memory layout, reported in the memory's own cell
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 512
     - Metal1 pin shapes of the kit's history memory layout, reported in the memory's own cell
   * - ``echo_eq``
     - 4,096
     - Metal1 pin shapes at the pin edges of the four symbol-buffer memories (x from 13.4 to 1,599.4 um, y from
       1,175.4 to 1,345.9 um, the two pin edges that face the buffer channel)

The markers lie on the memories' own Metal1 pin shapes, at positions such as x = 1,554.469 um that are off the
5 nm grid within the kit's layout. The block draws no Metal1 pin, and the memories are placed on the grid. No
marker lies on the block's own wiring or cells.

The table of the extra rules proper (``sg13g2_maximal``, with the front-end and back-end tables switched off in it,
since those ran on their own) had printed nothing after 2 hours 17 minutes on each outline, at about one core each,
and both runs were stopped at 08:50 to land the release. The extra rules are therefore not judged. The run needs a
machine that can give it several hours, and it should start with the extra table alone.

Release 1.2 attempt
-------------------

The stack trace of the stopped reduced run showed where the time of release 1.0's runs went. The extra table had
finished every rule from ``NW.a`` to ``MIM.h`` (231 rules, all with 0 errors) and was in the first latch-up rule,
``LU.a``, when it was stopped:

.. code-block:: text

   ERROR: SignalException: SIGTERM in Executable::execute
     .../rule_decks/sg13g2_maximal.drc:1275:in `block in ext_enlarge_inside'
     .../rule_decks/sg13g2_maximal.drc:2838:in `block in execute'

``LU.a`` grows the n-well ties inside the n-well by 20 um in 200 steps of 0.1 um, a sizing and a boolean of the
whole n-well for each step. In the runner's default deep mode each step is done through the hierarchy of about
475,000 cell instances, fill included, on about one core. The runner has no switch for the latch-up rules, so the
second attempt kept every rule and changed the runner's options that bear on this: the flat mode
(``--run_mode=flat``), in which each step works on one merged layer, and a split into three processes
(``--mp=3``), so that the extra table ran beside the small forbidden and pin tables while the tables that the
earlier runs had already judged were left out.

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/echo_eq_spares/final.gds \
       --topcell=echo_eq --run_mode=flat --mp=3 --no_feol --no_beol --no_offgrid --no_angle --no_density \
       --run_dir=build/extra_drc/spares_base

It ran on the release 1.2 base GDS before the antenna bridges (ECO stage of 3e019b2), from 18:45, early in the
session, with the highest out-of-memory score so that it would be the first process ended if memory ran out.

.. list-table::
   :header-rows: 1

   * - Time
     - Resident memory of the extra table
     - Event
   * - 18:45
     - 0.7 GB
     - layout read, flat mode
   * - 18:53
     - 17 GB
     - the flat forbidden and pin tables at 7 GB each, stopped to leave memory to the extra table
   * - 19:13 to 19:53
     - 14 to 24 GB
     - rising and falling with each derived layer
   * - 19:59
     - 23.5 GB
     - ended by the kernel's out-of-memory killer after 74 minutes, when the machine's 47 GB were taken

.. code-block:: text

   Out of memory: Killed process 31989 (klayout.bin) total-vm:25621628kB, anon-rss:23475820kB ... oom_score_adj:1000
   exit 1 after 4457 s

The memory ran out because sign-off DRC runs and antenna probes of both outlines were started beside it at 19:50,
so the attempt did not run alone to its end. The deck prints its rule lines only at the end of a run, so how far it
got is not known: no rule line was written. The flat mode holds every derived layer of the whole block in memory,
up to 24 GB here, against about 7 GB for deep mode.

The extra rules therefore remain unjudged. A next attempt must run alone on a machine with at least 32 GB free for
it, in flat mode, with nothing else started until it ends, and within five hours.

Third attempt
-------------

The third attempt ran on the release 1.2 base GDS (``make`` at 57d8700 on an empty machine; GDS MD5 5ccda18c,
DEF MD5 9788af91), started first in the session at 22:46 with about 45 GB free, and alone: no sign-off, antenna or
DRC run was started beside it, and the other work of the session (patches, simulations, equivalence checks and the
release 1.3 ECO stages, each under 6 GB and marked to be ended first if memory ran out) kept at least 17 GB free.
It ran the extra table only, by the kit's deck called as the runner calls it, in flat mode and with KLayout's
verbose log of every layer operation:

.. code-block:: text

   klayout -b -d 21 -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
       -rd input=build/echo_eq_spares/final.gds -rd topcell=echo_eq -rd run_mode=flat -rd threads=6 \
       -rd no_feol=true -rd no_beol=true -rd no_offgrid=true -rd no_angle=true -rd density=false \
       -rd no_forbidden=true -rd no_pin=true -rd no_recommended=false -rd tables=sg13g2_maximal ...

.. list-table::
   :header-rows: 1

   * - Time
     - Resident memory
     - Where the deck was
   * - 22:46
     - 0.4 GB
     - layout read in 5 s
   * - 23:15 to 00:15
     - 10 to 22 GB
     - derived layers of the first 1,600 deck lines
   * - about 00:20 to 01:30
     - 22 GB
     - ``size_Cont``, deck line 1657: 30 steps of sizing every contact by 0.21 um inside the active area, one step
       every 100 to 150 s
   * - 01:30 to 02:33
     - 20 to 29 GB (peak 29.1 GB at 02:05)
     - derived layers of deck lines 1657 to 1791
   * - 02:33
     - 26 GB
     - stopped, after 3 hours 47 minutes

.. code-block:: text

   ERROR: SignalException: SIGTERM in Executable::execute
     .../rule_decks/sg13g2_maximal.drc:377:in `ext_and'
     .../rule_decks/sg13g2_maximal.drc:1791:in `execute'

At 3 hours 47 minutes the deck was still building derived layers, at line 1791 of the about 2,020 lines before
its first rule, and none of its 272 rule outputs had been written. In deep mode on release 1.0 the whole table up
to the latch-up rules, 231 rules, took less than 2 hours 17 minutes; flat mode had spent longer than that on the derived layers
alone, one operation on the whole flattened block at a time. The rules that remained include ``LU.a``, 200 sizing
steps of every n-well tie inside the n-well, and three more 29-step enlargements of the contacts like
``size_Cont``, which alone took over an hour. The attempt therefore could not end within the five hours given to
it, and it was stopped at 3 hours 47 minutes so that the session's sign-off runs could start on a free machine.

The extra rules are not judged after three attempts: in deep mode the latch-up rules do not end within hours, and in
flat mode the derived layers of the flattened block take most of the memory (29 GB) and hours before the first rule.
A judgement needs either a run of many hours on a machine of its own, or the deck split so that the latch-up and
contact-enlargement rules run in deep mode apart from the rest, which the runner does not offer.
