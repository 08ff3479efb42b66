R37: a repeat build of release 1.1 parts from R36 at the clock tree
=================================================================

Commit 4296f8b, whose flow scripts are those of R36 (8db0874), cloned into an
empty folder on the machine of R36 and built with ``make handoff-views
image-route NUM_CORES=8`` from 00:20 to about 01:40. A clean build of the
same commit on another machine had already given other figures than R36:
setup +0.300 ns against +0.016 ns, and 607 excepted endpoints against 613,
so its record check failed.

First stage that differs
------------------------

Every result of R37 up to detailed placement is byte for byte that of R36:
the synthesised netlist, every floorplan database, the placed databases and
the scan chain report. The logs differ in run times only. The first database
that differs is ``4_1_cts.odb``. Its log agrees up to the first round of
clock buffer sizing (484 buffers in both) and parts there:

.. list-table::
   :header-rows: 1

   * - Figure
     - R36
     - R37
   * - Sizing rounds 2, 3 and 4
     - 99, 18, 4
     - 75, 5, 0
   * - Tree buffers buf_2, buf_4, buf_8
     - 1,053, 469, 68
     - 1,079, 458, 53
   * - clk_core register arrivals, slow
     - 2.832 to 6.211 ns
     - 2.832 to 5.884 ns
   * - Hold buffers after the tree
     - 1,065
     - 870
   * - Setup and hold after global route
     - +0.023, +0.062 ns
     - -0.155, -0.022 ns
   * - Setup, func slow, after the hold ECO
     - +0.016 ns
     - -0.049 ns, one endpoint (FLW-0963)
   * - Placed cells, cell area
     - 44,462, 671,573 um2
     - 44,767, 675,209 um2

Cause
-----

``size_tree_buffers`` in ``flow/clock_size.tcl`` returned its buffers through
``lsort -unique``. The list holds odb handles, whose text carries the
object's memory address, and the machine randomises addresses, so the order
changed from run to run. Each sizing round swaps cells in place and the timer
sees each swap at once, so whether a buffer grows depends on the order in
which the buffers are judged. Two runs of the stage from R36's placed database
on one thread gave two different trees; with the walk order kept, two runs
gave the same ``4_cts.odb`` and the same ``5_1_grt.odb``. A second placement
rerun on one thread matched R36's, made on eight, byte for byte.

``add_read_strip`` in ``flow/regions.tcl`` sorted handles in the same way. It
set the order of the read-strip groups in the database, not the layout, but
it stopped a byte comparison of the placement stages. Scan stitching ordered
its clock domains by their mean place in the rough placement, where clk_half
and clk_afe lie 59 um apart; it now uses a fixed order.

The excepted endpoints move with the layout for another reason. The maximum
delay from ``rst_n`` and ``bist_start`` has no ``-to``, so every dead-end pin
on those nets is one of its endpoints, and the antenna diodes that routing
and the ECO rounds add are such pins. R36 has five of them, R37 two, which
gives 613 and 607 excepted endpoints and 22,233 and 22,230 timed ones, the
figures of the build on the other machine. These counts come from timing
queries on R37's database; no sign-off run was made on it. The constraints
are locked with release 1.1 and were not changed.

Fix
---

The three scripts no longer sort handles or take an order from placement
(af80bb9). The fixed flow cannot rebuild R36's database, because R36's clock
tree came from one draw of the memory addresses, and R37 showed that the old
flow does not rebuild it either. R38 rebuilds release 1.1 with the fixed
flow, and its figures replace R36's in ``runs/signoff.csv``. Not checked: a
second full build with the fix (the release run of R38 is the first), builds
at other thread counts after placement, and the other machine's first
differing stage, for want of its databases.
