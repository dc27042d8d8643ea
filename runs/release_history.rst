Release history
===============

``echo_eq`` was first released in two outlines that share one netlist, the base outline and a reduced outline that
gives up a strip off the south edge. Releases 1.1 to 1.3 are each made on the routed layout of the release before,
on both outlines, and release 2.0 lays both outlines out anew from release 1.3's RTL. The releases in use, with the
targets and results of the latest releases, are given in the README.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Records
   * - 1.0
     - 8eb7395 (design files equal to 8eb03f8)
     - First release, in the base and reduced outlines
     - :doc:`release_1_0`
   * - 1.1
     - 9b94446
     - Step-size schedule for the tap adaptation, as an ECO on the routed release 1.0 layout
     - :doc:`release_1_1`, :doc:`eco_schedule`
   * - 1.2
     - 6edab48
     - 32 groups of spare cells on the release 1.1 layout
     - :doc:`spares`
   * - 1.3
     - 54c6a7b
     - First metal-only change on those spares
     - :doc:`metal_eco`
   * - 2.0
     - ae22199
     - New layout of both outlines from release 1.3's RTL, with clock gates that synthesis infers
     - :doc:`power_recovery`
   * - 3.0
     - 5fb6ffc
     - Release 2.0's netlist in a compact outline, 16% smaller
     - :doc:`compact_outline`
   * - 4.0
     - faebabb (design, flow, tests and configurations equal to c35f5b0)
     - Memory built-in self-test of the nine SRAMs, in release 3.0's outline
     - :doc:`memory_test`

Release 1.0
-----------

Release 1.0 is commit 8eb7395, whose design files equal those of 8eb03f8. Both outlines are signed off
(:doc:`release_1_0`). ``make signoff_1.0`` rebuilds and judges them from the same sources, which the later releases
leave as they are.

Release 1.1
-----------

Release 1.1 adds a step-size schedule for the tap adaptation, made as an ECO on the routed release 1.0 layout of each
outline. It is commit 9b94446, and both outlines are signed off (:doc:`release_1_1`). ``make signoff_1.1`` rebuilds
and judges them from the same sources, which the later releases leave as they are.

The recommended setting of the schedule is ``CTRL`` = 0x00070603 (``ENABLE``, ``ADAPT``, ``MU`` = 6,
``MU_TRACK`` = 7) and ``SCHEDULE`` = 120, written once at configuration. In the reference model it settles at
-36.6 dB of residual interference on the long echo, against -35.9 dB with ``MU`` = 6 alone
(:doc:`long_echo_convergence`).

Release 1.2
-----------

Release 1.2 adds 32 groups of spare cells to the release 1.1 layout of each outline. It is commit 6edab48.

``make signoff`` from a clean checkout of 6edab48, beside the specification's locked limits, rebuilt release 1.0 of
both outlines, applied the release 1.1 ECO and the spares to each, and gave SIGNOFF PASS for ``echo_eq-base-spares``
and ``echo_eq-reduced-spares`` (32 checks passed on each, with the lock and the record compared) and every project
check passing (12 of 12 on the base, 13 of 13 on the reduced outline), in 65 minutes on eight threads.
``signoff run --release`` then gave SIGNOFF PASS on both (32 passed each). The DEF and netlists equal those of the
working folder byte for byte, and the GDS files equal them record for record apart from their time stamps. Nothing
is listed as open to the sign-off command, and no limit is relaxed. Later commits change documents, run records and
the utilization check's report, which now gives the spare cells apart.

The runs are recorded in :doc:`spares`, which also gives release 1.2's figures, with report excerpts in
``runs/excerpts/`` and the sign-off figures in ``runs/signoff.csv``.

Each outline of release 1.2 holds 32 groups of 19 spare cells and 6 tie cells, 800 cells named ``spare_``, 1.88% of
the function's 42,504 cells (specification, section Spare cells). Every register lies within 497 um (base) or
400 um (reduced) of a spare flip-flop, against the planned bound of 600 um. ``doc/spares_base.png`` shows the spare
groups of release 1.2 over the units.

The stricter antenna deck found no marker on either outline of release 1.2, and nothing with its limits at 99%
(:doc:`antenna_strict`).

Release 1.3
-----------

