R32: probes at the tree for the clock power of locked tracking
===============================================================

R30 missed the locked power ratio by 2.8 points (47.8% against 45%). Its
per-unit table put the gap in the clock trees ahead of the lane gates, and
three parts of them could be taken out without touching the lanes:

- the 130 delay cells of the clock balance, in 33 chains at the leaves of
  the always-on branch, which switch in every mode;
- the branches out to the memories, which are not gated, so the three idle
  lanes' memories at the corners take the clock in every cycle;
- the branch out to the host column, whose 43 inferred gates were enabled
  0.2% of the time or less in locked tracking (R28).

Each change was judged with the power-ratio check on the database after the
tree, with placement parasitics, since the flow to that point takes 25 min
and the routed database two hours. The figures at the tree run about 2 to 3
points below the routed ones (R30: 44.6% at the tree, 46.7% routed before
the ECO, 47.8% final), so they rank the changes and do not close the bar.

Runs
----

- P1: R30's placement, the always-on registers and group gates moved behind
  one buffer at the clock entry before the tree (flow/pre_cts.tcl).
- P2: from synthesis, P1 with a clock gate for each memory in the clocks
  unit, enabled by the memory's own access enables or BIST (6c6288b).
- P3: P2's tree, global route with the clock nets on Metal4 and Metal5 only.
- P4: from synthesis, P2 with the host gate and a buffer beside each clock
  gate whose output slew is over 0.3 ns (4236866).

.. list-table::
   :header-rows: 1

   * - Run
     - Full load (mW)
     - Locked (mW)
     - Idle, stopped (mW)
     - Locked share
     - Idle share
     - Balance cells
     - Setup, hold after the tree (ns)
     - Hold buffers
   * - R30
     - 18.244
     - 8.142
     - 1.564
     - 44.6%
     - 9.4%
     - 130
     - +0.06, 0.00
     - 811
   * - P1
     - 17.757
     - 7.676
     - 1.093
     - 43.2%
     - 7.0%
     - 12
     - +0.08, +0.05
     - 806
   * - P2
     - 17.792
     - 7.607
     - 1.006
     - 42.8%
     - 6.5%
     - 5
     - +0.08, +0.06
     - 905
   * - P4
     - 17.743
     - 7.480
     - 0.851
     - 42.2%
     - 5.7%
     - 5
     - +0.01, +0.05
     - 1,264

With the always-on branch on a net of its own, the balance found that branch
early by less than its 0.25 ns threshold once the memories had left it (P2:
registers from 3.50 to 5.29 ns, median 4.60 ns at the slow corner), so no
chain was needed at all. The memory gates gave less at the tree than the
branch did (0.07 mW in locked tracking), because placement parasitics
undercount the long wires to the corners.

The host gate left its registers late. The builder placed the first buffer
under the gate at the centre of its sinks, so the gate drove 133 fF at
0.84 ns of slew. With a buffer beside it the host registers still arrive up
to 6.18 ns against a median of 4.64 ns, because the host column is far from
the clock entry. The flow's repair then puts hold buffers on the report
data into the FIFO (1,264 against 905), which switch only on a push.

P3 moved clock wire up: the global-route guides of clock nets went from
155, 159, 34 and 20 mm on Metal2 to Metal5 to 125, 119, 79 and 72 mm, with
no overflow. Weighted by the kit's capacitance per micron (0.169, 0.183,
0.166 and 0.086 fF), the total is the same, because Metal4 costs as much as
Metal2 and the longer guides eat what Metal5 saves. It was not taken.

After R31's sign-off, P4's placement was taken through the tree once more
with the always-on branch raised to the median however little it lags
(P5). The branch's mean already lay above the median, since the host
registers behind it arrive late, so no chain went in and the tree came out
as P4's (1,294 hold buffers at six threads). The change was not kept.

P4 routed
---------

P4 was then taken through global and detailed route (four threads, with
R31 beside it), extracted as the ECO extracts and timed one corner a session
before any ECO round::

    ECO timing func slow: setup +0.318 ns (0 at 0 or below), hold +0.139 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.583 ns (0 at 0 or below), hold +0.012 ns (0 at 0 or below), 0 routed nets without parasitics

R31 read +0.098 ns and -0.012 ns at the same point. The power-ratio check on
that extraction gave:

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO
     - Full load (mW)
     - Locked (mW)
     - Idle (mW)
     - Locked share
     - Idle share
   * - R30 (ecd1e9f)
     - 20.316
     - 9.493
     - 2.394
     - 46.7%
     - 11.8%
   * - R31 (3957533)
     - 19.917
     - 9.061
     - 1.911
     - 45.5%
     - 9.6%
   * - P4 (4236866)
     - 19.797
     - 8.839
     - 1.708
     - 44.6%
     - 8.6%

In R31 the ECO then added 0.16 mW at full load and 0.17 mW in locked
tracking. The same on P4 would end at about 45.1%, so the host gate alone
does not settle the bar.

What was not checked
--------------------

P2's design is R31, a whole run from a clean clone. P4 has not had the ECO,
the finished GDS or a sign-off run, so its final timing and power and its
DRC and LVS are open. P1, P3 and P5 were not routed.
