R09: load enables on the always-on registers, lost in legalization
====================================================================

Commit b87cc3f, ``make signoff NUM_CORES=8`` from a clean clone. The run
carried three changes over R08: the clock balance after the tree, scan inputs
timed against clk_core in functional mode, and load enables on the always-on
and shared registers (97da77e). It stopped in global routing.

The enables came from a power breakdown of R07 per instance and window. The
stopped window of idle (4.10 mW) is clock power only, of which 2.39 mW is the
tree ahead of the clock gates and 0.94 mW the clock pins of 187 ungated
clk_core flops. In locked mode 1.70 mW goes to 336 flops below the root gate
with no further gate, which nearly never change. slot_loop, mbist, detector,
peak_tracker and sample_bcast got enables on those groups, and the bench,
model tests, reset X check and coverage passed with them. Synthesis inferred
159 clock gates instead of 139 and the gated share rose from 94.1% to 96.4%.
The estimate from the breakdown was idle at about 15% and locked at about 52%.

What failed
-----------

Global routing ended with overflow around lane 1::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_u_core.clk_hyp\[1\]_regs
    Metal4          908998        104515           11.50%             2 /  4 / 300
    Total          3067532        420927           13.72%            11 /  9 / 727
    [ERROR GRT-0116] Global routing finished with congestion.

The cause is in legalization, not in routing. Global placement and the
resizer left lane 1's cells spread evenly over its region, 50 to 110 cells in
every 40 um square, as in the other lanes. The detailed placer then moved
4,700 of them more than 20 um towards the ends of the region and left a hole
in its middle.

.. list-table::
   :header-rows: 1

   * - Legalization
     - R08 placement (no enables)
     - R09
   * - total displacement
     - 124,300 um
     - 507,600 um
   * - HPWL before and after
     - 1.92 to 2.01 mm (+4%)
     - 1.94 to 2.43 mm (+26%)
   * - lane 1 cells moved over 20 um
     - a few
     - 4,707

The region itself was not the cause. It holds no blockage and no fixed cell,
its 53 rows and its box are those of R08, no padding is set, no clock gate cell
joined it, and its rows were 56.4% full before and after legalization (R10:
56.3%). The enables were taken out again (4dc585d) so that the pass could reach
a GDS.

Cause
-----

We ran R09's legalization again from its 3_4_place_resized.odb with the
detailed placer's debug output. It reproduced the flow's displacement exactly
(507,586 um). Of 40,981 site searches only two failed, both for one repair
buffer, ``wire6586`` (buf_8 on ``prod_i[31]``)::

    [DEBUG DPL-place] Diamond search wire6586 (1949, 338) bounds (1951-2448, 314-366)
    [DEBUG DPL-place] Diamond search wire6586 (935566, 1276072) to (0, 0)
    [DEBUG DPL-place] diamond move u_core.g_tile\[1\].u_slice.score\[18\]$_DFFE_PN0P_ (936480, 1194480) to (1951, 314)

repair_design had left that buffer 0.914 um west of lane 1's west edge, with
its centre inside, so the flow joined it to lane 1. The legalizer rounds it to
site 1949, while the region starts at site 1951, and its search is clipped to
the region, so it finds no site at all. After one such failure the detailed
placer places every cell of the region again from the region's corners, and
its refinement brings only part of them back. Nothing in the log shows it: the
movement summary counts only cells outside regions. The enables only changed
where the resizer put its buffers. R08 and R10 have buffers across a south edge
by up to 1.685 um, which stay within half a row and pass.

Moving that one buffer onto site 1951 restored lane 1 completely. The flow now
moves every region member wholly inside its box before legalization (less than
a cell width, 134 cells in R09), and a check after detailed placement stops the
step when more than a quarter of a region's cells moved over 20 um (FLW 933).
It stopped R09's database as it was and passed the fixed one.

.. list-table::
   :header-rows: 1

   * - Legalization of R09's database
     - as run
     - with cells moved inside
     - R10 as run
   * - total displacement
     - 507,586 um
     - 125,853 um
     - 124,552 um
   * - of which lane 1
     - 396,916 um
     - 14,852 um
     - 14,890 um
   * - lane 1 cells moved over 20 um
     - 4,624
     - 0
     - 0
   * - HPWL after detailed placement
     - 2.249 mm
     - 1.948 mm
     - 1.933 mm

This record first gave 4,707 moved cells, from a count whose method was not
kept. The trace counts 4,624.

Not checked: the fixed placement was not taken on through the tree and global
routing, nor were timing after the tree beyond the flow's own figures (setup
-0.11 ns and hold +0.05 ns before repair at global route) and power.