Release 1.3 is the first metal-only change on the spares of release 1.2. The event counters are cleared at one clock
edge per clear, ``STATUS.TAPS_CLIPPED`` reports saturated taps, and ``ID`` reads 0x45510003. Release 1.3 is commit
54c6a7b for the design, flow and configuration, and later commits change documents and run records.

Both outlines are signed off. ``make signoff`` in a fresh clone of 231939f, beside the specification's locked limits
and with an empty build folder, rebuilt releases 1.0, 1.1, 1.2 and 1.3 of both outlines and gave SIGNOFF PASS for
``echo_eq-base-metal`` and ``echo_eq-reduced-metal`` (32 checks passed on each, with the lock and the record compared)
and every project check passing (12 of 12 on the base, 13 of 13 on the reduced outline), in 2 hours 16 minutes on
eight threads (``runs/excerpts/make_signoff_231939f.txt``). Its final DEF and netlists equal those of the working
folder byte for byte. ``signoff run --release`` on those layouts then gave SIGNOFF PASS on both, with 32 passed on
each (``runs/excerpts/release_1_3_231939f.txt``). CI passes at 231939f in a fresh clone with an empty ``HOME``, in
351 s, and runs the release 1.3 patched bench.

At ae22199 a fresh clone rebuilt the final DEF and netlist of every release 1.0 to 1.3 layout of both outlines byte
for byte equal to the signed-off ones (``make gds RELEASE=1.3``, both outlines, 18 minutes). ``make signoff_1.3``
itself was not run again.

The change uses 25 spare cells on each outline, in groups g02, g17, g18, g29 and g31, and changes Metal1 to Metal5
and Via1 to Via4 only. The cells, the fill and every front-end layer are those of release 1.2 (:doc:`metal_eco`, and
the integration notes, section Changes in release 1.3). ``doc/metal_base.png`` shows the spares that release 1.3
uses. Release 1.3's figures stand in :doc:`metal_eco` and ``runs/excerpts/make_signoff_231939f.txt``.

The stricter antenna deck finds no marker on either outline, nor any net within 1% of its limit
(:doc:`antenna_strict`). The third attempt at the kit's extra DRC rules was stopped before its first rule (see the
open items below).

Release 2.0
-----------

Release 2.0 lays both outlines out anew from release 1.3's RTL, with clock gates that synthesis infers, for 11% less
power at full load, and is a drop-in replacement with the same die and pins. It is commit ae22199 for the design,
flow and configurations, and later commits change documents and run records.

Both outlines are signed off. ``make signoff`` in a fresh clone of ae22199, beside the specification's locked limits
and with an empty build folder, synthesized release 2.0, laid out both outlines and gave SIGNOFF PASS for
``echo_eq-base-2.0`` and ``echo_eq-reduced-2.0`` (31 and 32 checks passed, power goals included) and every project
check passing (15 of 15 on the base, 16 of 16 on the reduced outline), in 1 hour 48 minutes on eight threads
(``runs/excerpts/make_signoff_ae22199.txt``). ``signoff run --release`` on those layouts then gave SIGNOFF PASS on
both, with 31 and 32 checks passed, in 31 and 30 minutes (``runs/excerpts/release_2_0_ae22199.txt``). CI passes at
cc041e9 in a fresh clone with an empty ``HOME``, in 6 min 55 s (7 of 7 steps). Nothing is listed as open to the
sign-off command, and no limit is relaxed. The weak points that this release leaves are in the open items below.

Full-load power, the sign-off ``power`` figure over the whole locked workload run with the memories, fell from
24.305 to 21.613 mW on the base (11.1% less) and from 24.082 to 21.239 mW on the reduced outline (11.8% less),
against goals of 21.87 and 21.67 mW. The standard cells in the workload window take 20.17 mW instead of 22.59 mW on
the base.

The RTL is that of release 1.3. Synthesis infers 248 clock gates for registers with a load enable, the layout moves
each beside its registers and copies it for every group of four, the leaf trees use no ``sg13g2_buf_16``, and the
spares are placed before routing (specification, section Release 2.0, and :doc:`power_recovery` with the breakdown
before and after). Die, pins and port budgets are those of release 1.3 (``drop_in``), and the integration notes,
section Changes in release 2.0, give what changes for the chip. The layout picture of the README is the release 2.0
base.

