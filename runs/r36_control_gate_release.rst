R36: the detector control gate, and the release 1.1 run
======================================================

Commit 8db0874, cloned into an empty folder, ``make handoff-views
image-route NUM_CORES=8`` from 20:42 to 21:55 (73 min, beside R35's
sign-off runs). The clone was then brought to 84081f7, which changes only
``signoff/pending``, ``runs/signoff.csv``, the picture, the per-unit power
table and R35's record, and ``make signoff NUM_CORES=8`` ran on the same
built files from 22:00.

Why the RTL changed after freeze
--------------------------------

R35 read a locked share of 45.2% (9.052 of 20.019 mW) against the bar of 45%,
as R33 had. R33's per-unit table put 0.263 mW into 55 detector registers
behind the root gate alone and 0.778 mW into the root gate's tree. Those
registers (sequencer step, window flags, noise port controls, strobes,
centroid, divider, peak tracker) were clocked on every datapath edge in both
full load and locked tracking, although they change only during the passes.
They are now behind one gate of their own (``u_control_gate`` in the
detector, 8330c44). Its enable is the OR of each register's own change
condition, so the registers take exactly the values they took before.

- ``make control-gate-proof`` reads the detector of 9ab8dc4 and the new one,
  turns the gate into a load enable and proves them equivalent by induction
  from any state in which their registers agree (1,335 equivalence cells). It
  fails with the ``tip_age`` term or the divider term left out.
- In the RTL bench the gate passes 33.0% of the datapath edges in locked
  tracking and 36.6% at full load, in the power-ratio window.
- Bench 17 of 17, line and branch coverage 99.8% and 99.6% (the same four
  places unreached), the four-state reset check and the clock-stop check pass
  on the RTL. Mutants: 29 of 30, and 18 of 20 in control (R35: 19 of 20). The
  new survivor inverts the divider's ``steps_left`` term in its ``active``
  output, which only holds the gate open for longer. The proof catches it,
  the bench does not, and it is listed in ``doc/verification.rst``.
- The gate-level bench (BIST and every bench run on the final netlist) and the
  scan shift through the four chains are in the sign-off run below.

Flow
----

The tree step left 1,065 hold buffers after its repair (R35: 1,294), and
global route's repair ended at +0.023 ns. Before and after the ECO::

    Before the ECO, slow corner: setup +0.426 ns, hold +0.115 ns
    Before the ECO, fast corner: setup +3.633 ns, hold +0.033 ns
    Port registers on clknet_1_0__leaf_u_core.u_slot_loop._2035_ (3): clock 3.388 to 4.332 ns against a mean of 4.478 ns, 4 cells
    Port registers on eco_port_clock_net39465 (3): clock 4.751 to 4.931 ns against a mean of 5.037 ns, 2 cells

    ECO timing func slow: setup +0.016 ns (0 at 0 or below), hold +0.106 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing func fast: setup +3.559 ns (0 at 0 or below), hold +0.035 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift slow: setup +2.921 ns (0 at 0 or below), hold +0.106 ns (0 at 0 or below), 0 routed nets without parasitics
    ECO timing shift fast: setup +3.790 ns (0 at 0 or below), hold +0.035 ns (0 at 0 or below), 0 routed nets without parasitics

Power
-----

