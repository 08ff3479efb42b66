R33: the host gate and the ECO's setup step through a whole run
===============================================================

Commit eabae9c, cloned into an empty folder on a new machine with ``build/``
empty, ``make handoff-views image-route NUM_CORES=8`` from 11:33. The tree
was built at 11:38, global route ended at 11:42, detailed route at 11:52, the
three ECO rounds at 12:11 and the hand-off views at 12:16 (42 min). This
machine runs the flow about four times as fast as the one of R31.

Sign-off ran on this database for slack and clocks only, and the power-ratio
check and the per-unit power table ran beside it. The rest of sign-off was
not run on R33.

Timing
------

The balance again found no early branch on clk_core at the tree (registers
from 3.461 to 6.263 ns on placement parasitics, median 4.636 ns), and the
repair after the tree put in 1,292 hold buffers (R31: 1,044). After the ECO::

    ECO timing func slow: setup +0.178 ns (0 at 0 or below), hold +0.051 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.478 ns (0 at 0 or below), hold +0.031 ns (0 at 0 or below), 0 routed nets without parasitics

Sign-off's slack check passed every item, so the setup row of R31 has nothing
left under it. The clocks check failed port skew in both modes::

    fail port_skew/func/slow_1p08V_125C/clk_core: 1.2815 ns (at most 0.5), u_core.u_slot_loop.correction[6]$_DFFE_PP_/CLK at 3.755, mean 5.036; 3 of 3 port registers over
    fail port_skew/func/typ_1p20V_25C/clk_core: 0.78916 ns (at most 0.5), u_core.u_slot_loop.correction[6]$_DFFE_PP_/CLK at 2.345, mean 3.134; 3 of 3 port registers over
    fail port_skew/func/fast_1p32V_m40C/clk_core: 0.50786 ns (at most 0.5), u_core.u_slot_loop.correction[6]$_DFFE_PP_/CLK at 1.526, mean 2.034; 3 of 3 port registers over
    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2816 ns (at most 1.2), u_core.u_slot_loop.correction[6]$_DFFE_PP_/CLK at 3.755, mean 5.036; 3 of 10 port registers over

The three chain heads (bits 5 to 7 of the slot loop's ``correction``) sit on
a group gate of the always-on branch. With the host gate, the mean of clk_core
rose, because the 904 registers behind it arrive late, and the gap grew from
R31's 0.73 ns to 1.28 ns.

Clock tree by branch
--------------------

The clock-tree check now splits clk_core by the gates above each register
(slow corner, no derates). Before the ECO, on the extraction of the routed
database, and on the finished chip:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Median, routed (ns)
     - Middle 98%, routed (ns)
     - Median, final (ns)
     - Middle 98%, final (ns)
     - Hold cells before routing
     - ECO cells
   * - always-on branch
     - 47
     - 3.504
     - 0.144
     - 3.909
     - 0.367
     - 9
     - 8
   * - always-on branch, group gate
     - 610
     - 3.554
     - 0.496
     - 3.796
     - 0.625
     - 137
     - 9
   * - root gate only
     - 58
     - 3.685
     - 0.139
     - 3.993
     - 0.266
     - 0
     - 4
   * - root gate only, group gate
     - 1,032
     - 4.110
     - 1.041
     - 4.445
     - 1.088
     - 160
     - 19
   * - hypothesis gate
     - 996
     - 4.793
     - 0.333
     - 5.115
     - 0.334
     - 64
     - 12
   * - hypothesis gate, group gate
     - 972
     - 4.719
     - 0.590
     - 5.089
     - 0.684
     - 69
     - 2
   * - host gate
     - 4
     - 3.941
     - 0.009
     - 4.274
     - 0.008
     - 3
     - 0
   * - host gate, group gate
     - 904
     - 5.054
     - 0.951
     - 5.335
     - 0.904
     - 636
     - 0
   * - other clocks and ports
     - 0
     - none
     - none
     - none
     - none
     - 386
     - 31

The final figures read the flow's last extraction, which reads about 0.3 ns
later than the ECO's first one. Half of the hold cells feed the late host
branch, from the always-on and root branches about 1.5 ns ahead of it. Those
inputs hardly switch, so they cost area more than power (0.014 mW for the
whole host register row in locked tracking).

Power
-----

::

    P_full             19.994 mW
    P_locked            9.029 mW
    idle ratio            9.0 %, bar 15 %
    locked ratio         45.2 %, bar 45 %
    POWER RATIOS FAIL: locked 45.2% over 45% of full-load standard-cell power (265 s)

The host gate took the locked share from R31's 46.0% to 45.2%, and the full
load from 20.08 to 19.99 mW. The per-unit table of R33 (the power-breakdown
script on this run's activity) puts 0.952 mW in the always-on clock branch,
0.778 mW in the root gate's tree, 0.181 mW in hold cells and 0.263 mW in the
55 detector registers behind the root gate alone, all of which switch alike in
full load and locked tracking.

ECO step for the chain heads
----------------------------

The hold ECO's first two rounds now measure the chain heads on the extraction
as sign-off does and put delay cells in front of their clock pins (09cd69c).
The step was run on a copy of R33's routed database, with one chain for each
head (the committed step puts one chain on each clock net). The first round
moved the heads from 3.34 to 4.38 ns against a mean of 4.46 ns, with four
cells each. On its extraction they read 4.85 ns against a mean of 5.05 ns, and
the second round added one ``sg13g2_buf_2`` each. The ECO then ended with
setup +0.170 ns at slow and hold +0.031 ns at fast in both modes, and
sign-off's clocks check passed every port-skew item (25 of 26, the last being
the pending row, which has nothing left under it).