The stricter antenna deck found no marker on either outline of release 2.0. With its limits at 99% it finds three
nets (:doc:`antenna_strict`).

Project checks
--------------

The project's own checks are in ``tools/checks.mk``, ``tools/survivors.mk``, ``tools/directed.mk`` and the
Makefile. Besides the targets of the README's table they prove the final netlist equal to the patched RTL
(``equivalence_final``), settle every surviving mutant by an assertion, a bench run or a proof on the patched sources
(``survivors``), load the hand-off constraints without the sign-off installation (``handoff_sdc``), compare the
timing models with the block's own timing (``compare_models``), show every planted fault of ``tests/cases/spares/``
failing the spare check (``spares_faults``), and run the directed test of the clear edges with its planted faults
(``clear_edges_fault``). The floorplan and scan check (``check``) judges a placed database, which an ECO does not
rebuild, so it runs for releases 1.0 and 2.0.

Open items at release 2.0
-------------------------

These are the open items as they stood at release 2.0, for that release and the ones before it.

- Release 1.3's bound on rerouted nets is the plan's nets and 16 more, not the plan's nets alone, because the router
  also moves a few neighbouring wires, one clock leaf among them on the base (:doc:`metal_eco`).
- The locked bench checks ``CNT_CORRECTED`` and ``CNT_LATE`` at a clear only as cleared and counted, and cannot
  place a tap saturation at the clearing edge. The directed test ``clear_edges`` covers both (17 cases, 6 planted
  faults caught), but it forces the tap store's result inputs to place the saturation, so the path from the lanes
  to the tap store is not part of that case. That every clock gate is closed during the idle clears was seen once
  with a monitor outside the bench.
- The registers behind an inferred gate are clocked up to one gate delay after the free registers of their leaf
  tree, and the balancing fault below leaves deeper leaf trees later too. The skew between registers is 0.78 ns on
  the base against 0.32 ns on release 1.3. Hold repair did not grow for it, and the cause was not traced
  (:doc:`power_recovery`).
- Three nets of release 2.0 come within 1% of the antenna limit of Ant.b in the stricter deck's reading (199.96
  of 200 on ``u_history_store.port_q[7]``, base), because the new layout has no bridging stage after detailed
  routing like release 1.2's. Both antenna checks pass.
- Release 2.0's leaf trees are balanced at the direct loads of each leaf net, not at the registers behind its
  buffers and gates, because the flow's test for the cells to pass through never matched. This was found when
  release 1.0 was rebuilt with the release 2.0 flow. The fixed flow keeps release 2.0 as built. Balancing through
  the buffers and gates, judged at the clock tree stage, moves the latest register 0.11 ns earlier for 0.14 mW more
  (:doc:`power_recovery`, section Balancing fault).
- A two-state gate simulation that starts with a reset synchronizer already low sees no reset edge, so a register
  with an asynchronous reset behind a closed inferred gate could keep its random start value (design review row
  P4). It was not reproduced. Sign-off's gate simulation, which starts each run from random values, passes on both
  outlines.
- Sign-off's ``rtl`` check on release 2.0 leaves 286 (base) and 290 (reduced outline) of 17,563 compare points, in
  the lanes' accumulators, to 64 random runs of 20,000 cycles instead of a proof, and passes. ``equivalence_final``
  proves every compare point of the final netlist against the RTL.
- The survivor proof of the sequencer's high base mutant ties the free-running ``clk`` to ``gclk`` on release 1.3,
  because with both clocks free it ran out of its budget (:doc:`metal_eco`).
- The utilization check counts all 800 spares apart from the function, the 25 in use on release 1.3 too
  (about 300 um²).
- The kit's extra DRC rules are not judged after three attempts. The sign-off run leaves them out, as the command
  does for a block of over 10,000 cells. On release 1.0 the extra table, in the runner's deep mode, had not left
  its first latch-up rule after 2 hours 17 minutes, with the 231 earlier rules at 0 errors. The second attempt, in
  flat mode on the release 1.2 base, was ended by the out-of-memory killer at 74 minutes. The third ran alone in
  flat mode on the release 1.2 base and was still building derived layers, before its first rule, after 3 hours 47
  minutes at up to 29 GB. It was stopped there, because the rest of the deck could not end within its five hours
  (:doc:`extra_drc_rules`). The kit's off-grid table marks 5,632 Metal1 pin shapes inside the kit's SRAM layouts on
  release 1.0 and nothing of the block's own.
