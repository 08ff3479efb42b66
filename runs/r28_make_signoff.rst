R28: make signoff with the ECO's new last round
===============================================

Commit d7b7310, cloned into an empty folder with ``build/`` empty. ``make
signoff NUM_CORES=8`` ran from 20:10. It differs from the release commit of
R24 in the hold ECO's last round (R25, R27) and in the sign-off
configuration, which since d7b7310 leaves out the kit's extra DRC rules on
every run, as the release bars do above 10,000 cells. The flow reached the
finished GDS with seal ring and fill at 23:15 and the hand-off views and the
layout picture at 23:17 (3 h 07 min, while a probe of the flow from the tree on, R29, shared the
machine from 21:09 on six threads): synthesis to placement 15 min, the tree
7 min, global route 13 min, detailed route 43 min, the three ECO rounds 94
min, the finished database and the GDS 13 min.

The sign-off run that ``make signoff`` starts was stopped as it began, so
that ``runs/signoff.csv`` could first be written from this database (``signoff
run --only design,bench,size,placement,slack,power,routing,constrained,exceptions,sdc
--record -j 6``, 23:17 to 23:26) and the hold and electrical rows taken out
of ``signoff/pending``. Those two commits (cd52e10, c40d4d6) change no input
of the flow. The clone was brought to c40d4d6 and the sign-off run started by
hand at 23:29 with the command of the Makefile, ``signoff run
signoff/srx_chip.toml -j 8 --out build/signoff/srx_chip``. The project's
checks ran beside it with the Makefile's targets, one after another on four
threads, from 23:22 to 23:36.

Flow
----

The synthesised netlist and the routed database before the ECO are bit for
bit R24's (the same files), so the first two ECO rounds repeated R24's. The
third round did what R27 did on R24's database: it resized the four
``sg13g2_buf_1`` over the heavy-net bar to ``sg13g2_buf_4`` (``fanout9405``
315 fF, ``fanout9406`` 253 fF, ``fanout9407`` 381 fF, ``fanout9410`` 401 fF)
and put four delay cells in front of the endpoints inside the margin. The
ECO's own timing check on the extraction after it read::

    ECO timing func slow: setup +0.352 ns (0 at 0 or below), hold +0.134 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func typ: setup +2.677 ns (0 at 0 or below), hold +0.058 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.108 ns (0 at 0 or below), hold +0.034 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift slow: setup +2.697 ns (0 at 0 or below), hold +0.134 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift typ: setup +3.760 ns (0 at 0 or below), hold +0.058 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift fast: setup +3.768 ns (0 at 0 or below), hold +0.034 ns (0 at 0 or below), 0 routed nets without parasitics

On the same extraction, OpenSTA's ``report_check_types -max_slew
-max_capacitance -violators`` at the slow and fast corners, one corner a
session, listed only the output pads' bond pads against the board's 10 pF,
which the sign-off configuration covers under ``[[timing.macro_pin]]``.

Project checks
--------------

All passed but the power ratios: the scan shift through the four chains of
1,222, 1,221, 1,222 and 1,222 flops, the four planted chain faults, the clock
tree (clk_core registers from 3.345 to 5.003 ns for the middle 98% at the
slow corner), utilization (53.4%), the routing layers (no signal wire off
Metal1 to Metal5 on 43,642 routed nets), the gated share (97.5%), the
four-state reset check, the new clock-stop check (no datapath clock edge in
the idle stop, 960 with the root enable held at 1) and the proof of the three
shift-mode hold exceptions (273 pins). The power ratios on the final netlist
with the bench's activity are idle 12.3% (2.88 mW) and locked 47.8% (11.13 mW)
of 23.30 mW at full load, against 15% and 45%, the same as R24 to 0.01 mW.

Sign-off
--------

The sign-off run ended at 00:14 (45 min) with::

    PASS  electrical   19 of 19 items passed, 253 s
    PASS  slack        36 of 36 items passed, 258 s
    OPEN  routing      5 of 6 items passed, 935 s
    PASS  lvs          26 of 26 items passed, 2447 s
    PASS  drc          3 of 3 items passed, 2684 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN srx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every check passed but the routing top-layer item, which stands under its
``tool:`` row: the check counts the 40 port pins on the bond pads
(TopMetal2), and ``make route-layers`` finds no signal wire off Metal1 to
Metal5. The DRC ran the kit's main rules and density, without the extra
rules, as the configuration now asks for every run; the extra rules remain
unchecked on this GDS. Then ``make handoff-reports`` (5 s) added sign-off's
SPEF, timing, power and IR reports to ``build/handoff/``, which R24 lacked
because its sign-off run had not ended.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R28
   * - setup WNS, func slow, typical, fast (ns)
     - +0.352, +2.677, +3.108
     - +0.352, +2.677, +3.108
   * - hold WNS, slow, typical, fast, both modes (ns)
     - +0.134, +0.058, -0.026
     - +0.134, +0.058, +0.034
   * - capacitance and slew against the cells' limits
     - 2 outputs over 300 fF, 3 pins over their slew limit at slow
     - none over
   * - port skew clk_core, func and shift at slow (limits 0.5, 1.2 ns)
     - 0.34, 0.75 ns
     - 0.75 ns at most (shift)
   * - clock slew at typical (limit 150 ps)
     - 93.8 ps
     - 93.8 ps
   * - static IR drop, worst rail (limit 1.6%)
     - 0.15%
     - 0.15% (1.77 mV)
   * - LVS, DRC
     - clean, clean (591 rules and density)
     - clean, clean (main rules and density)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (93.3%, 95.0%)
   * - locked power ratio (limit 45%)
     - 47.8%
     - 47.8%
   * - routed standard cells
     - 43,996
     - 44,000
   * - total power, workload at typical (sign-off)
     - 29.57 mW
     - 29.57 mW

What is left
------------

The routing top-layer item stays open as a tool problem, and the locked
power ratio misses its bar (``signoff/pending``). R29 sizes the clock buffers
to their loads, which lowers power by 11% and leaves the ratio where it is.
