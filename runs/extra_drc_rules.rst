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