- The timing models leave the 5% on-chip variation out of their clock-to-output arcs, because the model writer
  sets the derates aside on purpose (:doc:`model_derates`). The chip must apply its own cell derates to the
  model's instance, as the integration notes say, and ``compare_models`` now holds the models timed that way to
  the block's derated arrivals within 10 ps (5 ps worst on the release 1.2 base).
- The spare ECO's bound on rerouted nets is the 192 tie nets and 18 more, not the tie nets alone, because the
  router moves a few neighbouring wires beside the spare pins (5 on the base, 1 on the reduced outline) and three
  nets on each outline take an antenna bridge.
- The spare check judges the total of groups and the reach of every unit's registers, but not the number of groups
  of each unit, since the layout does not record which unit a group was planned for.
- The hand-off constraints' worst setup at the slow corner reads up to 0.165 ns below sign-off's (reduced outline,
  release 1.1), within the 0.182 ns that the check allows, because the views' parasitics come from OpenROAD's
  extraction and sign-off extracts its own.
- The long-echo run of the testbench ends during acquisition and holds the residual interference to -11.1 dB after
  14 symbols. The steady state is shown by the reference model only (:doc:`long_echo_convergence`).
- The bench allows twelve runs, so the patched bench runs its ``schedule`` test after ``idle`` in one run
  (``+test=idle,schedule``). The release 1.0 runs pass on the patched copy with two expected values changed, the
  ``ID`` and the ``CTRL`` reset value, whose ``MU_TRACK`` field resets to 7.
- The saturation of ``CNT_UPDATES`` at 65,535 is checked in the model only, because no short run reaches it, and no
  run starts a gradient phase at the very edge at which ``ENABLE`` is set again.
- Five mutants of the default draw still survive the sign-off command's mutation check, which passes with 27 of 30
  over all modules and 18 of 20 in control logic on the patched copy. Each is caught by ``make survivors`` through
  assertions bound into the design, which the sign-off bench cannot use, or proved to change no port of its module.
- A two-state simulation of the RTL from a random start state, with the resets low from time zero, shows phantom
  carriers, because registers with an asynchronous reset see no reset edge there. Gate-level runs from random
  starts pass (:doc:`mutation_survivors`).

Building releases 1.0 to 2.0
----------------------------

``make signoff_2.0`` builds and judges both outlines of release 2.0 from a clean checkout, as ``make signoff`` did up
to release 2.0: synthesis and the whole flow of both outlines, GDS and views, each judged by ``signoff`` and the
project's own checks, the base first. ``make signoff_1.3`` to ``make signoff_1.0`` do the same for an earlier
release, which rebuilds release 1.0 and the ECOs on it.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff_base``, ``make signoff_reduced``
     - One outline of release 2.0, or of an earlier release with ``RELEASE=1.3``, ``1.2``, ``1.1`` or ``1.0``
   * - ``make final RELEASE=2.0``, ``make gds RELEASE=2.0``
     - One outline of release 2.0 to the routed database, DEF and GDS. ``RELEASE=1.3`` to ``1.0`` build an earlier
       release with the releases before it, and ``VARIANT=reduced`` takes the reduced outline.
   * - ``make eco_copy RELEASE=2.0``
     - The patched copy of the RTL, model and testbench in ``build/eco/clipped/`` (patches in ``eco/schedule/`` and
       ``eco/clipped/``), from which releases 1.3 and 2.0 are built, or with ``RELEASE=1.1`` or ``1.2`` in
       ``build/eco/schedule/``
   * - ``make mask_layers``
     - The GDS layers of one outline that differ from the release before
   * - ``make eco_frozen RELEASE=1.1``
     - The removed cells of one outline's release 1.1 ECO as exceptions in its configuration
   * - ``make views VARIANT=base``, ``make views VARIANT=reduced``
     - The hand-off views of one outline (``make update_views`` with the same ``VARIANT`` and ``RELEASE`` copies
       the committed ones to ``views/``, named ``echo_eq-OUTLINE``, ``echo_eq-OUTLINE-1.1`` to
       ``echo_eq-OUTLINE-1.3`` and ``echo_eq-OUTLINE-2.0``)
   * - ``make spares``, ``make spares_faults``
     - The spare check of one release 1.2, 1.3 or 2.0 outline, and the planted faults that must fail it
   * - ``make drop_in``
     - The pin placement file and outline of one release 2.0 outline against release 1.3's views
   * - ``make clear_edges``, ``make clear_edges_fault``
     - The directed test of counter events and tap saturations at the edges of a clear, and its planted faults
   * - ``make power_breakdown``, ``make stage_power``, ``make clock_wire``
     - Power by class and unit of the last idle power run or of a placed stage, and the routed clock wire
   * - ``make antenna_strict``
     - The stricter antenna deck on one outline's GDS

