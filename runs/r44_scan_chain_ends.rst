R44: release 1.2.2, scan chain ends near the mean clock arrival
===============================================================

R43 failed sign-off's ``clocks`` check on one item:

::

    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2182 ns (at most 1.2),
      u_core.u_report_fifo.entries[6][16]$_DFFE_PP_/CLK at 6.366, mean 5.148

The late register is the last flop of scan chain 1, which drives
``scan_out[1]``. The stitch picks each chain's tail by location, before the
clock tree exists, and the chain's share of the serpentine order happened to
end in the report FIFO, whose registers sit behind the host gate and the
FIFO's own gate. R44 takes the same routed database as R43 (the same
synthesis, placement, tree and route) and runs the hold ECO again with a new
first step.

Arrivals on R43
---------------

On R43's final database with sign-off's slow extraction, in shift mode, the
scan flops on clk_core spread from 1.9 ns before to 1.34 ns after the mean,
and the spread follows the gated branch: each branch is balanced within
itself, but the branches are not balanced against each other once routed.

.. list-table::
   :header-rows: 1

   * - Branch (gates from the flop up)
     - Flops
     - Mean offset from the mean (ns)
     - Latest (ns)
   * - report FIFO gates, host gate
     - 524
     - +1.04
     - +1.34
   * - peak tracker gates, control gate, root gate
     - 126
     - +0.45
     - +0.53
   * - register file gates, host gate
     - 308
     - +0.35
     - +0.62
   * - hypothesis gates and their group gates, root gate (lanes, slices, NCOs)
     - 1,968
     - -0.13 to +0.43
     - +0.46
   * - group gates on the always-on branch
     - 620
     - -1.20 to -0.98
     - +0.06 (the chain heads, after their delay cells)

The offsets here include the 5% late derate of the constraints; sign-off's
figures, without it, are about 5% smaller. The number of gates is no guide:
the slice flops under three gates arrived within 0.12 ns of the mean while
report FIFO flops under two arrived up to 1.34 ns late. Nor is the tree
step's estimate: between the database after the tree (placement parasitics)
and the final one (extraction, after the hold ECO), the offsets moved by
0.21 ns at the median and 0.55 ns at the 99th percentile, in both
directions. So the ends
are chosen on the routed database.

Chain ends on the routed database
---------------------------------

``flow/scan_ends.tcl`` runs in the hold ECO's first round, on sign-off's
extraction at the slow, typical and fast corners, before the heads' clock
correction. It traces each chain from its ``scan_in`` pad to its
``scan_out`` pad, through any repair buffers, and measures each end with the
procedures that sign-off documents for port budgets (midway between early
and late latency, against the mean of all registers of the clock). An end
more than half its clock's tightest port-skew bar from the mean (0.25 ns for
clk_core and 0.26 ns for clk_afe; a head only when late) is swapped for the
nearest flop of the same clock domain and chain segment within 0.1 ns of the
mean at every corner, leaving out synchronizer stages and the neighbours of
lockup latches. That flop leaves its place, its two neighbours are joined,
and it becomes the new end. The ECO then routes the changed nets and repairs
their hold with everything else. Tried on R43's final database first, the
step swapped three tails; in R44's first round it swapped four:

::

    chain 0 tail: u_core.u_regfile.cfg_nco_step[56]   0.304 ns -> u_core.u_regfile.cfg_hyp_enable[1]     0.080 ns,  47 um away
    chain 1 tail: u_core.u_report_fifo.entries[6][16] 1.120 ns -> u_core.u_detector.u_divider.quotient[4] 0.047 ns,  45 um away
    chain 2 tail: u_core.g_tile[2].u_lane.sample[11]  0.273 ns -> u_core.u_detector.update_noise[8]       0.089 ns, 538 um away
    chain 3 tail: u_core.u_afe_rx.in_data[10]         0.289 ns -> u_core.u_afe_rx.fifo_mem[1][11]         0.080 ns,  10 um away

No head was late; the three clk_core heads were 0.85 to 0.88 ns early and got
their delay cells as before. The chain lengths stay 1,224, 1,224, 1,225 and
1,224, and ``make scan-shift`` shifts all four clean. The late-tail clock
buffer sizing of R43's ECO found nothing to size. Chain 2's new tail lies
538 um from the old one, because no nearer flop of that segment was within
0.1 ns; the round's repair_design buffers the two longer scan wires.

Results
-------

Flow: 46 minutes from the hold ECO to the filled GDS on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - R43 (second pass)
     - R44
   * - port skew, shift, slow, clk_core (sign-off, at most 1.2 ns)
     - 1.218 ns (a report FIFO tail)
     - 0.604 ns (``afe_gain[0]``, a clk_half register)
   * - port skew, func, slow, clk_core (at most 0.5 ns)
     - 0.057 ns
     - 0.018 ns
   * - setup WNS, func, slow (sign-off)
     - +0.194 ns
     - +0.201 ns
   * - hold WNS, slow, typ, fast (sign-off)
     - +0.069, +0.044, +0.026 ns
     - +0.059, +0.044, +0.031 ns
   * - ``make reset-arcs``, setup at slow (func); hold at fast
     - +0.959 ns; +1.031 ns
     - +0.936 ns; +1.062 ns
   * - idle and locked power ratios
     - 10.0%, 44.7%
     - 9.9%, 44.6% (8.847 of 19.825 mW)
   * - sign-off power at its workload; of it, pads
     - 25.23 mW; 9.47 mW
     - 23.14 mW; 7.39 mW
   * - clock slew at typical; IR drop
     - 109.5 ps; 0.12% (1.45 mV)
     - 108.9 ps; 0.12% (1.39 mV)
   * - standard cells after the hold ECO
     - 45,014
     - 45,025

Sign-off power fell by 2.1 mW, all of it in the pads (9.47 to 7.39 mW). In
functional mode each ``scan_out`` pad follows its chain tail's value. In
R44's instance power the pads of ``scan_out[0]`` to ``[2]`` do not switch in
sign-off's workload and ``scan_out[3]`` takes 0.14 mW. R43's figures for
each pad were not kept; its chain 2 tail was a lane's sample register. The
swap does not weigh pad power.

``make signoff SIGNOFF_ARGS=--record`` passed all 12 project checks and gave

::

    SIGNOFF OPEN srx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``clocks`` passed all 25 items. DRC with the kit's extra rules and density
passed (0, in 7,669 s), as did LVS, gatesim (24 of 24), equivalence, coverage
(99.9% of lines, 99.7% of branches) and mutants (28 of 30 and 18 of 20, the
same four survivors). The run wrote the ``srx_chip`` rows of
``runs/signoff.csv`` (28 exceptions, 705 excepted endpoints), so its
``record`` check had nothing to compare. The routing top-layer check stays
open under its ``tool:`` row, with the same 40 pad nets on TopMetal2.

``make signoff-release`` ran first beside ``make signoff``, before the record
was written, and gave

::

    SIGNOFF FAIL srx_chip (not signed off): 28 passed; failed: routing, record; not applicable: frozen, rebuilt, levels, faults

``routing`` fails there because the release bars allow no open item, and
``record`` compared R44 with R39's file (28 exceptions against 26, 705
excepted endpoints against 605, 23.145 mW against 25.273).

Run again once the record was written, ``make signoff-release`` gave

::

    SIGNOFF FAIL srx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

with ``record`` passing all 17 items and ``clocks`` all 25. Only the routing
top-layer item, open under its ``tool:`` row, fails the release bars.