``make power-ratios`` on the routed chip::

    P_full             19.672 mW
    P_locked            8.600 mW
    idle ratio            9.1 %, bar 15 %
    locked ratio         43.7 %, bar 45 %
    POWER RATIOS PASS: idle and locked within their bars of workload standard-cell power at the typical corner (224 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - R35 (9ab8dc4)
     - R36 (8db0874)
   * - Full load, standard cells
     - 20.019 mW
     - 19.672 mW
   * - Locked tracking, standard cells
     - 9.052 mW
     - 8.600 mW
   * - Locked share
     - 45.2%
     - 43.7%
   * - Idle share
     - 9.1%
     - 9.1%
   * - Hold buffers after the tree
     - 1,294
     - 1,065

The per-unit table of R36 (``runs/power_breakdown.rst``) gives, in locked
tracking, 0.370 mW for the root gate's tree, 0.143 mW for the control gate
and its tree, and 0.096 mW for the 55 registers behind it. The hold buffers
after the tree fell by 229. Their cause was not traced branch by branch, so
the share of the power drop that comes from them is not known.

Clock tree by branch
--------------------

Slow corner on the final extraction, no derates (``make clock-tree``). The
root gate's own branch keeps two registers of the sample broadcast:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Median (ns)
     - Middle 98% (ns)
     - Hold cells
     - ECO cells
   * - always-on branch
     - 47
     - 3.660
     - 0.581
     - 3
     - 7
   * - always-on branch, group gate
     - 610
     - 3.782
     - 0.493
     - 76
     - 17
   * - root gate only
     - 2
     - 3.549
     - 0.358
     - 0
     - 1
   * - root gate only, group gate
     - 716
     - 4.678
     - 1.013
     - 91
     - 17
   * - detector control gate
     - 56
     - 4.930
     - 0.313
     - 26
     - 3
   * - detector control gate, group gate
     - 315
     - 5.319
     - 0.552
     - 164
     - 0
   * - hypothesis gate
     - 996
     - 5.031
     - 0.152
     - 115
     - 16
   * - hypothesis gate, group gate
     - 972
     - 5.001
     - 0.384
     - 58
     - 4
   * - host gate
     - 4
     - 4.083
     - 0.022
     - 2
     - 0
   * - host gate, group gate
     - 904
     - 5.328
     - 0.990
     - 499
     - 1
   * - other clocks and ports
     - 0
     - none
     - none
     - 344
     - 40

The middle 98% of the clk_core registers arrive 3.585 to 5.665 ns after the
pad (R35: the per-branch figures in its record).

Sign-off
--------

``make signoff NUM_CORES=8`` at 84081f7 (from 22:00, the whole sign-off run
16 min, the project checks beside it)::

    PASS  slack        36 of 36 items passed, 240 s
    PASS  clocks       25 of 25 items passed, 288 s
    PASS  electrical   19 of 19 items passed, 238 s
    PASS  gatesim      24 of 24 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 845 s
    OPEN  routing      5 of 6 items passed, 428 s
    PASS  drc          3 of 3 items passed, 955 s
    PASS  lvs          26 of 26 items passed, 965 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN srx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    PASS  handoff-reports

Port skew is 0.097 ns in func and 0.280 ns in shift at slow, clock slew
110.8 ps at typical, IR drop 0.12% on VDD. LVS compared 366,012 instances and
44,493 nets. The project checks beside it all passed: scan shift (1,221 and
1,222 flops a chain) and scan faults, power ratios, clock tree, utilization
(53.4%), routing layers, gated share (97.5%), the four-state reset check, the
clock stop, the control-gate proof and the shift exceptions.

The only open item is the routing top-layer row, whose reason starts with
``tool:``. signoff 1.6d lists the same 40 bond-pad port pins on TopMetal2 as
on R24's and R35's databases, and ``make route-layers`` found no signal wire
off Metal1 to Metal5.

Release run
-----------

``make signoff-release NUM_CORES=6`` on the same built files, started while
``make signoff`` was in its sign-off run (22:07 to 22:28)::

    FAIL  routing      5 of 6 items passed, 441 s
    SIGNOFF FAIL srx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars fail an open row, so the top-layer ``tool:`` row is its only
failure. Every other check passed.

CI
--

``.ci/run`` on a clean clone of main at c8fc7bc (which adds only documents to
84081f7), with an empty environment and HOME, took 9 min and passed.

Not run or not checked
----------------------

- The control gate came after the review of the clock structure (rows 27 to
  38 of the review table) and was not part of it. Its enable is covered by the
  equivalence proof, and its timing by sign-off's slack check.
- The kit's extra DRC rules were not run.
- Why the tree step needed 229 fewer hold buffers was not traced.