Release 3.0
-----------

Release 3.0 lays release 2.0's netlist out in a compact outline, 1.5 wide by 1 high, sized for 62% utilization at
placement with the spare cells counted in. The function, the pins by edge and order, the port budgets and the
targets are those of release 2.0, and the goals are a die area of at most 3,500,000 um² and a full-load power of at
most 21.87 mW. It is commit 5fb6ffc for the design, flow and configurations (:doc:`compact_outline`).

It is signed off: ``make signoff`` in a fresh clone of 5fb6ffc, beside the locked limits and with an empty build
folder, gave SIGNOFF PASS for ``echo_eq-compact-3.0`` (31 checks, both goals included) and every project check
passing (15 of 15), in 55 minutes on eight threads (``runs/excerpts/make_signoff_5fb6ffc.txt``). ``signoff run
--release`` passed on a layout with the same DEF and netlist (``runs/excerpts/release_3_0_5fb6ffc.txt``). The die is
3,480,528 um², 83.9% of the base's, at 62.06% utilization at placement with the spares. The stricter antenna deck
finds no marker on that layout, at its limits or at 99% of them. CI passed at 5fb6ffc in 7 min 54 s. ``make
signoff_3.0`` builds and judges it as before, and a fresh clone of 5e23fb9, after release 4.0's flow changes, rebuilt
its final DEF and netlist byte for byte equal to the signed-off ones.

Its open items: the full-load power is 21.518 mW, 0.4% under the release 2.0 base, because the tree builder chose
larger leaf buffers than in the first compact run (21.155 mW); hold repair grew from 1,914 to 2,353 cells and the
timing-driven global placement inserts about 5,460 buffers, neither reduced; and the IR drop of 0.036% against the
plan's estimate of about 0.06% was not traced.

Release 4.0
-----------

Release 4.0 adds a memory built-in self-test of the nine SRAMs, started and read over AXI4-Lite, to release 1.3's
function and lays it out in release 3.0's compact outline with the same die, pin placement file, port budgets and
targets, as a drop-in for release 3.0. The test runs March C- with a bit-mask element over two data backgrounds on
every word and bit of every memory through the macros' own test port, in 28,681 ``clk`` cycles (261 us), and reports
pass or fail for each memory with the first failing memory and word. It is commit faebabb, whose design, flow, tests
and configurations are those of c35f5b0 (:doc:`memory_test`).

It is signed off: ``make signoff`` in a fresh clone of faebabb, beside the locked limits and with an empty build
folder, gave SIGNOFF PASS for ``echo_eq-compact-4.0`` (31 checks, the die area and power goals included) and every
project check passing (19 of 19), in 71 minutes on eight threads (``runs/excerpts/make_signoff_faebabb.txt``).
``signoff run --release`` passed on a layout with the same DEF and netlist (``runs/excerpts/release_4_0_faebabb.txt``).
The stricter antenna deck finds no marker at 99% of its limits. CI passed at b6a6d58 in 10 min 4 s. Release 4.1 is
made on its final layout, and ``make signoff_4.0`` builds and judges it as before.

Its figures: full-load power 21.85 mW against the goal of 21.87 mW and 21.518 mW on release 3.0, setup +0.760 ns,
hold +0.040 ns, insertion 2.255 ns with 0.309 ns of skew, 40,498 cells at synthesis, 63.26% utilization at placement
with the spares, a test power of 64.99 mW with a static drop of 0.350% per rail. Its open items: the memories' test
port idles with its write enable high, 0.18 mW of the power; the farthest register lies 593.8 um from a spare
flip-flop; the plan's hold estimate for the test logic was about ten times too high.
