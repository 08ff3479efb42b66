R24: release 1.0
================

Release commit 5b830fa. We cloned it into an empty folder, with ``build/``
empty, and ran ``make handoff-views image-route NUM_CORES=8`` from 12:37 to
15:24 (2 h 47 min: the flow to the routed database in 65 min, the three-round
hold ECO in 90 min, the finished GDS and the hand-off views). The commit
before it, 1b08d4a, holds every flow input; 5b830fa adds only
``runs/signoff.csv``, which ``signoff run --only
design,bench,size,placement,slack,power,routing,constrained,exceptions,sdc
--record`` wrote from this database, and the open rows of R24. ``make signoff
NUM_CORES=8`` then ran from 15:33 in the same clone, and ``make
signoff-release NUM_CORES=3`` beside it from 15:34, on the same built files,
each into its own folder.

Hold ECO
--------

The design and the flow up to the routed database are R21's (ac80f23), and
the routed database repeated it. The three ECO rounds gave:

.. list-table::
   :header-rows: 1

   * - Round
     - Input timing, fast hold (ns)
     - Cells added
     - Estimate after it, fast hold (ns)
   * - 1, on sign-off's extraction of the routed database
     - -0.054
     - 97: 47 clock buffers on 20 nets, 30 on heavy data nets, 10 from ``repair_design``, 10 hold buffers
     - +0.030
   * - 2, on the extraction of round 1
     - -0.237
     - 39
     - +0.032
   * - 3, on the extraction of round 2
     - -0.026
     - 1
     - +0.034

Each round ended with the incremental route, three detailed-route passes of
10 to 12 minutes each with the antenna repairs between them. The ECO's own
timing check on the extraction after round 3 read::

    ECO timing func slow: setup +0.352 ns (0 at 0 or below), hold +0.134 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.108 ns (0 at 0 or below), hold -0.026 ns (1 at 0 or below), 0 routed nets without parasitics
    ECO timing shift fast: setup +3.768 ns (0 at 0 or below), hold -0.026 ns (1 at 0 or below), 0 routed nets without parasitics

The miss is R21b's path, ``u_core.u_bcast.stage_elec[4]`` to
``u_core.u_bcast.bc_elec[18]``, through the second round's ``hold8577``.
Round 3 began with it at -0.026 ns, and ``repair_timing`` put its one delay
cell (``hold9469``) on another path, ``stage_elec[0]`` through ``hold8495``
to ``bc_elec[14]``, and then printed the worst hold slack at +0.034 ns. The
final database still drives ``bc_elec[18]/D`` from ``hold8577``, and the
extraction after the round gives the path its old slack. The repair's view
of the path moved, although nothing on the path had been edited, so the
delay-cell step after it, which reads the same view, found no endpoint left.

Sign-off
--------

``signoff run --release`` ended at 17:02 (88 min) with::

    FAIL  electrical   11 of 19 items passed, 1049 s
    FAIL  slack        34 of 36 items passed, 1055 s
    FAIL  routing      5 of 6 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 3845 s
    PASS  lvs          26 of 26 items passed, 4551 s
    PASS  gatesim      24 of 24 items passed, 4652 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL srx_chip (not signed off): 27 passed; failed: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open row fails, so the hold and top-layer items
count as failures there, and its DRC ran 591 rules and density without the
kit's extra rules (its note: "this is a release of over 10,000 cells").
The ``make signoff`` run failed the same items in every group that had ended
when this record was written, electrical as a failure and slack and routing
as open. Its DRC, the whole deck with the kit's extra rules, was still
running when this record was written at 19:53, 4 h 20 min after the run
began: one extra-rule deck had run for almost four hours on one core, about
an hour longer than in R20, while the release run and three ECO-only runs
shared the machine. Its last line was not printed before the session ended,
so the whole deck with the extra rules is unchecked on R24's GDS.

The electrical misses are new, and no row stood for them, which made the
verdict FAIL rather than OPEN::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout9407/X 380.7 fF (at most 300), fanout9405/X 314.8 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_clk_rst.g_hyp[1].u_hyp_gate.u_cell/SCE 2.511 ns (at most 2.507), ANTENNA_161/A 2.511 ns (at most 2.507)

The same pins fail in shift, and ``fanout9407/X`` also at the typical and
fast corners. All three drivers are ``sg13g2_buf_1`` that ``repair_design``
placed in the first ECO round, from estimates, on nets that it had just made:
``fanout9407`` drives 8 loads on 361 fF of wire, ``fanout9405`` 9 loads on
298 fF, and ``fanout9410`` carries ``scan_en`` to the root and hypothesis
clock gates on 379 fF of wire, which gives the slew at their SCE pins. The
first round's step for heavy data nets comes before that repair, and the
later rounds do not repair capacitance, so nothing looked at these nets
again. In R20 the same repair had left no such net.

Everything else passed in both runs: equivalence of every register, output
and macro input with the synthesised netlist, all twelve bench runs on the
synthesised and the final netlist (BIST with its exact length), the clock
crossings, port skew (clk_core 0.336 ns at slow in func against 0.5 ns, 0.745
ns in shift against 1.2 ns), clock slew (93.8 ps at typical against 150 ps),
LVS (361,590 instances, 44,069 nets), antennas, IR drop (0.15% on VDD, 0.12%
on VSS against 1.6%), mutants (28 of 30, 19 of 20 in control), coverage
(99.8% of lines, 99.6% of branches) and the record check against
``runs/signoff.csv``.

Of the project's checks, which ran beside the sign-off run, all passed but
the power ratios: the scan shift through the four chains of 1,221 and 1,222
flops, the four planted chain faults, the clock tree, utilization (53.4%),
the routing layers (no signal wire off Metal1 to Metal5 on 43,639 routed
nets), the gated share (97.5%), the four-state reset check and the proof of
the three shift-mode hold exceptions (273 pins). The power ratios on the
final netlist with the bench's activity are idle 12.3% (2.88 mW) and locked
47.8% (11.14 mW) of 23.30 mW at full load, against 15% and 45%.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R24
   * - setup WNS, func slow, typical, fast (ns)
     - +0.561, +2.729, +3.158
     - +0.352, +2.677, +3.108
   * - hold WNS, slow, typical, fast, both modes (ns)
     - +0.152, +0.083, +0.026
     - +0.134, +0.058, -0.026
   * - capacitance and slew against the cells' limits
     - none over
     - 2 outputs over 300 fF, 3 pins over their slew limit at slow
   * - port skew clk_core, func and shift at slow (limits 0.5, 1.2 ns)
     - 0.32, 0.84 ns
     - 0.34, 0.75 ns
   * - locked power ratio (limit 45%)
     - 47.5%
     - 47.8%
   * - routed standard cells
     - 43,943
     - 43,996
   * - total power, workload at typical (sign-off)
     - 28.64 mW
     - 29.57 mW

Setup at slow is R21's (+0.361 ns before its ECO changes), whose placement
differs from R20's because the scan enable net has 159 more loads since the
inferred gates take their test enable from ``scan_en``. The worst path runs
from ``u_mbist.busy`` to ``u_detector.noise_pair[1]``. The cause of the
0.21 ns against R20 was not traced further.

What came after
---------------

R25 and R27 try the fixes of both ECO misses on this database after round 2,
in ECO-only runs. Neither has been through a whole ``make signoff``.
