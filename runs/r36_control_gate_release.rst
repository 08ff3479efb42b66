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
