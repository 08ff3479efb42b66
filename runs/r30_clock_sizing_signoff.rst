R30: the flow with clock buffer sizing, through sign-off
========================================================

Commit ecd1e9f, cloned into an empty folder with ``build/`` empty, so the
flow of R28 with every clock-tree buffer sized to its load (R29), which is on
by default since 54272ba. ``make final NUM_CORES=8`` ran from 00:15 to the
routed database at 01:27 and was stopped in the first ECO round when that
session ended. In the next session ``make handoff-views image-route
NUM_CORES=8`` in the same clone took it up from the routed database at 01:58:
the three ECO rounds ended at 03:07, the finished GDS with seal ring and fill
at 03:20, and the hand-off views and the layout picture at 03:22. Synthesis
to the routed database took 72 min and the ECO 69 min, while probes at the
tree shared the machine.

``runs/signoff.csv`` was then written from this database (``signoff run
--only design,bench,size,placement,slack,power,routing,constrained,exceptions,sdc
--record -j 6``, 03:22 to 03:33) and committed in the clone as e913fe9, which
changes no input of the flow. The sign-off run started at 03:33 with ``signoff
run signoff/srx_chip.toml -j 6 --out build/signoff/srx_chip``, and the
project's checks ran beside it with the Makefile's targets on four threads.

Flow
----

The synthesised netlist and the placement are R28's. The tree sizing gave
1,007 ``sg13g2_buf_2``, 483 ``_4`` and 59 ``_8`` of 1,549 buffers, and the
balance added 130 cells in 33 chains. The ECO began from hold -0.056 ns at
the fast corner and setup -0.311 ns at the slow corner on the extraction of
the routed database. Its first round split 20 slow clock nets with 47
``sg13g2_buf_8``, the third resized one buffer over the heavy-net bar
(``fanout9467``, 420 fF) and put two delay cells in front of the endpoints
inside the margin. The ECO's own timing check on the extraction after it
read::

    ECO timing func slow: setup +0.566 ns (0 at 0 or below), hold +0.081 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func typ: setup +2.796 ns (0 at 0 or below), hold +0.059 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.200 ns (0 at 0 or below), hold +0.031 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift slow: setup +2.789 ns (0 at 0 or below), hold +0.081 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift typ: setup +3.799 ns (0 at 0 or below), hold +0.059 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift fast: setup +3.786 ns (0 at 0 or below), hold +0.031 ns (0 at 0 or below), 0 routed nets without parasitics

Power before and after the ECO
------------------------------

The power-ratio check was also run on the routed database before the ECO,
with the ECO's extraction at the typical corner:

.. list-table::
   :header-rows: 1

   * - Window
     - Before the ECO (mW)
     - Final (mW)
   * - full load
     - 20.32
     - 20.77
   * - locked
     - 9.49
     - 9.92
   * - idle, stopped
     - 2.23
     - 2.56
   * - locked share
     - 46.7%
     - 47.8%

The ECO adds about 0.44 mW in every mode, nearly all of it on nets that do
not scale with the lanes, which is what its 47 clock buffers of ``buf_8``
draw. Since 3957533 the first round sizes each of them to its group's load.

Project checks
--------------

All passed but the power ratios: the scan shift through the four chains of
1,222, 1,221, 1,222 and 1,222 flops, the four planted chain faults, the clock
tree (clk_core registers from 3.814 to 5.262 ns for the middle 98% at the
slow corner), utilization (53.4%), the routing layers (no signal wire off
Metal1 to Metal5 on 43,718 routed nets), the gated share (97.5%), the
four-state reset check, the clock-stop check and the proof of the three
shift-mode hold exceptions (273 pins). The power ratios are idle 13.1%
(2.73 mW) and locked 47.8% (9.92 mW) of 20.77 mW at full load, against 15%
and 45%.

Sign-off
--------

The sign-off run ended at 04:22 (49 min) with::

    PASS  electrical   19 of 19 items passed, 547 s
    PASS  slack        36 of 36 items passed, 553 s
    OPEN  routing      5 of 6 items passed, 752 s
    PASS  lvs          26 of 26 items passed, 2386 s
    PASS  drc          3 of 3 items passed, 2934 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN srx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every check passed but the routing top-layer item under its ``tool:`` row.
DRC ran the kit's 591 main rules and density. ``make handoff-reports`` then
added 48 report files to ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R28
     - R30
   * - setup WNS, func slow, typical, fast (ns)
     - +0.352, +2.677, +3.108
     - +0.566, +2.796, +3.200
   * - hold WNS, slow, typical, fast, both modes (ns)
     - +0.134, +0.058, +0.034
     - +0.081, +0.059, +0.031
   * - port skew clk_core at slow, func and shift (limits 0.5, 1.2 ns)
     - 0.34, 0.75 ns
     - 0.40, 0.67 ns
   * - clock slew at typical (limit 150 ps)
     - 93.8 ps
     - 98.6 ps
   * - static IR drop, VDD and VSS (limit 1.6%)
     - 0.15%, 0.12%
     - 0.14% (1.64 mV), 0.11% (1.36 mV)
   * - LVS, DRC
     - clean, clean
     - clean (366,545 instances, 44,148 nets), clean
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - routed standard cells
     - 44,000
     - 44,055
   * - total power, workload at typical (sign-off)
     - 29.57 mW
     - 27.82 mW
   * - full-load, locked, idle standard-cell power (power-ratio check)
     - 23.30, 11.13, 2.88 mW
     - 20.77, 9.92, 2.73 mW
   * - locked and idle shares (limits 45%, 15%)
     - 47.8%, 12.3%
     - 47.8%, 13.1%

The clock sizing cuts standard-cell power by 11% at full load and by the
same share in locked tracking, so the locked share does not move. The
changes after R30 aim at the part that does not scale with the lanes
(``runs/r32_clock_power_probes.rst``).
