R31: the always-on branch, the memory gates and the sized ECO buffers, through sign-off
=====================================================================================

Commit 6c6288b, cloned into an empty folder with ``build/`` empty. ``make
handoff-views image-route NUM_CORES=8`` ran from 02:51. Before the flow
reached the ECO the clone was brought to 3957533, which changes only
``flow/eco_hold.tcl``, so the run is the one a clean clone of 3957533 gives.
The tree was built at 03:09, global route ended at 03:18, detailed route at
03:56, the three ECO rounds at 05:12, the finished GDS with seal ring and
fill at 05:25 and the hand-off views and the layout picture at 05:27 (2 h 36
min, with the R32 probes and R30's sign-off run beside it).

``runs/signoff.csv`` was written from this database as for R30 (05:27 to
05:38) and committed in the clone as 9dbf4cd, and the sign-off run started
at 05:38. The project's checks ran beside it on four threads.

Flow
----

Before the tree, 121 clock pins (51 always-on registers and 70 group gates)
moved behind ``clock_always_on``. The balance then found no early branch on
clk_core (registers from 3.501 to 5.428 ns at the slow corner on placement
parasitics, median 4.602 ns) and added 5 cells for clk_half, against 130 in
R30. The flow's repair after the tree put in 1,044 hold buffers (R30: 811)
and left setup at +0.08 ns and hold at +0.06 ns.

On the extraction of the routed database, setup was +0.098 ns at the slow
corner and hold -0.012 ns at the fast one (R30: -0.311 and -0.056 ns). The
ECO's first round split 20 slow clock nets with 39 ``sg13g2_buf_2``, 6
``_4`` and 2 ``_8`` where R30 used 47 ``_8``, and repaired hold. Its
extraction then showed setup at -0.048 ns on eight endpoints of one path, and
neither later round repairs setup, so the run ends with::

    ECO timing func slow: setup -0.055 ns (8 at 0 or below), hold +0.135 ns (0 at 0 or below), 0 routed nets without parasitics

The path runs from the detector's ``win_valid`` (4.71 ns of clock) through a
hold cell of the tree step, a ``sg13g2_dlygate4sd3_1`` that drives 115 fF at
0.73 ns of slew, into the slot loop's ``gain_term`` registers, whose clock
arrives at 3.99 ns. The always-on branch is 0.7 ns ahead of the datapath on
the extraction, though the balance saw it within 0.25 ns of the median on
placement parasitics.

Power
-----

.. list-table::
   :header-rows: 1

   * - Window
     - R30 routed, before the ECO
     - R30 final
     - R31 routed, before the ECO
     - R31 final
   * - full load (mW)
     - 20.32
     - 20.77
     - 19.92
     - 20.08
   * - locked (mW)
     - 9.49
     - 9.92
     - 9.06
     - 9.23
   * - idle, stopped (mW)
     - 2.23
     - 2.56
     - 1.75
     - 1.86
   * - locked share
     - 46.7%
     - 47.8%
     - 45.5%
     - 46.0%
   * - idle share
     - 11.8%
     - 13.1%
     - 9.6%
     - 10.1%

The ECO now adds 0.17 mW in locked tracking instead of 0.43 mW. With four
lanes, R31's figures split into 5.61 mW that does not scale with the lanes
and 3.62 mW for each running lane, so 45% needs the fixed part at 5.26 mW or
less, 0.35 mW below R31.

Project checks
--------------

All passed but the power ratios: the scan shift through the four chains of
1,222, 1,221, 1,222 and 1,222 flops, the planted chain faults, the clock tree
(clk_core registers from 3.872 to 5.319 ns for the middle 98% at the slow
corner), utilization (53.4%), the routing layers, the gated share (97.5%),
the four-state reset check, the clock-stop check and the proof of the
shift-mode hold exceptions. The power ratios are idle 10.1% and locked 46.0%,
as in the table above.

Sign-off
--------

The sign-off run ended at 06:30 (52 min) with::

    FAIL  slack        35 of 36 items passed, 406 s
        fail setup/func/slow_1p08V_125C: -0.055222 ns (at least 0), u_core.u_detector.win_valid$_DFFE_PN0P_/Q to u_core.u_slot_loop.gain_term[15]$_DFFE_PP_/D; 8 of 10547 endpoints miss, by 0.2999 ns in all
    FAIL  clocks       24 of 25 items passed, 715 s
        fail port_skew/func/slow_1p08V_125C/clk_core: 0.72858 ns (at most 0.5), u_core.u_slot_loop.correction[6]$_DFFE_PP_/CLK at 4.193, mean 4.922; 3 of 3 port registers over
    OPEN  routing      5 of 6 items passed, 890 s
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 2686 s
    SIGNOFF FAIL srx_chip (not signed off): 27 passed; failed: slack, clocks; open: routing; not applicable: frozen, rebuilt, levels, faults

Both misses come from one cause. Without delay chains, the always-on branch
reached the slot loop's registers 0.7 ns ahead of the datapath on the
extraction, so the path from the detector into the slot loop lost setup and
the slot loop's port registers (``correction``) stand 0.73 ns from the mean
of clk_core at the slow corner, against 0.5 ns. On placement parasitics the
balance had seen the branch within its 0.25 ns threshold of the median, and
left it. Everything else passed: hold +0.030 ns at fast in both modes, no
electrical miss, clock slew 99.6 ps at typical, static IR drop 0.13% on VDD
(1.54 mV) and 0.11% on VSS, LVS clean (366,074 instances, 44,336 nets), DRC
clean over the kit's 591 main rules and density, mutants 29 of 30 and 19 of
20. Total power at typical over the workload is 25.92 mW (R30: 27.82 mW).
``make handoff-reports`` added 48 report files.

Since R31 the ECO's second round repairs setup (f27909e), which has not
been through a whole run. Raising the always-on branch to the median
however little it lags was tried at the tree on 4236866, from R32's
placement: the branch's mean arrival was already above the median (its
registers from 3.46 to 6.26 ns, median 4.62 ns), because the host registers
behind the new host gate arrive late, so no chain went in. That change was
not kept. The port skew needs a balance that judges the tree on parasitics
closer to the routed ones, and an entry of its own for the slot loop.

Setup repair in the ECO's second round
--------------------------------------

Since f27909e the second round repairs setup first where the first round's
extraction misses it. That round was run again by hand, with the committed
script, on R31's first-round database and extraction (``SRX_ECO_ROUND=2``,
four threads, 48 min with other runs beside it). The new step found the 8
endpoints and resized one cell, the hold repair then added 20 delay cells as
in R31, and one antenna round followed. Extracted and timed as the ECO times
its result, one corner a session::

    ECO timing func slow: setup +0.292 ns (0 at 0 or below), hold +0.076 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func typ: setup +3.046 ns (0 at 0 or below), hold +0.047 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.410 ns (0 at 0 or below), hold +0.021 ns (0 at 0 or below), 0 routed nets without parasitics

The third round, the shift mode and sign-off were not run on it.
